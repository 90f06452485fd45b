S1: tile cell count against LANES
=================================

The tile was synthesized at full size by ``make synth-tile-trial LANES=n``
for each accepted value of LANES, with the flow's own synthesis script (SS
libraries, LVT and SLVT, prefix adders, DFFHQNx1 flops). The counts include
every cell of the mapped netlist.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - clock gates
     - SLVT
   * - 5
     - 28,070
     - 7,455
     - 16
     - 8.8%
   * - 6
     - 29,656
     - 7,735
     - 16
     - 8.0%
   * - 7
     - 32,288
     - 7,999
     - 16
     - 9.4%

LANES 5 comes nearest the estimate of 27,000 cells and became the default.
The tile is still 4% above the estimate. Nothing was padded or cut.

The top's own logic, with the tiles and SRAMs as black boxes, synthesized to
20,498 cells (6,179 flops, 81 clock gates, 5.6% SLVT) against an estimate of
14,000. Most of the excess is the drain (about 9,000 cells with its four
converters and two slots of 32 results) and the weight feeder's skew
registers (1,600 flops).

A rough model of lockstep popping over four PEs with random 2:4 data gave
0.992 steps per cycle for one tile at LANES 5 and 0.999 at LANES 6, so the
lower value keeps the throughput target. The bench later measured 979 per
1,000 cycles on the whole array (run B1).
