T3: top to GDS, first pass
==========================

The top went from synthesis to GDS on the tile views of run R1, with the
designed clock trunk, timing repair on SS and FF, routing on M2 to M7, fill,
extraction and the GDS merge with the kit's cells and the tile's GDS. The
flow scripts are those of commit 8b12423. The stages took 32.5 minutes on six threads, 20 of them in detailed
routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - worst hold
     - TNS
     - notes
   * - placement
     - -22.5 ps
     - not judged
     - -55.6 ps
     - fclk +553.9 ps, 31,694 cells
   * - clock tree, after repair
     - -85.8 ps
     - -13.7 ps
     - -1,002 ps
     - 7,847 hold buffers
   * - global route, after repair
     - -67.3 ps
     - +0.8 ps
     - -878 ps
     - overflow 0 on every layer
   * - final, extracted
     - -52.0 ps
     - -10.6 ps (SS), -25.7 ps (FF)
     - -410.7 ps
     - 2 router markers, 62% of the standard-cell area

The clock trunk starts at the south-east pin and splits in the east strip. Each
tile row has a corner buffer, a repeater, a centre buffer and two branch
buffers in the middle channel or south band, each branch driving two tile
clock pins. Register trees hang on taps along the feeder bands and in the
east strip, and every SRAM gets its own buffer. From the flow's own report on
the extracted database:

::

  slow: top registers 510.0 to 617.3 ps (6131), tile clock pins 319.3 to 350.7 ps, tile registers 510.6 to 597.7 ps
  slow: insertion at most 617.3 ps, skew over both levels 107.3 ps, neighbouring tile pins within 20.7 ps
  fast: insertion at most 390.0 ps, skew over both levels 100.5 ps, neighbouring tile pins within 16.3 ps

Neighbouring tile clock pins are within 30 ps at both corners, as the plan
asks. Insertion (617 ps against 595) and skew (107 ps against 100) are over:
the tree was balanced on placement estimates and the routed tile rows came
out about 40 ps early. The setup misses are port paths into the sequencer
(``act_valid`` to ``act_left[7]`` at -52 ps, ``wgt_valid`` to ``wgt_ready``
at -37 ps): port budgets count from the mean clock arrival, and with about
600 ps of insertion the 5% derates take about 60 ps. The FF hold misses are
the tile reset registers into the tiles' ``rst_n``, whose registers sit on
the east tree while the tile pins came out earlier.

Found in the layout and not yet fixed:

* Two M4 spacing markers where the stacked west SRAMs abut: a ``rdata[0]``
  pin on the shared edge touches the neighbour's obstruction. The SRAMs need
  a small gap in the floorplan.
* Placement repair buffers ``scan_out`` after the chains are stitched, which
  leaves ``scan_out[2]`` with two drivers, and the ``ahb_hrdata`` bits 16 to
  31, which are constant, are driven through 16 buffers from one tie net.
* The kit ships no GDS for the fakeram macros, so their cells are empty in
  the top's GDS.

A whole sign-off run of this database was started without the decks group.
It had passed lock, size, design, bench, coverage, gatesim, placement,
mutants, grid and power, and failed structure (4 loops, 16 constant outputs,
27 unread inputs, 8 fighting drivers on ``scan_out``), equiv (the same loops),
rtl (790 of 6,170 registers differ, not yet analysed) and crossings (its
entries named hierarchical registers that the flat netlist does not have;
corrected since), when it was stopped before timing, routing and IR drop.
It has no verdict.

.. image:: img/top_route_t3.png
   :width: 600

The filler cells cover the core in dark grey in this picture.

T4: top to GDS on the signed-off tile
=====================================

The second pass of the top (flow scripts of commit ced5387, the routed
database unchanged by commit 65c3c02) starts from the tile views of run R3.
It buffers every switching port at placement (554 inputs, 161 outputs),
renames the nets that carried a port's name, keeps the stacked west SRAMs
2.16 um apart, and lists the unread AHB inputs and constant read data bits
with their reasons.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - worst hold
     - notes
   * - placement
     - +14.9 ps
     - not judged
     - 32,055 cells
   * - clock tree, after repair
     - -24.7 ps
     - -4.6 ps
     - 6,167 hold buffers, 98,161 um2 (62%)
   * - global route, after repair
     - -88.5 ps
     - -2.6 ps
     - 635 hold buffers; worst path the compute reset into the drain
   * - final, extracted (flow report)
     - -31.8 ps
     - -22.3 ps (SS), -25.4 ps (FF)
     - 0 router violations after 18.7 minutes of detailed routing

::

  slow: top registers 489.3 to 597.3 ps (6131), tile clock pins 302.0 to 330.4 ps, tile registers 492.6 to 579.9 ps
  slow: insertion at most 597.3 ps, skew over both levels 108.0 ps, neighbouring tile pins within 20.6 ps
  fast: insertion at most 375.5 ps, skew over both levels 94.5 ps, neighbouring tile pins within 16.3 ps

The worst setup paths of the flow report were scan hops from a tile's
lockup latch, which launches on the falling edge, into the next tile or a
scan_out port (-31.8 and -18.4 ps). In func mode scan_en deselects them, and
commit 65c3c02 leaves their setup to the shift constraints. The hold misses
at FF are scan hops between top registers (``col_wgt[584]_reg`` into the
drain, -25.4 ps) and the tile inputs (``tile_reset_n_r1_c2_reg`` into the
tile's rst_n, -15.4 ps).

A stage that repairs setup and hold on extracted parasitics and routes the
top again was tried on this database. Setup at SS fell from -31.8 to
-274.5 ps: the stage did not apply the dont-use list, and hold repair put
HB4xp67 cells (134 to 284 ps each at SS) on the weight SRAMs' address paths.
The same stage on a trial database with the R1 views had improved hold from
-20.3 to -8.6 ps and worsened setup from -51.3 to -67.6 ps, because the full
reroute moved the long nets. The stage stays in the flow as ``make eco-top``
with the dont-use list, outside the chain.

An RTL change that gave each top unit a reset register of its own, to split
the compute reset's 6,000-flop net, failed the bench runs reset_sweep
(``act_ready high with no activation beat owed``) and reset_compute, and was
withdrawn before any layout.

Its whole sign-off run (``signoff run signoff/stc_top.toml --record``, the
configuration and func constraints of commit 65c3c02) gave:

::

  PASS  equiv        6 of 6 items passed
  PASS  structure    7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  FAIL  gatesim      11 of 22 items passed
        fail final/test=short: fails from seed2, seed3: %Error: stc_tile.sv:157: Assertion failed in stc_top_tb.dut.u_u_tile_r0_c2
  FAIL  lvs          6 of 7 items passed
        fail wells: 1376 n-wells reach no tap (fill every row): 441.936,168.75 um, ...
  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.009664 ns, wgt_valid to u_sequencer.wgt_left[7]_reg/D; 8 of 17753 endpoints miss
        fail hold/func/FF: -0.025367 ns, col_wgt[584]_reg/QN to u_drain.g_row[0].u_convert.shifted_word[15]_reg/SI; 262 of 17773 endpoints miss
  FAIL  crossings    6 of 7 items passed
        fail other/rst_n: rst_n, frst_n: matches no crossing that an earlier entry has not taken
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 63.929 ps (at most 60), u_drain.g_row[0].u_file_gate.enable_reg/CLK; 2 of 6186 pins over

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.4697 % (at most 2), 31.3 mV at place6653 (15.795, 130.95)
        fail drop/VSS: 3.5924 % (at most 2), 25.1 mV at input6998 (2.403, 131.76)
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL stc_top (not signed off): 23 passed; failed: gatesim, crossings, ir, lvs, clocks; open: slack

Power on the workload at TT is 285.9 mW. The static drop is worst in the
west strip, between the activation SRAMs and the west edge, where the
supplies are fed only through the M9 pin shapes; the grid there has not yet
been analysed. DRC passed, so the gaps between the west SRAMs cleared the
two markers of T3.

Renaming the nets that carried a port's name cleared structure, equiv and
rtl, which had failed on the same loops in T3. The crossings entry for the
shift mode matched nothing, because that mode is not searched; it was
removed, and ``--only crossings`` then passed. The gate-level failure is the
tile's operand check: seeds 2 and 3 start the reset pipeline in a state that
pulses the tile's internal reset for one cycle, which arms the check, and
the random operands then fire it at 2 ns. The check needs a longer reset
before it is armed, an RTL change that alters the tile's netlist. The 1,376
n-wells of the wells item are the eight tiles' own (172 a tile, all inside
the tile outlines), which the top's lvs traces to their pins only, and which
the tile's own run found tapped.

The project's own checks on this layout and the R3 tile, each run as
``make signoff`` calls it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS and FF
     - every tile-to-tile path passes (worst hold +38.9 ps at FF); seven
       top-to-tile hold paths miss at FF by up to 11.4 ps
   * - clocks, func
     - insertion 597.3 ps at SS (limit 595), skew 108.0 ps at SS and
       74.3 ps at FF (limit 100), neighbouring tile pins within 20.3 ps
   * - clocks, shift
     - as in func once the script frees test_mode (below): 597.3 ps and
       108.0 ps at SS
   * - SLVT share
     - tile 5.2%, top 1.8%
   * - utilization
     - tile 64.3%, top regions 8.4% of the free core
   * - pin offsets
     - 2,318 tile-to-tile pin pairs at zero
   * - scan shift
     - all 12 top chains (65,826 registers) and the tile's four pass
   * - four-state simulation
     - no control output unknown after reset

The first run of the clock script in shift mode read an infinite skew at
``act_wr_addr[0]_reg``: OpenSTA passes no rising edge through a clock gate
whose SE is held at 1, so every gated register had no arrival. The script
now frees test_mode in shift mode, since the clock network does not depend
on it, and counts a register without a finite arrival as unclocked.

.. image:: img/top_route_t4.png
   :width: 600

Tiles are light blue, SRAMs tan and filler dark grey. The units are
coloured: pruner red, activation feeder orange, weight feeder green, weight
bank cyan, sequencer purple, AHB-Lite registers pink and drain olive.
