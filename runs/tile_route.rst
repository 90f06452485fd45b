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
