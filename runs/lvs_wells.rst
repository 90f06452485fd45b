The top's lvs wells item
========================

Release 1.1's top lvs named 1,376 n-wells as untapped, 172 in each of the
eight tiles (run T12), while the tile's own lvs found every well tapped
(run R9). Two comparisons and one attempt were made on the release 1.1
databases.

Tile copy in the top's GDS
--------------------------

``runs/lvs_wells/compare.py`` (KLayout Python module, about 3 min) flattens
the ``stc_tile`` cell of the top's GDS and of the tile's own GDS and XORs
every layer and datatype, 43 pairs in all.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - XOR, every layer
     - 0 differing shapes
   * - n-well (1/0), merged
     - 172 polygons in both
   * - ``TAPCELL_ASAP7_75t_L`` in the tile's DEF, its GDS and its copy in the top
     - 1,207 in each
   * - taps placed by the top itself
     - 9,165 ``TAPCELL_ASAP7_75t_R``, no ``_L``
   * - ``stc_tile`` cells in the top's GDS
     - one, referenced by the eight instances only

The merge in ``flow/top/gds.py`` is therefore not the cause. It does store
every cell that both the kit's GDS and the tile's GDS hold twice (KLayout
adds the second copy into the existing cell), with identical geometry, and
lvs ``gds/cells`` passes on it.

Tap masters
-----------

The tile was tapped with ``TAPCELL_ASAP7_75t_L`` and the top with
``TAPCELL_ASAP7_75t_R``. The top's lvs recognises well taps by the masters
that the top's own database places, so none of the tiles' taps were counted
and every tile well was named. From release 1.2 the tile is tapped with the
top's master (``flow/tile/floorplan.tcl``). Both masters have the same
size and differ only in the threshold-voltage implant.

Netlist entry for the tile
--------------------------

As a separate attempt, the tile's CDL was written from its final database
with ``write_cdl`` against the kit's CDL (2.95 MB, 1,207 taps), and the
tile's ``[[macro]]`` entry named it under ``netlist`` in place of
``report``. ``signoff run signoff/stc_top.toml --only lvs`` gave the same
result with either entry:

.. code-block:: text

   netlist entry   OPEN lvs  6 of 7 items passed, 395 s
                   fail wells: 1376 n-wells reach no tap
                   note: traced to their pins, and not checked inside: stc_tile
   report entry    OPEN lvs  6 of 7 items passed, 401 s, the same 1376 wells
   both            pass gds/wires, gds/cells, devices, ports (0 of 764), shorts (0), opens (0 of 37027 nets)

The run's inputs did not list the CDL, so the entry was not read on this
kit, and it was not kept. ``patience`` was left as it was, because no check
timed out.
