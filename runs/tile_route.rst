R1: tile to GDS, first pass
===========================

The tile went from the placed database of P4 through the clock tree, timing
repair on both corners, global and detailed routing on M2 to M5, fill,
extraction and GDS, and then through a whole sign-off run
(``signoff run signoff/stc_tile.toml``) with the flow scripts of commit 5c33c6d.
Its placed database predates the ``set_routing_layers`` line of the tile's
floorplan script, which the router sets again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - worst hold
     - insertion SS / FF
     - skew SS / FF
     - area, utilization
   * - placement (P4)
     - +33 ps
     - not judged
     - ideal
     - n/a
     - 5,078 um2, 59%
   * - clock tree, after repair
     - +8 ps
     - +6.1 ps
     - 212 to 272 / 132 to 188 ps
     - 60 / 54 ps
     - 5,641 um2, 65%
   * - global route, after repair
     - -3.0 ps
     - -19.7 ps
     - n/a
     - n/a
     - n/a
   * - sign-off, extracted
     - +11.4 ps (SS)
     - -2.3 / -6.4 / -15.4 ps (SS, TT, FF)
     - mean 241 / 159 ps
     - 49.5 ps
     - 5,744 um2, 67%

The router went from 12,214 to 0 violations in five passes (34 minutes on
six threads). Wire length is 197,746 um, most of it on M3 and M4.

The sign-off run ended ``SIGNOFF FAIL`` with 24 checks passed. It passed DRC,
LVS (metal traced to the cells' pins; ASAP7 has no device deck), routing,
equivalence, gate-level simulation, crossings, clocks (clock-pin slew 44.3 ps
against 60), IR drop (0.63% against the tile's 1.0%) and power (21.5 mW on
the workload at TT). It failed:

::

  fail port_buffers: 114 ports meet logic with no buffer or pad between: pos_out[1], res_in[0], ...
  fail hold/func/FF: -0.015361 ns ... u_fifo.g_entry[2].entry[300]_reg/QN to u_fifo.g_entry[0].entry[300]_reg/SI; 96 of 14930 endpoints miss
  fail output_hold/func/FF: -0.002347 ns ... wgt_out[37]_reg/QN to wgt_out[37]; 2 of 441 endpoints miss
  error run: runs/signoff.csv has no row for stc_tile

Most hold misses are scan hops, a bare wire from one flop's QN to the next
SI, between flops on different gated branches. Repair had worked against the
global-route estimate with a 10 ps margin, and the extracted clock leaves
read about 20 ps worse at FF. The ports without a buffer are the result and
position buses, which now meet the insert logic and the position adder
directly. The second pass buffers every port at placement and repairs hold
with a 25 ps margin. A repair on the extracted database was tried first and
abandoned: its detailed route stopped with a segmentation fault after
21 minutes.

The insertion delay, 241 ps at SS, is above the plan's 180 ps for the tile.
The 16 clock gates drive 4,400 of the 7,455 flops and each FIFO entry's flops
are spread over the whole tile, so the tree delays the ungated branch to
match. With the top's share of about 400 ps this leaves the 595 ps target
short by about 45 ps unless the top's trunk is shorter.

.. image:: img/tile_route_r1.png
   :width: 400

R2: tile to GDS, second pass
============================

The second pass (commit 84c064a, run from a clean clone) buffered every port
at placement and raised the hold margin of both repair steps from 10 to
25 ps. It routed to zero violations and streamed a GDS, and made things
worse:

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - hold buffers at the clock tree stage
     - 5,198
     - 14,041
   * - area after the clock tree
     - 5,641 um2, 65%
     - 6,349 um2, 74%
   * - final area
     - 5,779 um2, 67%
     - 6,487 um2, 75%
   * - setup WNS at SS, extracted (flow report)
     - met
     - -249.5 ps
   * - worst hold at FF, extracted (flow report)
     - -15.4 ps
     - -7.0 ps

The setup miss is on the result outputs, which the port buffers and hold
repair had turned into a chain of three hold buffers and an INVx1 driving
23 fF across the tile:

::

  Startpoint: res_out[31]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: res_out[31] (output port clocked by clk)
       1   23.0  298.8  114.7  541.4 ^ _41562_/Y (INVx1_ASAP7_75t_L)
       1   24.7  204.7   83.2  779.4 ^ hold2970/Y (BUFx2_ASAP7_75t_R)
                              -249.5   slack (VIOLATED)

Its whole sign-off run (clean clone, ``signoff run signoff/stc_tile.toml``)
ended ``SIGNOFF FAIL`` with 23 checks passed:

::

  setup_slack_ns=-0.25754 hold_slack_ns=-0.007028
  clocks | slew/func/TT | 125.58 ps (at most 60), u_fifo.g_entry[6].entry[43]_reg/CLK; 54 of 7459 pins over
  electrical | slew/func/SS | 11 pins over; worst hold2969/A 0.3269 ns (at most 0.32)
  electrical | port_buffers | 4 ports meet logic with no buffer or pad between: scan_out[0], ...

The port buffers cleared 110 of the 114 ports; the four scan outputs are
driven by their lockup latches, which the stitch adds after the ports are
buffered. The crowding at 75% also broke the clock-pin slew on 54 pins.

The margin was the wrong lever. Most hold misses are scan hops between flops
of different clock-gate branches, because the chains are stitched by
location alone; stitching each gate's flops together would remove most of
them without buffers. The next pass keeps the port buffers, returns the
margin to about 10 ps at the clock tree stage, and orders the chains by
clock-gate branch. R1 remains the best routed tile. The scripts now keep the port buffers with
the 10 ps margin, a combination that has not been run yet.

.. image:: img/tile_route_r2.png
   :width: 400

R3: tile to GDS, chains by clock branch
=======================================

The third pass (flow scripts of commit 8ccee32) walks the scan chains one
clock branch at a time, buffers each scan output after its lockup latch,
frees the HB hold cells for repair, repairs hold to 15 ps at global route,
and adds a stage after detailed routing that repairs hold to 10 ps on
extracted parasitics and routes the block again. It went from synthesis to
GDS and views, and through a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R3
   * - hold buffers at the clock tree stage
     - 5,198
     - 511
   * - area after the clock tree
     - 5,641 um2, 65%
     - 5,380 um2, 62%
   * - hold endpoints repaired at global route
     - 1,532 (10 ps margin)
     - 1,313 (15 ps margin)
   * - hold buffers on extracted wires
     - none
     - 23
   * - final area
     - 5,779 um2, 67%
     - 5,548 um2, 64%
   * - wire length
     - 197,746 um
     - 210,351 um
   * - setup at SS, sign-off
     - +11.4 ps
     - +20.4 ps
   * - hold at FF, sign-off
     - -15.4 ps, 96 endpoints
     - +2.5 ps

Of the 7,451 scan hops of the first pass, 4,125 crossed from one clock
branch to another. The new order crosses only where one branch's registers
end, which costs about 15 mm of extra scan wire and removed nine tenths of
the hold buffers. The extra wire shows in the total length.

The first two attempts at the extracted-parasitics stage failed in the
detailed router: once with ``checkConnectivity break, net act_in[48]`` and a
segmentation fault when only the changed nets were stripped, and once with
close to a million markers after a full global route over the old wires.
The stage now strips every signal wire and routes again from a fresh global
route (31 minutes on ten threads, 0 violations). Hold at FF came out at
+2.5 ps after that route, against +10 ps before it, so the reroute itself
moves hold by several picoseconds.

The clock tree put two BUFx24 delay buffers at the root (``delaybuf_1_clk``,
``delaybuf_2_clk``) to bring the ungated branch up to the gated ones. The
tile's registers are clocked 204.5 to 290.0 ps after its pin at SS, which
leaves little of the 595 ps insertion limit for the top's trunk.

.. image:: img/tile_route_r3.png
   :width: 400

.. image:: img/tile_route_r3_cells.png
   :width: 400

The second picture shows the cells after routing: registers in green, other
logic in blue, buffers in orange, clock gates in purple and lockup latches in
red.

After the first whole sign-off run had shown slack and port buffers passing,
their rows were taken off the pending list, the figures were recorded with
``--record`` in ``runs/signoff.csv``, and the whole run was repeated:

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS stc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func
     - hold, func
     - setup, shift
   * - SS
     - +20.4 ps
     - +25.8 ps
     - +118.7 ps
   * - TT
     - +119.8 ps
     - +11.2 ps
     - +178.5 ps
   * - FF
     - +162.8 ps
     - +2.5 ps
     - +211.5 ps

The mean clock arrival at the registers is 242.7 ps at SS and 160.5 ps at
FF, with 46.8 ps of skew and 46.4 ps of clock-pin slew. Power on the
workload at TT is 21.7 mW (5.9 mW of it in the clock), static IR drop
0.43%, coverage 100% of lines and 97.8% of branches, mutants 93% and 85%.
The project's own checks on this layout passed: SLVT 5.2% of 30,968 cells,
the four-state simulation, and the scan shift of all four chains (7,455
registers, 3,828 cycles).
