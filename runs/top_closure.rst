Top closure after T4
====================

Run T4 routed the top on the signed-off tile (run R3) and its sign-off run
ended SIGNOFF FAIL. This record takes its misses by class, gives the cause
read from T4's reports and databases, and the fix that went into the flow
(commit c6d0e88) or the RTL (commit f16f116). Run T5 is the top built with
those fixes on the R3 tile views. It was routed in this pass, and its ECO
stage had read the extracted slack when the pass ended; it was not finished, so the T5 column below holds the
flow's own stage figures (estimated, then extracted with both corners in one
session), never sign-off figures.

Clock latency, read flat
------------------------

The T4 netlists of both levels were linked flat with the sign-off SPEF at SS
and every register clock pin's late arrival was read (5% derates off).

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - arrival at SS (ps)
   * - tile registers, all eight tiles
     - 59,672
     - 492.7 to 569.6
   * - drain
     - 2,705
     - 509.9 to 597.3, mean 553.6
   * - weight feeder and ``col_wgt``
     - 1,600
     - 489.6 to 534.3, mean 517
   * - activation feeder and ``act_west``
     - 482
     - 497.0 to 526.5
   * - sequencer
     - 109
     - 499.5 to 516.9
   * - ``tile_reset_n_r1_c2_reg``
     - 1
     - 489.3

The latest registers (597.3 ps) hang on a padded leaf, ``clk_leaf_pad7958``.
The clock tree stage had set its target to the 90th percentile of the top
registers' estimated latency (603.6 ps), above the middle of the tiles'
window, and had padded the tile rows to follow. The drain, fed from the root
by the short east feed, came out 36 ps later than the north feeders against
the same estimate, because the long north and tile-row trunks read later on
the M5 wire model than on their routed wires. Top registers that launch into
the tiles then ran up to 80 ps ahead of the tiles' latest capturing
registers, which is the hold miss on top-to-tile inputs.

Causes and fixes
----------------

Hold at FF
   Top chains were stitched in 10 um bands over the whole die, so a hop
   could run from ``col_wgt[584]_reg`` in the north feeder to an SI pin in
   the east drain. Chains now walk one clock branch at a time, one clock
   gate's output or the free clock in one region of the tree (86 branches),
   in strips set by each branch's density. The repair on extracted
   parasitics at FF is a stage of the chain with the dont-use list, so no HB
   delay cell can land on an SRAM address path again.

Clocks
   The target is the middle of the tile registers' latency (tile pins plus
   the mean of the view's internal latency). Pads are rounded to the nearest
   step, and a leaf that spreads over more than one 25 um bin gets a pad per
   bin: in T4 one pad drove nine drain registers over 90 um, which gave the
   63.9 ps slew at TT. Clock wires are estimated on M6.

Static IR drop
   The worst VDD point (15.8, 131.0 um) and VSS point (2.4, 131.8 um) are
   cells in the 2.16 um gaps between the stacked west SRAMs (y 130.32 to
   132.48 um). The core grid's straps stop at the SRAMs' 1 um halo, so those
   rows reach no strap, only the M1 and M2 rails running east past the
   SRAMs. The three gaps are now placement blockages, and the end and tap
   cells that tapcell leaves there (30) are removed. The T4 drop map
   (``img/top_ir_t4_vdd.png``, from ``scripts/ir_map.py``) is below; the map
   after the fix has not been made.

Setup at SS
   ``wgt_valid`` into ``u_sequencer.wgt_left`` missed by 9.7 ps because the
   capturing sequencer register was clocked 84 ps before the reference
   register of the port budget (the mean register latency). The new target
   and the M6 model bring the north-west registers towards the mean. No
   placement or RTL change was made for this path.

Gate-level simulation
   The checks in the RTL now arm after a reset of the minimum length (eight
   ``clk`` or three ``fclk`` cycles), not after one reset cycle. Synthesis
   removes the checks, yet ABC maps the tile differently (28,189 cells
   against 28,202), so the tile must be rebuilt and signed off again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T5
   * - cells after placement
     - 32,055
     - 31,875
   * - setup after placement, estimated
     - +14.9 ps
     - +13.3 ps
   * - top registers after balancing, estimated
     - 573.1 to 644.8 ps, target 603.6
     - 504.9 to 581.6 ps, target 521.5
   * - tile clock pins after balancing, estimated
     - 366.4 ps
     - 301.5 ps
   * - hold buffers after the clock tree
     - 6,167
     - 4,577
   * - setup after the clock tree, estimated
     - -24.7 ps
     - +8.8 ps
   * - hold after the clock tree, estimated
     - -4.6 ps
     - -2.2 ps
   * - global route overflow
     - 0
     - 0
   * - setup / hold at global route, before the hold repair
     - -84.0 / -13.3 ps
     - -90.4 / -18.9 ps
   * - setup / hold at global route, after the hold repair
     - -88.5 / -2.6 ps
     - -89.4 / -7.7 ps
   * - hold buffers after the route stage's repair
     - not counted
     - 4,953
   * - detailed routing
     - 0 violations, 18.7 minutes
     - 0 violations, 16.7 minutes
   * - setup / hold on extracted wires, before the ECO's repair
     - -31.8 / -25.4 ps, hold TNS -1,254.3 ps
     - -30.3 / -17.5 ps, hold TNS -124.9 ps
   * - ECO, sign-off
     - see ``top_route.rst``
     - not run to the end in this pass

The latest top register after balancing in T5 is still a drain register
(``u_drain.g_row[0].held_column[0]_reg``, 581.6 ps estimated, 60 ps past the
target). It is late before any pad, so the skew over both levels may still
miss 100 ps until the drain's branch is made faster. At global routing T5
reads 5 ps worse on setup and 5 ps worse on hold after the repair than T4
did. Global-route estimates read setup 75 to 80 ps worse than sign-off in
T4, so they decide nothing here; hold after the route-stage repair is left
to the ECO stage on extracted wires.

Tile rebuild
------------

The tile was rebuilt from a clean checkout with the new checks (six
threads). Placement and the clock tree passed, and routing ended clean; the
ECO stage read -6.1 ps of setup on extracted wires, and the first cell swap
of its repair crashed in the global router's callback (``addDirtyNet``),
because the session had no global route. R3 had met setup there and never
swapped. The ECO stage now routes globally before the repair (commit
2215b42). The rebuild was started again and stopped before it finished.

.. image:: img/top_ir_t4_vdd.png
   :width: 512

The map shows the worst drop in each 2 um bin, white for none and red at 5%
of the supply; SRAMs and tiles are grey.

T5 finished
-----------

T5's ECO stage, with the repair of commit c6d0e88 (every wire removed, a
fresh global route, repair on its estimates, detailed routing again), and
its finish stage ran to the end. On the flow's extraction at both corners
it read setup -23.1 ps at SS and hold -18.2 ps at FF, with 7,755 hold
buffers (2,802 of them from the ECO's repair). The repair had met hold on
the global-route estimates, and the new wires took 28 ps of it back.

.. code-block:: text

   slow: top registers 479.3 to 570.5 ps (6131), tile clock pins 263.4 to 285.8 ps, tile registers 454.0 to 535.2 ps
   slow: insertion at most 570.5 ps, skew over both levels 116.5 ps, neighbouring tile pins within 20.5 ps

The worst setup path ran inside the drain, from a register behind three
clock gate pads (534.5 ps) to one behind an unpadded word gate (448.8 ps):
the pads set on placement estimates came out up to 45 ps off once routed.
The sign-off drop and clock checks alone (``--only ir,clocks,antenna`` on
T5's GDS with the R3 tile) read:

.. code-block:: text

   fail drop/VDD: 2.8757 % (at most 2), 20.1 mV at u_tile_r0_c3 (441.888, 162)
   fail drop/VSS: 3.2703 % (at most 2), 22.9 mV at clkbuf_leaf_135_clk_north_east_net_regs (336.582, 228.42)
   fail slew/func/TT: 127.49 ps (at most 60), u_drain.g_row[0].held_column[0]_reg/CLK; 18 of 6186 pins over
   pass port_skew/func/SS/clk: 0.029421 ns (at most 0.04445)

The gap fix took the west SRAM cells out of the drop map. The VSS point lies
in the rows just below the north SRAMs (y 227.6 to 229.2 um), where the core
grid's M5 straps end at the SRAMs' halo and the SRAMs' own straps begin
above, so those rows again reach no strap. The VDD point is the tiles'
feed. The slew is on one leaf behind the drain's ``held_clk`` gate, which
the tree builder gave five registers spread over a 27.5 fF net.

ECO on extracted wires
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage was rewritten (commit 75ac76a) and tried on T5's routed
database. It reads the extracted parasitics and first balances the clock
(``flow/top/clock_groups.tcl``): each clock gate group and each ungated
leaf is moved towards the middle of the tile registers' window by taking
out the pads in front of it or adding new ones, one pad being about 28 ps
at SS. The repair then runs inside ``global_route -start_incremental``, so
it reads extracted parasitics on every net it has not changed. Keeping the
untouched nets' wires for the detailed router gave 980,852 violations in a
first trial, because the router routes every guide again; so every signal
wire is removed and the block routed again on the guides, which the
incremental global route keeps for unchanged nets.

.. list-table::
   :header-rows: 1

   * - figure, T5 after its ECO and finish
     - old ECO stage
     - new ECO stage
   * - pads taken out
     - none
     - 79
   * - hold buffers added by the ECO
     - 2,802
     - 630
   * - setup at SS, flow extraction
     - -23.1 ps
     - +3.7 ps
   * - hold at FF, flow extraction
     - -18.2 ps
     - -0.4 ps
   * - top registers at SS
     - 479.3 to 570.5 ps
     - 488.0 to 584.1 ps
   * - skew over both levels at SS
     - 116.5 ps
     - 126.1 ps

After the new stage every top register group lies between 488 and 556 ps
except the ``held_clk`` leaf (577 to 584 ps), whose slew also fails. The
clock tree now keeps sink clusters to 30 um (commit 75ac76a), and the ECO
pads both tile rows when late groups with no pad left would otherwise hold
the skew over 95 ps, as far as the insertion stays under 580 ps. A second
trial of the stage on T5 exercised the row pads.

The grid was changed for the drop (commit 388e0b9): six rows below every
north SRAM are placement blockages, and M7 and M8 run at half their pitch
(5.4 and 12.5 um). The M7 and M8 change rests on a hand estimate of the
tiles' feed, which put most of their 20.1 mV on M7 between M8 crossings.
OpenROAD's own drop analysis on T5's placed database, with its default
activity, moved only from 7.65% to 7.47% with the denser M7 and M8. It
reads almost no drop at the tiles, and its worst point is the rows below the
north SRAMs, which the blockages remove.

T6: the release build
---------------------

T6 is the top built by ``make signoff`` in a clean checkout (commit
5628cf5, 8 threads) on the rebuilt tile R6 (``runs/tile_rebuild.rst``),
with the flow changes above: sink clusters of 30 um, the ECO on extracted
wires without tile row pads, setup repair without buffer removal, the
denser M7 and M8 and the empty rows below the north SRAMs. The flow's own
figures, at both corners on its extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - T5 (old ECO)
     - T6
   * - top registers after balancing, estimated
     - 504.9 to 581.6 ps
     - 504.1 to 563.8 ps
   * - hold buffers after the clock tree
     - 4,577
     - 4,386
   * - detailed routing
     - 0 violations
     - 0 violations
   * - setup / hold on extracted wires, before the ECO
     - -30.3 / -17.5 ps
     - -32.2 / -21.8 ps
   * - ECO: pads out, pins padded, hold buffers
     - none, none, 2,802
     - 77, 25, 498
   * - setup at SS / hold at FF, final
     - -23.1 / -18.2 ps
     - -11.0 / -3.2 ps
   * - top registers at SS, final
     - 479.3 to 570.5 ps
     - 479.2 to 567.1 ps
   * - skew over both levels at SS, final
     - 116.5 ps
     - 112.1 ps
   * - insertion at SS, final
     - 570.5 ps
     - 567.1 ps
   * - hold buffers, final
     - 7,755
     - 5,393

The worst setup paths are ``wgt_valid`` and ``act_valid`` into the
sequencer, whose leaf (``clkbuf_leaf_2_clk_north_west_net_regs``, 30
registers) is clocked at 433.5 ps against 502.0 ps at the register that the
port budget refers to. The balance had planned it near its 498.1 ps target
on the route stage's wires; routed again after the ECO, such leaves moved
by up to 50 ps, so balancing once on the route stage's extraction does not
hold the groups within a step. (Corrected after the release: read again on
T6's databases, every group landed within 10.5 ps of its planned move, and
the sequencer's registers sit at 500.2 ps without derates. The 433.5 ps is
the early-derated capture clock against a late-derated reference, and the
strobe ran through the count's borrow chain; see T7.) The worst hold path at FF is inside the
activation feeder (``early_act[67]`` to ``act_west[545]``, -3.2 ps).

.. image:: img/top_route_t6.png
   :width: 640

T6 sign-off
~~~~~~~~~~~

The record run (``make signoff SIGNOFF_FLAGS=--record``, 8 threads, 47
minutes) and the ``--release`` run (6 threads) on the same database:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 18 pins over; worst _17057_/B 0.3292 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.016094 ns, wgt_valid to u_sequencer.wgt_left[7]_reg/D; 7 of 17753 endpoints miss
                      hold/func/FF: -0.003238 ns, u_act_feeder.early_act[67]_reg/QN to act_west[545]_reg/SI; 2 of 17773 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.050516 ns (at most 0.04445); slew passes
   OPEN  ir           drop/VDD: 2.3129 % (at most 2), 16.2 mV at clk_ram_5 (262.386, 312.93)
                      drop/VSS: 2.1341 % (at most 2), 14.9 mV at clk_ram_5 (262.386, 312.66)
   OPEN  lvs          wells: 1376 n-wells reach no tap (tool: row, inside the tiles)
   OPEN  levels       the tile's report says FAIL (R6)
   FAIL  gatesim      nothing fails under the pending row stc_top:gatesim: remove the row
   SIGNOFF FAIL stc_top (record run): 22 passed
   SIGNOFF FAIL stc_top (release run): 23 passed; failed: gatesim, ir, lvs, slack, clocks, electrical, levels

The project's own checks on T6: pin offsets pass (2,319 pairs), scan shift
passes on every chain of both levels, the scan-out proof passes (96
through-points, none live), SLVT shares are 5.5% and 2.2%, clock insertion
is 567.1 ps at SS and the skew over both levels 112.2 ps (fail). Flat timing
fails only the hold of the top's ``scan_in[2]`` and ``scan_in[6]`` into the
tiles' ``scan_in[2]``, which has no port buffer in R6.

T7: the top on R8
-----------------

T7 is the top built in the working build (8 threads) on the tile R8, from
synthesis, with commits 39d42b8 (the sequencer's fill strobes select the
decremented count), a0a10ca (tile) and c2412ac (top flow): the first 13 um of
the top ten rows beside each north ram kept empty, the ram clock buffers
3 um below the core edge, clock groups with no pad left moved up one level
of the tree in the ECO, slew repair on extracted wires in the ECO and a
15 ps hold margin there.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - T6
     - T7
   * - setup / hold after the clock tree
     - not kept
     - -1.2 / -1.1 ps
   * - hold buffers after the clock tree
     - 4,386
     - 4,860
   * - ECO: pads out, pins padded, groups moved up
     - 77, 25, none
     - 76, 26, 30
   * - ECO: slew buffers, setup swaps, hold buffers
     - none, not kept, 498
     - 3, 105, 1,991
   * - setup at SS / hold at FF, final, flow extraction
     - -11.0 / -3.2 ps
     - -6.9 / -0.8 ps
   * - top registers at SS, final
     - 479.2 to 567.1 ps
     - 484.5 to 571.1 ps

The drain word-gate groups, the latest in T6, now end at 544.5 ps. The
latest registers are 120 weight write registers (``wgt_data`` capture,
``u_wgt_bank.g_buffer[0].u_values_high.wdata``) behind four leaves at 567
to 571 ps, which the balance could not move: their driver
``clkbuf_2_1__f_clk_north_east_net_regs`` stood on the far side of a north
ram, 133.5 um from the median of its loads (the tree builder had put it on
the ram; legalization moved it across), so the net ran over the ram to the
leaves and two ram clock buffers. The late capture clock cost nine hold
buffers on ``wgt_data[224]`` and with them the setup miss.

Whole sign-off run (``signoff run``, 6 threads, in a clean checkout of
commit 36f20ab with copies of the R8 and T7 databases; 60 minutes):

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.019443 ns, wgt_data[224] to u_wgt_bank.g_buffer[0].u_values_high.wdata[224]_reg/D; 13 of 17753 endpoints miss
                      hold/func/FF: -0.000811 ns, col_wgt[4]_reg/QN to col_wgt[6]_reg/SI; 1 of 17773 endpoints miss
   FAIL  ir           drop/VDD: 2.0094 % (at most 2), 14.1 mV at clk_ram_5 (262.386, 310.23)
   FAIL  clocks       port_skew/func/SS/clk: 0.058645 ns (at most 0.04445), u_wgt_bank.g_buffer[0].u_values_high.wdata[153]_reg/CLK at 0.5341, mean 0.4754; 120 of 712 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  levels       1 of 1 items passed
   OPEN  lvs          wells: 1376 n-wells reach no tap (the tool: row)
   FAIL  record       cell_area_um2: 4466.6, recorded as 4327.5 (T6's record)
   SIGNOFF FAIL stc_top (not signed off): 25 passed; failed: ir, slack, clocks, record; open: lvs

Slew, the drain's port register skew, gate-level simulation and the levels
check now pass. The drop on VSS passes; on VDD it follows the ram clock
buffer ``clk_ram_5``, which the new blockage pushed 3 um down but not away
from the ram's side, where the rows reach their first M5 strap only several
microns in.

.. image:: img/top_route_t7.png
   :width: 640

T8: tree buffers beside their loads, ECO in two rounds
------------------------------------------------------

T8 is T7's placement built again from the clock tree stage (commits 62d4910
and 0b3bb51, 8 threads): a tree buffer standing on a macro, or more than
100 um from the median of its loads, is moved to that median before the
balance (22 buffers moved, the T7 culprit by 128.0 um), and the ECO edits
the clock in a round of its own, routes, extracts again and repairs in a
second round. Groups may move up to three levels, with pads after them
where a move overshoots; the ram clock buffers are moved 13 um off the
ram's side after the repair.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - T7
     - T8
   * - setup / hold after the clock tree
     - -1.2 / -1.1 ps
     - -7.4 / -0.6 ps
   * - ECO plan: pads out, pins padded, groups moved up, expected span
     - 76, 26, 30, 118.2 ps
     - 65, 44, 62, 87.8 ps
   * - top registers at SS after the clock round (measured)
     - n/a
     - 475.6 to 569.7 ps
   * - ECO repair: setup swaps, hold buffers
     - 105, 1,991
     - 52, 1,877
   * - setup at SS / hold at FF, final, flow extraction
     - -6.9 / -0.8 ps
     - +0.6 / -15.5 ps

The plan's gain for a group moved up counts the wire from the buffer above
to the group's pin, which the move keeps: the drain word-gate groups,
planned near 525 ps, were measured at 566 to 568 ps after the clock round,
so the skew over both levels is not closed by this stage. The hold misses
at FF (five endpoints, worst -15.5 ps) are on the write data of
``u_wgt_bank.g_buffer[0].u_index.u_ram``, whose clock buffer
(``clk_ram_5``) moved 13 um after the hold repair had run: the move that
serves the drop made the ram's clock later than the repair had seen.

.. image:: img/top_route_t8.png
   :width: 640

T8 sign-off
~~~~~~~~~~~

Record run (``signoff run ... --record``, 10 threads, 47 minutes) on the
working build:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.0039 ns, wgt_data[49] to u_wgt_bank.g_buffer[0].u_index.wdata[49]_reg/D; 11 of 17753 endpoints miss
                      hold/func/FF: -0.015461 ns, u_wgt_bank.g_buffer[0].u_index.wdata[106]_reg/QN to u_wgt_bank.g_buffer[0].u_index.u_ram/wd_in[106]; 48 of 17773 endpoints miss
   PASS  ir           drop/VDD 1.8566 %, drop/VSS 1.8557 % (at most 2), 13 mV at the tiles' feed
   PASS  clocks       port_skew/func/SS/clk: 0.041233 ns (at most 0.04445); 0 of 712 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   OPEN  lvs          wells: 1376 n-wells reach no tap (the tool: row)
   N/A   record       15 figures were written to runs/signoff.csv
   SIGNOFF FAIL stc_top (not signed off): 27 passed; failed: slack; open: lvs

Own checks on T8 (``make`` targets with the settings of ``make signoff``):
pin offsets pass (2,319 pairs), SLVT 5.5% and 2.1%, utilization, scan
shift on every chain, four-state simulation and the scan-out proof pass.
``check-clocks`` fails on the skew over both levels, 112.3 ps at SS
(insertion 569.8 ps passes); ``check-flat-timing`` fails hold at FF on the
top's ``scan_in[3]`` into ``u_tile_r0_c0`` (-4.5 ps) and on
``u_tile_r0_c3/res_out[101]`` into ``u_drain.g_row[1].bus_sum[46]``
(-3.2 ps).

T9: the ECO in three sessions, measured pad steps, margins at the tiles' boundary
-------------------------------------------------------------------------------

T9 is T8's routed database (``6_route.odb``, commit 0b3bb51) through a new
ECO stage (commit recorded in the run table). Each change answers a reading
of T8's final database, timed in OpenROAD at both corners on the final
SPEF:

- The drain's late gated groups: the clock path to
  ``u_drain.g_slot[0].g_row[1].g_column[5].stored[12]_reg`` runs through
  ``clkbuf_0_clk_north_east_net`` (100.5 ps at SS, 19 loads, 27.7 fF), an
  ECO pad ``clk_eco_pad13484`` (BUFx4, 37.5 ps) and the gate, and reaches
  the register at 568.5 ps. The plan had counted 28 ps a pad, so a group
  that a move up the tree left early was padded past the target. The step
  is now the measured delay of the BUFx4 pads on the routed database, and a
  second clock round plans again on the extracted wires of the first: it
  takes out any pad that overshot (the pattern now takes the ECO's own pads
  as well as the clock tree stage's) and moves up what is still late.
- The ram clock buffers are moved in the first clock round instead of after
  the repair, so that the repair round reads the rams' clocks on extracted
  wires (T8's hold miss of -15.5 ps at FF).
- Hold at the tiles' boundary, which the flat check failed on T8: the model
  gives ``u_tile_r0_c3/res_out[101]`` into ``u_drain.g_row[1].bus_sum[46]``
  35.9 ps of hold at FF, flat timing -3.2 ps; ``scan_in[3]`` into
  ``u_tile_r0_c0`` 15.8 ps against -4.5 ps. A Liberty view holds one delay
  an arc, so the tile's early clock-to-output is lost. For the repair alone,
  the 228 register clock pins that capture from a tile carry 40 ps more hold
  uncertainty, and the eight scan inputs that reach a tile arrive 45 ps
  earlier; the constraints are put back before routing.
- In a first try, with all rounds in one session, the second clock round's
  detailed route stopped with a segmentation fault in pin access
  (``drt::FlexPA::genInstRowPattern``) after the round had taken out pads
  that the first round's route had seen. Its plan, on the first round's
  extracted wires, measured a pad step of 34.3 ps and took out 41 pads,
  padded 43 pins and moved 46 groups up. The ECO now runs as three
  sessions, each from the database of the one before
  (``6_3_eco_1.odb``, ``6_3_eco_2.odb``, ``6_3_eco.odb``), so a restart
  begins at the round that changed.
- The second try ran the three sessions. After the first clock round the
  top registers read 476.9 to 572.5 ps at SS, the drain's late word-gate
  groups each with one ECO pad in front of the gate. The second round took
  those pads out and moved the same groups up the tree again, and the
  groups landed at 611 to 614 ps: ``clkbuf_0_clk_north_east_net``, which
  now drove 13 gates across the drain's north half, went from 100.5 to
  136.1 ps at SS, and ``clk_north_east`` from 14 to 24 loads. Hold before
  the repair read -57.6 ps at FF with a TNS of -12,303 ps. The repair round
  was stopped. Groups now move up the tree in the first round only; the
  second round takes pads out and puts pads in.
- The third try ran that second round: it took out 41 pads and padded one
  pin, and the top registers then read 489.6 to 618.0 ps. Each pad had kept
  its gate's wire off ``clkbuf_0_clk_north_east_net``; without the pads
  every gate on that net was later. The second clock round was left out
  (commit ed83268): the ECO is one clock round, then the repair.
- The fourth try (clock round, then repair) routed clean, but timed in
  sign-off's order (one corner, SPEF, then SDC) it read setup -169.3 ps at
  SS into ``u_sequencer.wgt_word[5]``: the repair had put four hold buffers
  (290 ps) on ``wgt_valid``. The port budgets refer to the register nearest
  the mean clock arrival, which the SDC chooses as it is read; the ECO read
  it before the parasitics, and the register it chose was early on the
  real wires. Hold at FF read +4.2 ps in the same timing, so the ram clock
  buffer move ahead of the repair closed T8's hold miss. The ECO and the
  finish stage now read the SDC after the parasitics (commit b1b4208).

T9 as built
~~~~~~~~~~~

The fifth try is run T9 (commit b1b4208, 8 threads, from T8's
``6_route.odb``; clock round 17 minutes, repair round 32 minutes, finish
and GDS 10 minutes).

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - T8
     - T9
   * - ECO clock round: pads out, pins padded, groups moved up, pad step
     - 65, 44, 62, 28 ps (fixed)
     - 65, 45, 62, 27.8 ps (measured)
   * - top registers at SS after the clock round (measured)
     - 475.6 to 569.7 ps
     - 476.9 to 572.5 ps
   * - ECO repair: setup endpoints and swaps, hold endpoints and buffers
     - 52 swaps, 1,877 buffers
     - 64 endpoints, 61 swaps; 2,066 endpoints, 2,623 buffers
   * - hold buffers in the design after the ECO
     - 7,260
     - 8,006
   * - setup at SS / hold at FF, final, flow extraction
     - +0.6 / -15.5 ps
     - -16.0 / +6.2 ps
   * - the same in sign-off's order (one corner, SPEF, then SDC)
     - not read
     - -13.7 / +6.2 ps

Hold at FF now passes with 6.2 ps: the ram clock buffers move before the
repair. Setup misses at SS on ``wgt_data`` into the weight bank's write
registers (worst ``wgt_data[231]`` into
``u_wgt_bank.g_buffer[0].u_values_high.wdata[231]``, -16.0 ps in the
flow). That path carries six hold buffers and an HB4xp67 (127 ps) ahead of
its port buffer, because its capture leaf
``clkbuf_leaf_8_clk_north_east_net_regs`` sits behind two ECO pads
(84.2 ps and 24.9 ps at SS): the clock round padded it towards the target,
which made the port's hold at FF longer to meet. The repair left setup at
+0.1 ps before routing; routing every net again cost about 16 ps on these
paths. The ECO's repair had no setup margin to absorb that.

.. image:: img/top_route_t9.png
   :width: 640

T9 sign-off
~~~~~~~~~~~

Record run (``signoff run ... --record``, 12 threads, 43 minutes, signoff
1.6d) on the working build:

.. code-block:: text

   OPEN  lvs          wells: 1376 n-wells reach no tap (the tool: row)
   FAIL  electrical   slew/func/SS: 5 pins over; worst _17997_/Y 0.3442 ns (at most 0.32), hold9900/Y 0.3382 ns (at most 0.32)
                      slew/shift/SS: the same 5 pins
   OPEN  slack        setup/func/SS: -0.013729 ns, wgt_data[231] to u_wgt_bank.g_buffer[0].u_values_high.wdata[231]_reg/D; 10 of 17753 endpoints miss
   PASS  ir           drop/VDD 1.8566 %, drop/VSS 1.8557 % (at most 2)
   PASS  clocks       port_skew/func/SS/clk: 0.041212 ns (at most 0.04445); 0 of 712 port registers over
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv
   SIGNOFF FAIL stc_top (not signed off): 26 passed; failed: electrical; open: lvs, slack

Hold at FF passes at sign-off (+6.2 ps), and the lvs item, tried again with
signoff 1.6d, still names the tiles' n-wells. Two slew pins lead the
electrical miss: ``_17997_`` (INVx1, 8.5 um west of the tile) drives
``col_wgt[638]`` into ``u_tile_r0_c3/wgt_in[158]``, and ``hold9900`` (BUFx2) drives
a ram's ``wd_in[170]``. The ECO repairs slew before its hold repair and not
after it; T8 passed this check.

Own checks on R8 in T9 (``make`` targets with the settings of ``make
signoff``): flat timing now passes every path at SS and FF, the worst
top-to-tile or tile-to-top hold being +4.6 ps at FF
(``u_tile_r0_c3/res_out[71]`` into ``u_drain.g_row[1].bus_sum[16]``) and
the worst tile-to-tile hold +42.2 ps. Pin offsets (2,319 pairs), SLVT
(5.5% and 2.1%), utilization, scan shift on every chain, four-state
simulation and the scan-out proof (96 through-points, none live) pass.
``check-clocks`` passes insertion (574.7 ps at SS) and fails the skew over
both levels, 117.0 ps (T8: 112.3 ps).

T10: a setup margin in the ECO's repair (flow only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T10 is T9 with commit 76f7d67: the repair round takes setup to a 20 ps
margin, the hold repair keeps that margin, and slew is repaired again after
the hold buffers. It was built from T8's ``6_route.odb`` like T9 (8
threads, 60 minutes) and timed in sign-off's order in OpenROAD; no sign-off
run was made on it.

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10
   * - setup after the repair, before routing
     - +0.1 ps
     - +20.5 ps
   * - setup at SS, final, sign-off's order: worst, TNS, endpoints
     - -13.7 ps, -55.8 ps, 10 (sign-off)
     - -19.5 ps, -27.1 ps, 3
   * - hold at FF, final, flow extraction
     - +6.2 ps
     - +6.0 ps
   * - pins over the 320 ps slew limit at SS (flow)
     - 5 at sign-off
     - 4, worst ``_17997_/Y`` 347.1 ps

The margin took seven of the ten endpoints clear, but not the worst:
``wgt_data[231]`` carries an HB4xp67 and three BUFx2 hold buffers that the
global-route stage put in (``flow/top/route.tcl`` repairs hold without the
dont-use list), which the ECO does not take out, since it bars buffer
removal to keep the port buffers. The second slew repair left the same
pins over the limit; why ``repair_design`` does not act on them has not
been found. T9 remains the top's signed-off record; the
working build holds T10.

Clock tree trials on T8's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To find what holds the drain's gated groups late, the clock tree stage
(``flow/top/cts.tcl``) was run three more times on T8's ``4_place.odb``
with one edit each, in a scratch build, 6 threads; the edits were not
committed. Figures are the stage's own balance line (which counts the ram
clock pins) and, where read, the top registers' mean by group from
``cg_report`` on placement parasitics at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - edit
     - registers after balance (stage line)
     - latest group (``cg_report``)
   * - T8 as built
     - none
     - 506.3 to 581.2 ps
     - 574.4 ps, ``u_drain.g_slot[1].g_row[3].g_column[4]`` word gate
   * - X1
     - registers east of the tile array join the east feed
     - 506.3 to 581.2 ps (no register moved: the late gates stand above
       tile r0_c3, west of the array's east edge)
     - not read
   * - X2
     - the clock gates of each region on a tree of their own, fed from the
       net ahead of the region's tap
     - 502.4 to 590.4 ps
     - not read
   * - X3
     - one tree level less behind each gate (the gate drives its leaf
       buffers directly, 75 gates, sized to ICGx4)
     - 505.2 to 581.2 ps
     - 565.6 ps, an ungated leaf of the north-west feed (564.8 ps); the
       drain's word gates are no longer the latest

The latest gated registers sit six stages below the region's tap (three
tree levels, the gate at 45.6 ps with a 67.5 ps output slew, two levels
behind it), against three for an ungated leaf, and the balance only adds
delay. X3 takes 8.8 ps off the late end at this stage; the next limit is
the north-west feed's own leaves. X3 was not taken through routing.

T11: the global-route stage on the dont-use list, slew fixed on the routed wires, threshold-voltage swaps
-------------------------------------------------------------------------------------------------------

T11 is the top rebuilt on R8 from the clock tree stage with commits
3c54b1f, ccbaf05, e98b602 and db97fb9 (8 threads, working build; the first
ECO round ran with 3c54b1f's ``eco.tcl``, whose first round is the same as
later commits'). Its causes and fixes, from T10 and from T11's own stages:

* ``wgt_data[231]`` (T10 -19.5 ps): the global-route stage's hold repair
  ran without the dont-use list and read the SDC before any parasitics, so
  ``at_mean_arrival`` chose its reference register on unloaded clock wires.
  ``flow/top/route.tcl`` now bars the dont-use cells and reads the SDC after
  the global-route estimate. The clock tree stage already had an estimate
  standing when it read the SDC; its order was set the same way and its
  figures did not change (setup -7.4 ps, hold -0.6 ps, 4,700 hold buffers,
  as in T10).
* Slew (T9 five pins, T10 four): the repair round's ``repair_design`` runs
  on extracted parasitics, and the nets that the repair itself makes have
  none there (EST-0027, wire load models), so a hold buffer's 55 um net to a
  ram pin read as bare pins and was 338.2 ps once routed. A long net moved
  from 305.2 to 347.1 ps when every net was routed again. A BUFx10 with 66
  loads (``net6604``) was slow along its wire, not at its driver (69.7 ps at
  the driver, 265.5 ps at ``_18951_/B``). ``flow/top/slew_fix.tcl`` now
  reads the routed, extracted block at SS: a cell whose own output is over
  256 ps goes one size up, the slow loads of a fast driver go onto a buffer
  at their centre, and the block is routed again. A trial on T10's ECO
  database, sizing alone, left no pin over 320 ps but ``net6604``'s far
  loads at 318 ps, which is why the buffering was added.
* Setup after routing: T11's repair round left +20.1 ps at SS and hold
  +15.0 ps at FF, and the block routed again read -63.2 ps at SS on
  ``wgt_data[119]`` into the weight bank's index buffer. Its nine BUFx2
  hold buffers (eight from the clock tree stage, as in T10) sit within
  10 um of each other beside the port, but their routed wires detoured in
  the north-west corner (12 to 16 fF each, 40 to 81 ps a stage at SS). The
  global-route stage, now on the dont-use list, put 899 BUFx2 hold buffers
  in where T10's had put 77 cells with HB4xp67 among them, 321 of them in
  the 100 by 50 um bin at (200, 300) against 214 in T10. ``finish.tcl`` now
  swaps threshold voltages for setup on the extracted wires before fill:
  the flavours' abstracts differ in their implant layers only, so the
  routed wires and their extraction hold. The swaps are found in a session
  of their own (``flow/top/swap.tcl``) and made on a bare copy of the
  database: made in the finish session with an incremental global route
  open, they took the detailed wires off 50 nets (seen on the first try,
  which was stopped and is not a record).

.. list-table::
   :header-rows: 1

   * - stage figure (flow's own timing)
     - T10
     - T11
   * - global-route stage: hold buffers put in
     - 77 (``RSZ-0032``)
     - 899
   * - global-route stage: setup after its hold repair (estimate)
     - -101.5 ps, TNS -2,317.8 ps
     - -91.0 ps, TNS -217.7 ps
   * - ECO round two, extracted wires before the repair: setup / hold
     - -79.5 / -18.7 ps
     - -32.9 / -29.9 ps
   * - ECO round two, after the repair: setup / hold, hold buffers put in
     - +20.5 / +15.0 ps, 2,626
     - +20.1 / +15.0 ps, 2,679
   * - slew step: pins over 256 ps at SS, cells sized up, nets buffered
     - not in the flow
     - 337 (most on tie-driven tile inputs, not timed), 9, 14
   * - final, before the swaps: setup at SS / hold at FF
     - -19.5 / +6.0 ps
     - -63.2 / +1.9 ps
   * - threshold-voltage swaps, then setup at SS / hold at FF
     - not in the flow
     - 34 swaps, +10.4 / +1.9 ps
   * - pins over the 320 ps slew limit at SS
     - 4
     - 0
   * - hold buffers in the final database
     - 8,009
     - 8,278

.. image:: img/top_route_t11.png
   :width: 640

T11 sign-off
~~~~~~~~~~~~

Sign-off run without ``--record`` (8 threads, 61 minutes, signoff 1.6d) on
the working build, with ``signoff/pending`` holding only the lvs 'tool:' row
and the own check's skew row:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.01176 ns, wgt_data[220] to u_wgt_bank.g_buffer[0].u_values_high.wdata[220]_reg/D
                      hold/func/FF: 0.001911 ns, u_wgt_bank.g_buffer[0].u_values_high.wdata[213]_reg/QN to ...u_ram/wd_in[213]
   PASS  electrical   slew/func/SS: 0 pins over; worst place6557/A 0.2697 ns (at most 0.32)
   PASS  clocks       port_skew/func/SS/clk: 0.041214 ns (at most 0.04445); 0 of 712 port registers over
   PASS  ir           drop/VDD 1.8566 %, drop/VSS 1.8557 % (at most 2)
   OPEN  lvs          wells: 1376 n-wells reach no tap (the tool: row)
   PASS  drc          3 of 3 items passed
   FAIL  record       setup_slack_ns: 0.01176, recorded as -0.013729 (within 0.0178)
   SIGNOFF FAIL stc_top (not signed off): 28 passed; failed: record; open: lvs

Every check of the design passes; the record check compares with
``runs/signoff.csv``, which still held T9's figures, and the lvs item is
the tiles' n-wells again. Hold at FF is +1.9 ps, on a weight ram's write
data.

T12: the release build
----------------------

T12 is the top of release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout (8 threads), started at commit 3c54b1f and fast-forwarded to
d26e6c3 while it ran, each pull before make reached the files it changed
(``doc/release.rst``); it ran 4 hours 22 minutes, from the tile's
synthesis to the end of the own checks. Its tile, R9, came out identical to
R8 (the same netlist, DEF and timing views) and signs off in its record run
(27 passed) and its ``--release`` run (28 passed). T12 repeats
T11's flow from synthesis, and its stages up to the global route read the
same figures as T11's. Its first ECO round read the tiles' window 0.2 ps
differently (458.3 to 546.0 ps against 458.1 to 545.9 ps); which difference
in the routed database caused that was not found. From there it went its
own way: the repair round started from -42.6 ps of setup (T11: -32.9 ps),
the slew step sized up 12 cells and buffered 16 nets, and 19 swaps took
setup from -22.6 to +11.5 ps in the flow's timing.

.. code-block:: text

   PASS  slack        setup/func/SS: 0.015485 ns, wgt_data[251] to u_wgt_bank.g_buffer[0].u_values_high.wdata[251]_reg/D
                      hold/func/FF: 0.001742 ns, ...u_values_high.wdata[204]_reg/QN to ...u_values_high.u_ram/wd_in[204]
   PASS  electrical   slew/func/SS: 0 pins over; worst place5120/A 0.2935 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.050293 ns (at most 0.04445), u_wgt_bank.g_buffer[0].u_index.wdata[0]_reg/CLK at 0.5314, mean 0.4811; 11 of 712 port registers over
                      port_skew/func/TT/clk: 0.046177 ns (at most 0.04445); 11 of 712 port registers over
   OPEN  lvs          wells: 1376 n-wells reach no tap (the tool: row)
   PASS  ir           drop/VDD 1.8566 %, drop/VSS 1.8557 % (at most 2)
   SIGNOFF FAIL stc_top (not signed off): 27 passed; failed: clocks; open: lvs

Setup, hold and slew pass at sign-off in T12 as in T11. The port register
skew does not: the write-data registers of ``u_wgt_bank.g_buffer[0].u_index``
on ``clkbuf_leaf_6_clk_north_west_net_regs`` (30 loads) read 531.4 ps at SS
against the port registers' mean of 481.1 ps, 9.6 ps later than in T11.
The ECO's clock round balances each group towards the middle of the tiles'
window and does not look at the port registers' mean, so a small change in
its input moves that leaf in or out of the 44.45 ps bound; T11 passed with
41.2 ps. The item is in ``signoff/pending``. The release run on the same
databases (``--release``, 6 threads, 53 minutes) ends SIGNOFF FAIL with 28
passed: lvs fails there, since a release run honours no pending row, and
clocks fails on the same port register skew; its record check passes.

.. image:: img/top_route_t12.png
   :width: 640

Own checks of the same ``make signoff`` on R9 and T12: flat timing passes
every path at SS and FF (tile to tile: worst hold +42.2 ps at FF, worst
setup +143.0 ps at SS; top to tile and tile to top: worst hold +17.9 ps at
FF on ``col_wgt[392]`` into ``u_tile_r0_c2``, worst setup +184.0 ps at SS).
Pin offsets (2,319 pairs at zero), SLVT share (5.5% and 2.0%), utilization,
scan shift on every chain, four-state simulation and the scan-out proof
(96 through-points, none live) pass. ``check-clocks`` passes insertion
(567.7 ps at SS) and neighbouring tile clock pins (20.2 ps) and fails the
skew over both levels, 109.7 ps (T9: 117.0 ps); its earliest register is
458.0 ps inside ``u_tile_r1_c0`` and its latest the weight bank's index
write-data registers.

Trial X4: the clock round with stronger drivers on moved groups' nets
---------------------------------------------------------------------

X4 ran the first ECO round of commit 9cec8aa on T12's routed database
(4 threads, release 1.1's tile views) and was measured on its own
extraction at SS. In T12 the latest port registers, the weight bank's
index write-data registers, hung on two leaves below
``clkbuf_2_3_0_clk_north_west_net_regs``. After T12's clock round that net
drove eleven loads, several of them moved groups, with 169.5 ps of slew at
SS at the leaves' inputs, and the two leaves could neither lose a pad nor
move up. The clock round now swaps the driver of every net that takes a
moved group to ``BUFx24_ASAP7_75t_L`` (seven drivers in X4) before any
buffer is taken out. A swap made after the removals stopped the router's
incremental update in a trial, so the order matters. The round also moves
a group holding port registers on until they sit within 25 ps of its
target; in X4 no group needed it.

.. list-table::
   :header-rows: 1

   * - after the first ECO round, SS
     - T12
     - X4
   * - port registers (714 for ``clk``)
     - 488.3 to 567.7 ps at the end of T12, mean 518.5, farthest 49.3 ps
     - 486.5 to 554.2 ps, mean 513.9, farthest 40.3 ps
   * - ``clkbuf_leaf_6_clk_north_west_net_regs``
     - 542.5 ps
     - 538.1 ps
   * - latest top register
     - 566.8 ps
     - 554.2 ps

The figures are the flow's own measure (``flow/top/port_registers.tcl``),
which read 49.3 ps on T12's final database where sign-off read 50.3 ps.
X4 was not taken past the first round. The latest port register in X4 is
``u_wgt_bank.g_buffer[0].u_index.wdata[0]_reg`` on
``clkbuf_leaf_10_clk_north_west_net_regs`` (11 loads, one pad left), which
the round planned to move and which landed 52 ps after the target: a moved
pin keeps most of its wire, so the plan's landing is optimistic.

Flat checks on joined parasitics
--------------------------------

OpenSTA keeps one file's parasitics for a net that crosses a tile pin, so
the flat checks dropped the tiles' clock input wire and load (20 fF a
tile) and read the tile registers' clock about 20 ps early. The checks now
read one SPEF per corner in which the top's and the tiles' nets are joined
at the tile pins (``scripts/join_spef.py``). On T12's sign-off files:

.. list-table::
   :header-rows: 1

   * - figure
     - separate files
     - joined
   * - skew over both levels, SS
     - 109.7 ps
     - 91.6 ps
   * - skew over both levels, FF
     - 89.4 ps
     - 82.4 ps
   * - earliest register, SS
     - 458.0 ps in ``u_tile_r1_c0``
     - 476.1 ps in ``u_wgt_feeder``
   * - worst top-to-tile hold, FF
     - +17.9 ps
     - +1.0 ps (``col_wgt[420]`` into ``u_tile_r0_c2``)
   * - model against flat, ``res_out[107]`` hold, SS
     - -31.0 ps
     - +6.1 ps

T13: the top of the release 1.2 build, stopped at the ECO
---------------------------------------------------------

T13 is the top of the release 1.2 build (commit 354c48d, 8 threads, on
R10). The build was stopped in the ECO's repair round when its session
ended, so T13 has no sign-off run. R10's gate copies took 38 ps off the
tile's insertion, which moved the tiles' register window earlier, and the
top's clock could not follow:

.. list-table::
   :header-rows: 1

   * - SS, flow's own figures
     - T12
     - T13
   * - clock tree stage target (tile pins plus the tile's own latency)
     - 520.6 ps
     - 491.2 ps
   * - top registers at the clock tree stage, placement estimate
     - 369.7 to 581.2 ps
     - 366.6 to 586.7 ps
   * - tiles' register window at the first ECO round
     - 458.3 to 546.0 ps
     - 433.5 to 510.7 ps
   * - groups moved up, pads out and in, in the clock round
     - 48, 77, 43
     - 114, 64, 74
   * - top registers after the clock round
     - 475.6 to 566.8 ps
     - 452.7 to 616.1 ps
   * - port registers after the clock round
     - (not measured)
     - 480.1 to 569.6 ps, farthest 47.1 ps from the mean of 527.2

The latest registers after the clock round are the drain's word-gate
groups (``u_drain.g_slot[0].g_row[1].g_column[5].u_word_gate``, 613.4 to
616.1 ps), each moved up the tree and padded back. With the target 30 ps
earlier, the round moved more than twice as many groups up, onto nets
that then drove more loads, and the late end grew by 49 ps past the
insertion limit of 595 ps; the BUFx24 drivers on twelve of those nets did
not prevent it. T13 would fail the insertion, the skew over both levels
and the port register skew.

The next attempt follows from this: the top's late groups cannot be moved
30 ps earlier, so the tiles' clock pins must come later instead, by
padding the tile rows' corner buffers at the clock tree stage until the
tiles' window is centred on the top's registers. R10's lower insertion
leaves room for that within 595 ps.

Trial X5: the tile rows padded towards the top's latest registers
-----------------------------------------------------------------

X5 started from T13's placed database on R10's views and set the clock tree
stage's target to 60 ps before the top's latest register (526.7 ps, T12's
distance) where the tiles' own middle gave 491.2 ps, so that the tile rows
were padded towards the top's registers. One trunk pad moved the tile pins
by 17.1 ps, and the rounding of the row step left them there. The port
registers at the clock tree stage then lay within 34.8 ps of their mean
(T13: 57.0 ps). The first ECO round, however, still aims at the middle of
the tiles' window on the routed wires (452.2 to 530.1 ps, target 491.2),
so it moved 135 groups up and left the top registers at 475.8 to 626.7 ps,
later still than T13. The change was not kept. The ECO's clock round and
the clock tree stage must aim at the same point, and the round must not
move more groups up than its nets can carry; neither was tried.

Repeated builds
---------------

A second clean build of commit d6d2dd7 with ``make signoff`` at 8 threads
repeated T12 to the last digit, the first ECO round's window (458.3 to
546.0 ps) and its 19 threshold-voltage swaps included, so a clean build
repeats. T11 was not a clean build. It was resumed in the working folder
from R8's views and the working folder's placed database, which is
byte-identical to T12's. Its clock tree stage was built again (its reports
of that stage read the same as T12's), but its clock tree and global-route
databases differ from T12's byte for byte, although every report of those
stages reads the same. The 0.2 ps difference in the first ECO round's
window therefore comes from the stage databases T11 was resumed from, and
the step that made them differ was not traced. From release 1.2 on, a
figure is quoted either from a clean build of one commit or with the stage
database its run started from.

Not run
-------

The clock tree trial X3 taken through routing.
