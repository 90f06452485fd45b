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
