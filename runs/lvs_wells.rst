The top's lvs 'wells' item (1,376 n-wells inside the tiles)
===========================================================

On the release build (``/var/cache/lundy-release/build``), the top's lvs
names 1,376 n-wells as untapped: 172 in each of the eight tiles. The tile's
own lvs finds all of them tapped. This note covers what was compared, the
figures, and one attempt with a ``netlist`` entry for the tile. The scripts
are in ``runs/lvs_wells/``.

The tile in the top's GDS against the tile's own GDS
----------------------------------------------------

``runs/lvs_wells/compare.py`` (KLayout 0.30 Python module, 3 min) reads
``top/6_final.gds`` and ``tile/6_final.gds``. It flattens the ``stc_tile``
cell of each (a recursive shape iterator from that cell) and XORs every
layer/datatype, 43 pairs in all.

- XOR: **0 differing shapes on every layer**. As one example, n-well (1/0)
  merges to 172 polygons in both, which is the per-tile figure of the item.
  M1 (19/0), V1 (21/0), M2 (20/0), V2 (25/0), M3 (30/0) and all the others
  also come out at 0.
- Tap cells: 1,207 ``TAPCELL_ASAP7_75t_L`` in the tile's DEF, 1,207 in the
  flattened tile cell of the tile's GDS and 1,207 in the tile cell of the
  top's GDS. The top itself places 9,165 ``TAPCELL_ASAP7_75t_R`` and no
  ``_L`` tap.
- References: the top's GDS holds exactly one cell named ``stc_tile``. It
  has no ``$N`` copy, and its only parent is ``stc_top``, through the eight
  instances at the DEF's places. Its only empty cells are the three fakerams.
- Cell-name clashes: each of the 134 cells of the tile's GDS matches its
  same-named cell in the top's GDS on every layer (merged XOR 0). So do the
  126 kit-named cells, against the kit's GDS. There is one side effect.
  ``flow/top/gds.py`` reads the kit's GDS and then the tile's GDS into one
  layout, and KLayout's default conflict rule (add to cell) stores every
  cell that both files hold twice. So the raw shape and label counts of
  those 126 cells are double the kit's (for example, ``XNOR2x1_ASAP7_75t_SL``
  has 276 shapes against 138). The same applies to the via cells that share
  a name with the top's. The geometry is the same, and lvs ``gds/cells``
  passes, so this is not the cause.

So the merge is not at fault: the tile's layout and taps reach the top intact.

Where the item comes from
-------------------------

signoff 1.6d's ASAP7 check (``/opt/signoff/signoff/asap7.py``, ``stream``)
picks the tap wells from the cells whose name is a master of **the top's
database** and whose LEF class holds ``WELLTAP``. That master list comes
from the ``MASTER`` lines of ``layout/export.log``, which name only the
masters that the top's own instances use. In that list, the top's database
has ``TAPCELL_ASAP7_75t_R`` and not ``TAPCELL_ASAP7_75t_L``, which only the
tile places (``signoff/stc_tile/layout/export.log``:
``MASTER TAPCELL_ASAP7_75t_L CORE_WELLTAP 1207``). The check finds the
tile's logic cells, since the top uses the same ``_L`` masters, but none of
the tile's taps.

``runs/lvs_wells/wells.py`` repeats that computation on the release GDS
(50 s):

.. code-block:: text

   tap masters in the top's database: ['TAPCELL_ASAP7_75t_R']
   untied, masters of the top's database:                  1376 (the first five places the lvs item prints are among them)
   untied, masters of the top's and the tile's databases:     0

The figure is exactly that of the item. The item would go if the top's and
the tile's tap cells had the same master: the tile tapped with ``_R``, or
the top with ``_L``. Either change means laying out a level again; neither
was tried here.

Attempt: the tile's netlist in place of its report
--------------------------------------------------

A rule in ``flow/tile/backend.mk`` (content-stamped, like the rules
around it, with ``flow/tile/cdl.tcl``) wrote ``build/tile/6_final.cdl``
from ``tile/6_final.odb``. It used
``write_cdl -masters {$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_{L,R,SL}.cdl}``
(the kit keeps its CDL there, not under ``$FLOW_HOME``). The file is
2.95 MB and holds 1,207 ``TAPCELL_ASAP7_75t_L`` instances; no fillers were
written. The tile's ``[[macro]]`` then took
``netlist = ["build/tile/6_final.cdl", "$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_*.cdl"]``
in place of ``report``. Both runs below used
``signoff run signoff/stc_top.toml --only lvs -j 3 -v --out <own folder>``
on a build folder of links to the release files:

.. code-block:: text

   netlist entry   OPEN lvs  6 of 7 items passed, 395 s (6 min 38 s wall, 12.9 GB peak)
                   fail wells: 1376 n-wells reach no tap ... 441.936,186.03 um ...
                   note: traced to their pins, and not checked inside: stc_tile
   report entry    OPEN lvs  6 of 7 items passed, 401 s (6 min 44 s wall, 12.8 GB peak)
                   the same 1376, the same places
   both            pass gds/wires, gds/cells, devices, ports (0 of 764), shorts (0), opens (0 of 37027 nets)

The release build's whole run took 2,407 s for lvs, because the other checks ran beside it. Alone, lvs takes about 400 s.

The wells item does not go. On ASAP7, lvs goes to ``asap7.lvs``, which
never reads a macro's ``netlist``; only the transistor-level path of the
other kits does. The run's ``inputs`` do not list the CDL, and the note
still says that the tile is traced to its pins only. No time-out occurred,
so ``patience`` was left unchanged. As the brief asks, ``signoff/stc_top.toml``
stays as it was, and neither the rule nor ``cdl.tcl`` is committed. Both
are kept as ``runs/lvs_wells/netlist_attempt.patch`` (it applies with
``git apply``).

The pending row's ``tool:`` reason still holds, and it can now name the
cause: the check counts as taps only cells whose master the top's own
database uses, and the tile's tap master (``TAPCELL_ASAP7_75t_L``) is not
among them.
