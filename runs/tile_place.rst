P1 to P4: tile placement timing
===============================

Each run took the tile from synthesis through the floorplan, the power grid,
the scan flop swap, global placement, repair and detailed placement, and
timed it at SS with placement parasitics, 5% derates and 27 ps of setup
uncertainty. The logs of P1 to P3 were not kept; their figures are the ones
the flow printed at the time.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - P1
     - first pass: stock adder map, LVT, RVT and SLVT
     - -410
     - -146,000
     - many
   * - P2
     - Kogge-Stone prefix adders in synthesis
     - -168
     - -88,000
     - many
   * - P3
     - RVT left out of mapping, ABC target 600 ps
     - -14.6
     - -251
     - 42
   * - P4
     - result slots registered at the east edge, LANES 5
     - +33.1
     - 0
     - 0

P1 failed on the accumulator and reduce adders: the stock map gives ripple
carries. P2 mapped carries to a prefix network. With RVT allowed, two thirds
of the cells came out RVT and the PE paths stayed 150 ps short, so P3 maps to
LVT and SLVT only (SLVT 8.8% of cells, within the 35% limit).

P3 left 42 endpoints on ``res_out``. The path ran from the west-edge result
register through both PE inserts to the east pin, across the whole tile,
against the 310 ps that the hop budget gives the sending tile. The fix moved
the register after the inserts, so the insert logic now sits in the receiving
tile's 512 ps. P4 meets timing. Its worst path is in the PE's intersect
stage:

::

  Startpoint: g_row[0].g_column[0].u_pe.u_intersect.wgt[66]_reg
  Endpoint: g_row[1].g_column[0].u_pe.step_pairs[10]_reg
                               800.6   data arrival time
                      -28.4  833.6   library setup time
                              33.1   slack (MET)

P4's floorplan holds 58.6% utilization with every flop counted as SDFHx1
(5,056 um2 of cells in a 92.88 um core), and 59% after placement with taps
and repair buffers.

.. image:: img/tile_place_p4.png
   :width: 400

Not checked in these runs: hold, the clock tree, routing and the shift mode.
