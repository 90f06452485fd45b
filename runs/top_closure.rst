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

Not run
-------

T5's routing, ECO and sign-off, the tile's rebuild and sign-off with the new
checks, the LVS trial with the tile's report, the drop map after the gap
fix, and ``make signoff`` end to end from a clean checkout.
