Lundy-STC integration notes
===========================

``stc_top`` is delivered as a hard macro for core integration, built from
eight copies of the hard macro ``stc_tile``. This note states what the
integrator receives, how the block is placed, clocked, reset and powered, and
what is not yet closed. Ports and behaviour are in the interface document
(Lundy-STC interface), sizes and budgets in the design plan.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/`` from
the final databases, the committed constraints and the sign-off parasitics.
The folder is written only when every input is present and not empty, and
when each parasitics file names its own block and is no older than that
block's final database. Otherwise the target stops and names every input at
fault, and an earlier folder is left as it was.

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
   * - layout
     - ``stc_tile.gds``
     - ``stc_top.gds``, with the tile as a cell
   * - abstract
     - ``stc_tile.lef``
     - ``stc_top.lef``
   * - timing models
     - ``stc_tile_SS.lib``, ``stc_tile_TT.lib``, ``stc_tile_FF.lib``
     - ``stc_top_SS.lib``, ``stc_top_FF.lib``
   * - netlist
     - ``stc_tile.v``
     - ``stc_top.v``
   * - parasitics
     - ``stc_tile_SS.spef``, ``stc_tile_FF.spef``
     - ``stc_top_SS.spef``, ``stc_top_FF.spef``
   * - constraints
     - ``stc_tile.func.sdc``, ``stc_tile.shift.sdc``
     - ``stc_top.func.sdc``, ``stc_top.shift.sdc``
   * - pin order
     - ``stc_tile.pins``
     - ``stc_top.pins``

Each timing model is written from the routed database with one corner
loaded and from constraints without a driving cell, because a model would
otherwise count the driver into every arc. The SRAMs have a typical view
only, so every figure that rests on their timing is an estimate.

The netlists are those written with the final databases and include the
physical cells (fill, taps and decaps), which have no timing view. Both
parasitics files of a level come from one extraction with the kit's single
rule set, so the SS and FF files are the same. ``MANIFEST.txt`` gives the
size and SHA-256 of every file and the commit the folder was built from,
with the paths in which the working tree differed from it.

Pin order
~~~~~~~~~

``stc_tile.pins`` and ``stc_top.pins`` are written by
``scripts/pin_order.tcl`` from the final databases and list one pin
shape a line, signal pins first, edge by edge.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - name
     - port name, bus bits as ``name[bit]``
   * - direction
     - ``input``, ``output`` or ``inout``
   * - use
     - ``signal``, ``power`` or ``ground``
   * - edge
     - ``N``, ``E``, ``S`` or ``W``
   * - layer
     - routing layer of the shape
   * - offset
     - centre of the shape in um, from the west end of the N and S edges and
       from the south end of the E and W edges
   * - track
     - index of the shape's track on its layer, counted from the layer's
       first track (y tracks on horizontal layers, x tracks on vertical ones)

A supply strap touches no edge. It is listed at its crossing of the S edge
(W edge for a horizontal strap) with the range of tracks it covers. A signal
pin that touches no edge or lies off its layer's tracks stops the script.

Model against layout
~~~~~~~~~~~~~~~~~~~~

``make check-model`` times eight groups of paths at the top, each for setup
and hold, once with the tile as its timing model and once with the tile's
netlist and parasitics at every instance. The groups are the top's paths into
the tiles (``rst_n``, ``act`` and ``wgt``), the paths between tiles (``act``,
``res`` and ``wgt``) and the tiles' paths into the top (``res`` and
``credit``). The run with the model picks the worst path of each group and
the tile pin it crosses, and the flat run times the worst path through that
same pin, so that both slacks belong to one connection. The check lists both
slacks and their difference at SS and FF, and fails only when it cannot
time a group. It has been run on the final databases of R3 and T4 only.

Placement of the tile
---------------------

The tile is 95.04 um square and must be placed unmirrored (R0) on a
2.16 um grid, which keeps every pin on the top's M4 and M5 tracks. East and
west pins are on M4, north and south pins on M5, and each output pin has the
track of its mating input, so abutting tiles at any x pitch on one row (or
any y pitch in one column) join by straight wires on one layer. The top uses
a pitch of 104.976 um by 103.68 um. The tile routes M1 to M5 and its supply
pins are the M5 straps (VDD and VSS, 5.4 um pitch), which the parent must
reach from M6.

Clocks and resets
-----------------

The block has two asynchronous clocks: ``clk`` at 889 ps and ``fclk`` at
2.0 ns. The clock pin is placed at the south-east corner, where the cluster
spine ends. The specification allows at most 595 ps of insertion delay from
``clk`` to any register at SS, to match the register file, and 100 ps of
skew over the whole array.

Both resets are asynchronous at the port and active low, and must be held
for at least 14 ns. The block synchronizes them internally. Scan mode is
entered with ``test_mode`` and ``scan_en`` high, with both clocks at most
100 MHz.

Port budgets
------------

The block's own constraints assume the budgets of the specification,
measured from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``act_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``wgt_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - ``res_*``
     - ``clk``
     - 355 ps
     - 355 ps
   * - ``ahb_*``
     - ``fclk``
     - 1.0 ns
     - 1.0 ns

Every AHB-Lite output comes from a register, and a word write to CTRL takes
one wait state.

Power
-----

The block is powered from M8 and M9. Its static IR-drop share is 2.0% for
the top and 1.0% for each tile, with 6 mW per SRAM and each tile's own
workload power counted. The top's feed points assume one bump per rail every
50 um.

Open items
----------

The tile is signed off (run R3) and its abstract and timing models are
written from its routed database, one corner a session. The top is not
signed off (run T4). The run table in ``runs/`` and the pending list in
``signoff/pending`` give the state of each check. The top's abstract and
timing models have not yet been written, and the hand-off target has not
been run.
