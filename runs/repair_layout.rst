N1 and N2: first layout trials of the repaired RTL
==================================================

The rate repairs add a spare step register and an output register to every
PE and three slots to the drain. Two trials took the repaired RTL (commit
9eac874) into the flow on main to see what the next layout faces. Neither
reached detailed routing, and no sign-off check ran on either.

The tile figures of commit 40371a8 come from the release 1.3 build, a clean
``make signoff SIGNOFF_FLAGS=--record`` of that commit at 12 threads. It ran
the tile's flow to its views and GDS in 4 h 17 min on a loaded machine and
was then stopped, before the top, because the repaired RTL needs a new
layout of both levels. Its tile was not compared with trial G2's.

N1, the tile
------------

``make tile-views`` at 4 threads ran synthesis, floorplan, placement and the
clock tree stage, and was stopped in detailed routing. The same stages of
commit 40371a8's tile, run at 12 threads (a build that was stopped after its
tile), stand beside it. Slack is the flow's own figure at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 40371a8
     - repaired RTL (N1)
   * - cells from synthesis
     - 28,189
     - 31,624
   * - die and core (floorplan sized at 58%)
     - 95.04 um, 8,626.7 um2
     - 99.36 um, 9,447.8 um2
   * - registers
     - 7,455
     - 8,211
   * - design area after placement
     - 5,070 um2
     - 5,621 um2
   * - design area after the clock tree stage
     - 5,571 um2 (65% of its core)
     - 6,214 um2 (66% of its core)
   * - clock latency after the clock tree stage
     - 187.8 to 243.2 ps
     - 187.3 to 241.8 ps
   * - setup after the clock tree stage's repair
     - 0.0 ps
     - -2.6 ps, TNS -4.3 ps
   * - setup after global routing, before and after repair
     - -24.7 and -2.6 ps
     - -33.9 and -15.4 ps, TNS -269.5 ps
   * - hold after global routing's repair
     - +0.7 ps
     - -0.5 ps

The tile's floorplan stage then sized the core from the cell area at 58%,
so with about a tenth more cells N1 was built on a 99.36 um die (9,872 um2,
over the tile's die-area goal of 9,040 um2). In the frozen 92.88 um core its
6,214 um2 would be 72.0%. After
global routing the repair leaves 15.4 ps of setup to the ECO stage,
against 2.6 ps before, and half a picosecond of hold.

N2, the top
-----------

The top's flow ran at 8 threads on the tile views of commit 40371a8's tile,
which has the same pins and outline, so that the top could be judged before
the new tile exists. It was stopped in the clock tree stage's hold repair.

::

  place_summary.txt: wns_ps -4.5  tns_ps -4.6  cells 38410
  clock balance: registers 336.9 to 756.9, target 575.9, tile pins 302.7
  5_cts.clock.txt: 303.3 u_drain.g_slot[2].g_row[3].g_column[1].stored[12]_reg/CLK
                   755.3 u_drain.g_row[0].u_convert.shifted_word[28]_reg/CLK
  port registers 558.8 to 693.8 ps, mean 574.7, farthest 119.1 ps from it
  setup repair: WNS -153.6 -> -93.7 ps (u_drain.count[2][5]_reg/D), 139 endpoints left
  hold: 1,920 endpoints, worst -170.4 ps (u_drain.g_row[0].u_convert.shifted_sign_reg/D)

.. figure:: img/top_place_n2.png

   N2 after placement: the drain (yellow) now fills the north-east corner
   between the weight macros as well as the east strip.

The drain fits the die. Its clock does not: the five slots' word gates and
the converters behind the valid gates span 303 to 755 ps after the clock
tree stage, against a target of 575.9 ps and the 595 ps insertion limit,
and the worst setup and hold paths all lie in the drain. In release 1.2
(T19) the drain's word-gate groups were the top's latest registers at
574.5 ps. The clock tree of the drain is therefore the first thing the next
layout must solve, before routing. The tree stage's hand-built feeds (west,
east, north-west and north-east taps, ``flow/top/cts.tcl``) were laid out
for a drain in the east strip alone, and the part of the drain that now
lies in the north-east corner hangs on the north feed, which climbs the
east strip first. A rerun of the stage to its database (5,514 hold buffers,
latency 298.5 to 727.5 ps after its repairs) traced the latest register, a
converter of drain row 0 placed in that corner:

::

  clk_root/Y            918.4   clk_rise_1, _2        1004.0
  clk_north_1, _2      1085.7   clk_north_east/Y      1154.9
  three tree levels    1275.2
  u_drain.g_row[0].u_file_gate.u_icg/GCLK (ICGx1)  slew 170.0  1363.9
  two tree levels      1488.9
  u_drain.g_row[0].u_convert.shifted_word[28]_reg/CLK  1529.1 (640 ps after the edge)

The path climbs the east strip, runs west to the middle of the array and
comes back east on the north-east tap, which it reaches 266 ps after the
edge. The clock gate's output comes 475 ps after it, and the ICGx1 then
drives a tree of two levels with 170 ps of slew at its output. Both the
feed and the gate's drive are for the next layout to change.

Not run: detailed routing of either level, any ECO, the top on the repaired
tile's own views, and every sign-off check.

N3, the top's clock tree stage
------------------------------

Five runs of the clock tree stage (``flow/top/cts.tcl``) on N2's placed
database and the same tile views, at 4 threads, each a change of the stage
script only. N3a and N3b stop after balancing and print every gate's and
register's clock arrival on placement estimates at SS; N3c to N3e run the
whole stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gate copies
     - registers before balancing
     - after balancing
     - setup after the stage
     - hold after the stage
   * - N2
     - none (commit 9eac874)
     - 0
     - 336.9 to 756.9 ps
     - 558.7 to 755.3 ps
     - -93.7 ps
     - stopped in hold repair
   * - N3a
     - gates to ICGx4DC, copies of at most 40 registers; north-east tap fed from the top of the east climb
     - 35
     - 354.0 to 641.3 ps
     - not run
     - not run
     - not run
   * - N3b
     - copies per 40 um bin as well
     - 484
     - 345.9 to 600.6 ps
     - 559.5 to 600.6 ps
     - not run
     - not run
   * - N3c
     - N3b's script, whole stage
     - 484
     - 345.9 to 600.6 ps
     - 559.5 to 600.6 ps
     - -119.0 ps, TNS -2,550.8
     - -18.8 ps (5,985 buffers)
   * - N3d
     - copies of at most 40 registers within 50 um, halved at the median of the longer side
     - 296
     - 348.7 to 600.4 ps
     - 558.9 to 600.4 ps
     - -116.7 ps, TNS -2,093.7
     - -18.8 ps (5,933 buffers)
   * - N3e
     - N3d with ICGx5 in place of ICGx4DC (commit a25d51a)
     - 296
     - 348.7 to 600.4 ps
     - 558.9 to 600.4 ps
     - -88.7 ps, TNS -1,340.9
     - -18.8 ps (5,753 buffers)

What the runs showed:

- The row-0 file gate of the drain clocked converter registers in the east
  strip (about x 500, y 150 um) and file registers between the north weight
  rams (about x 410, y 240 um) from one point between them, through the
  RTL's ICGx1: N2's gate output read 217 ps of slew, and its registers 694
  to 757 ps. A copy count alone (N3a) kept that gate whole, since it has 39
  registers, and its converter registers stayed the latest at 641 ps.
- With the spread bound the drain is no longer the late end: the latest
  registers are the west feeder's ungated registers at 600 ps, as far from
  the edge as in release 1.2.
- The north-east tap reads 200 ps after the edge when fed from the top of
  the climb (N3b), against 266 ps at the end of the westward run (N2).
- After N3c and N3d the worst setup paths were enables: the drain's data
  gate (res_ready through two gates, -96.8 ps) and the pruner's beat gate
  (act_valid, -71.4 ps), with 137 ps of ICGx4DC setup at enable slews of
  93 to 174 ps. ICGx5 has 66 ps of setup at 20 ps slews against 111 for
  ICGx4DC, and drives about as well (62.6 against 58.1 ps into 23 fF at SS).
- Next came the drain's fill counts: res_ready, through the load and the
  slot's clear, selected a count that then went through the adder, 14
  levels and -104.9 ps in N3d. The RTL now selects between two sums
  (``count + arrived`` and ``arrived``) that do not wait for the clear;
  bench 16 of 16 with the same figures (signoff --only design,bench).
- Hold after the stage is -18.8 ps at FF in all three whole runs, on the
  weight feeder's shift stages; hold repair at placement estimates added
  5,753 to 5,985 buffers.

Not run: any later stage, and N3e's script on the new RTL (run N4).

N4 and N5, the top from synthesis on the new RTL
------------------------------------------------

Both ran the top's flow from synthesis at 4 threads on the tile views of
commit 40371a8's tile, as N2 did: N4 at commit a25d51a (the fill count
repair and N3e's tree stage), N5 at commit 5e304a7 (the drain's output
register on a data enable as well).

.. list-table::
   :header-rows: 1

   * - figure
     - N4
     - N5
   * - top's logic after synthesis
     - 26,959 cells (as N2)
     - 27,082 cells, 176 clock gates
   * - setup after placement (flow)
     - +15.7 ps
     - +4.6 ps
   * - gate copies at the tree stage
     - 137
     - 224
   * - registers before and after balancing
     - 323.9 to 596.2 ps; 555.3 to 596.2 ps
     - 336.2 to 624.4 ps; 560.0 to 601.4 ps
   * - port registers after the tree stage
     - not kept
     - 560.1 to 590.6 ps, mean 574.1, farthest 16.5 ps from it
   * - setup after the tree stage's repair
     - -64.5 ps, TNS -553.5
     - -38.9 ps, TNS -2,234.3
   * - hold after the tree stage's repair
     - -1.6 ps (5,654 buffers)
     - -6.7 ps (5,638 buffers)
   * - design area after the tree stage
     - 100,010 um2 (63%)
     - 100,360 um2 (63%)

In N4 the fill counts met timing, and the worst paths were the enables of
the drain's data gate (res_ready, -55.8 ps, with 80.5 ps of ICGx5 setup
at 165 ps of enable slew and the gate's clock 408 ps after the edge,
about 150 ps ahead of its registers) and of the pruner's beat gate
(act_valid, -24.0 ps). The drain's output register now takes its beats
through a data enable (commit 5e304a7). In N5 the 128 output registers
are the worst endpoints (-47.8 ps at SS on the placement estimate): the
path from res_ready through the load to the 128 enables has a 104 ps wire
from the port's buffer. The pruner's beat gate reads -43.2 ps in N5, and
its input register takes act_valid's beats through a data enable from
commit db85d07 on. No trial has run on that commit.

.. figure:: img/top_cts_n5.png

   N5 after the clock tree stage: the drain (yellow) in the north-east
   corner and the east strip, as in N2 (drawn by flow/common/svg_image.py
   from the stage's 5_cts.svg).

N5's route stage ran its first global route with no overflow on any layer
(8.7% of the resources used, 710,044 um of wire) and read -46.5 ps of setup
and -45.1 ps of hold before the stage's hold repair; it was stopped in its
detailed route, to give the cores to the release build.

N6, the top at commit e781c7d
-----------------------------

N6 ran as N5 did (4 threads, the tile views of commit 40371a8) on commit
e781c7d, with the pruner's input register on a data enable, to the end of
the clock tree stage: 27,747 cells synthesized with 175 clock gates,
setup +18.0 ps after placement, 62 gate copies, registers 559.3 to
616.5 ps after balancing, and after the stage's repair setup -39.4 ps
(TNS -4,363.8) and hold +1.7 ps with 4,714 hold buffers. The worst path
now starts at the port wgt_valid (445 ps external delay) and ends in the
sequencer (``u_sequencer.wgt_left[6]_reg``); it was not traced further.

R16, the tile of the repaired RTL
---------------------------------

The tile's flow ran to its views and GDS in a clean checkout of commit
2dc878c (``make tile-views`` and the tile's clock files and GDS, 10
threads), from 02:09 to 07:34; the tile's inputs have not changed on main
since. ``make report-tile`` (8 threads) read the final database:

::

  6_route.slack.txt   after global routing and repair: wns -15.4, tns -269.5, hold -0.5 ps
  6_3_eco.slack.txt   extracted, before the ECO's repair: setup -2.0, hold +2.1 ps
  6_3_eco.log         detailed routing after the ECO: 0 violations
  6_final.SS.txt      wns max 0.0, tns max 0.0, worst slack min 20.4 ps
                      clock latency 185.2 to 262.0 ps (report_clock_skew 76.8 ps)
  6_final.FF.txt      wns max 0.0, tns max 0.0, worst slack min 1.1 ps
  6_final.area.txt    6,355 um2, 67% utilization
  2_floorplan.area.txt core 97.20 x 97.20 um, die 99.36 x 99.36 um

.. figure:: img/tile_final_r16.png

   R16's final layout (the flow's ``6_final.png``).

The flow's figures meet setup and hold at both corners, but on a 99.36 um
die: the floorplan stage of 2dc878c sized the core at 58% of the cells, so
R16's 6,355 um2 are 67% of a 9,447.8 um2 core, and 73.7% of the frozen
92.88 um core. R16's die of 9,872 um2 is over the tile's die-area goal
(9,040 um2), and a top on its views would be over the top's (162,000 um2),
so R16 is not signed off and does not feed the top. The floorplan stage now
builds the frozen 95.04 um outline (R17). Not run on R16: the tile's
sign-off, the own checks, and the top on its views.

N7, the clock network held during the tree stage's repair
---------------------------------------------------------

N6's worst path after the clock tree stage ends at
``u_sequencer.wgt_left[6]_reg``, whose clock path passes ``wire9320``, a
BUFx16f on the north run's west end; the capture clock there read 498.6 ps
at SS in an STA session on N6's database (placement estimates), against
the stage's balanced window of 559.3 to 616.5 ps. The idea tested in N7
was that the stage's ``repair_design`` had put that buffer in after the
balance. N7 reran the clock tree stage on N6's placement (3 threads) with a
``repair_design`` before the balance and every clock net marked do not touch
during the repair after it. Its figures are N6's to the last digit
(registers 559.3 to 616.5 ps after balancing, setup -39.4 ps, TNS -4,363.8,
hold +1.7 ps, 4,714 hold buffers). N6's log shows why: the seven wire
buffers come from the register trees' own clock net repair (``Found 6 long
wires``, ``Inserted 8 buffers in 6 nets``), before the balance. The gap
between the balance and the path report comes from the derates: the balance
reads each register's latest arrival (``arrival_max_rise``, 5% late
derate), and a capture clock is timed early (5% early derate); the two
differ by 10% of the latency, about 52 ps at 525 ps, of which pessimism
removal gives back the common path's share. The rest of the gap was not
traced. The change
was dropped and is not on main.

The path itself, traced on N6's database: ``wgt_valid`` enters at the north
edge at x = 259.7 um, over the index pair, and the sequencer sits at
x = 18 to 65 um. The port's own delay, a BUFx16f repeater and the wire
take 130 ps before the first gate (``wgt_valid`` 59.2 ps with 69.2 ps of
slew into 20.8 fF, ``wire5486`` 42.5 ps, 28.1 ps of wire), then ten
gates take 157 ps to the register.

N8, the weight handshake beside the sequencer
---------------------------------------------

N8 moved ``wgt_valid`` and ``wgt_ready`` from the head of the weight bus
(x = 259.7 um) to the north edge just east of the sequencer's reset and
scan pins, and ran the top from its floorplan to the clock tree stage on
the tile views of commit 40371a8 (3 threads, commit e8d4b4b's flow with
the pin change). Flow figures at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - N6
     - N8
   * - setup after placement
     - +18.0 ps
     - +10.1 ps
   * - registers after balancing
     - 559.3 to 616.5 ps
     - 559.8 to 619.3 ps
   * - setup after the stage's repair
     - -39.4 ps, TNS -4,363.8 ps
     - -27.1 ps, TNS -1,896.6 ps
   * - hold after the stage's repair
     - +1.7 ps, 4,714 buffers
     - -5.4 ps, 5,097 buffers

The sequencer's paths from ``wgt_valid`` leave the worst 40. All of those
now end in ``res_data`` (-22.4 ps at ``res_data[67]_reg``) or the drain's
fill counts (-13.7 ps at ``u_drain.count[0][2]_reg``), all from
``res_ready``: the result pins are centred on the array at y = 98 um on
the east edge, while the drain's counts and slot file sit at y = 246 to
254 um between the north-east weight rams and the output registers at
y = 210 to 227 um. On ``res_data[67]`` the port, a repeater and a
BUFx12f over the long wire take 90 ps before the first gate. The worst
hold, -5.4 ps, is a scan input in the weight feeder.

N9, the result port at the array's north edge
---------------------------------------------

N9 kept N8's weight handshake and centred the result pins on the east edge
at the array's north edge (y = 197 to 222 um) instead of its middle, beside
the drain's output registers and below its counts. Same tile views, 3
threads, floorplan to the clock tree stage:

::

  place_summary.txt: wns_ps 20.9
  clock balance: registers 354.6 to 621.3, target 575.9, tile pins 302.8
  clock balance round 3: 0 leaves padded, registers 558.1 to 621.3, tile pins 353.3
  5_cts.ports.txt: port registers 560.3 to 598.7 ps, mean 574.0, farthest 24.8 ps from it
  5_cts.slack.txt: worst slack max -9.1, worst slack min -0.4, tns max -9.8
  hold buffers 5288

Setup after the stage went from -27.1 ps (TNS -1,896.6) in N8 to -9.1 ps
(TNS -9.8), and hold from -5.4 to -0.4 ps. In an STA session on N9's
database the one endpoint left is ``u_sequencer.wgt_word[5]_reg``
(-4.6 ps); the next, the pruner's beat registers, have +3.7 ps. The port
registers lie within 24.8 ps of their mean, inside the plan's 35 ps.

.. figure:: img/top_cts_n9.png

   N9 after the clock tree stage (drawn by flow/common/svg_image.py from
   the stage's ``5_cts.svg``): the drain (yellow) gathers in the north-east
   corner beside the result pins.

N10, the route stage on N9's clock tree
---------------------------------------

N9's route stage (3 threads) stopped in its legalization after the hold
repair, with two cells unplaced (``DPL-0036``). Both were slew buffers
that the stage's design repair had put on the weight bank's shared write
data (``u_wgt_bank.g_buffer[0].u_values_high.wdata[172]`` and ``[180]``,
whose registers load the SRAMs of both weight buffers, 120 um apart) at
(338.8, 313.2) and (339.1, 313.2) um: over a weight SRAM at the core's
north edge, where the nearest free rows beside the SRAM group are 36 and
40 um away, beyond the legalizer's default reach of 500 sites by 100 rows
(27 um). The stage and the ECO's routing rounds now legalize with a reach
of 60 by 30 um (commit e633207), which moves only the cells that the
default reach cannot place. N10 ran the stage again on N9's clock tree
database:

::

  first global route       no overflow, 666,193 um
  before the hold repair   setup -59.9 ps, hold -63.2 ps, TNS -2,668.8 ps (estimate on the global route)
  repair                   5 slew buffers, 805 hold buffers (hold +3.6 ps on the repair's own figures)
  legalization             all 41,106 cells placed, max displacement 31.2 um
  second global route      no overflow, 681,957 um
  after the hold repair    setup -59.2 ps, hold -4.3 ps, TNS -6,832.9 ps
  detailed routing         12,649 violations after the first iteration, 0 after the fifth (1 h 55 min)
  hold buffers             7,139 in the database

The worst hold endpoints before the repair are the weight SRAMs' write
data: the write data registers sit on the north-east clock tap at 356 ps
(FF) and the SRAM's clock arrives at 510 ps through its own buffer
(``clk_ram_0``) on the north-west tap. The worst setup path runs from
``compute_rst_n_reg`` through the placement's reset buffers into the
drain's position registers (-59.9 ps, 816 ps of data path). The stage
leaves setup to the ECO, whose repair runs on extracted wires; releases
1.2's T10 and T11 read -101.5 and -91.0 ps at the same point.

R17, the tile in its frozen outline
-----------------------------------

The tile's flow ran in a clean checkout of commit efd2ca1 (``make
tile-views``, the tile's clock files and GDS, 12 threads): synthesis to
detailed routing from 08:51 to 11:37 on 28 December; the run stopped in
the ECO's detailed routing, and the same command in the same checkout ran
the ECO again and the rest from 15:06 to 18:47, reusing the stages whose
inputs had not changed. The floorplan stage built the frozen outline.
``make report-tile`` (1 thread) read the final database:

::

  2_floorplan.area.txt core 92.88 x 92.88 um, die 95.04 x 95.04 um, 5493.7 um2 of cells with scan registers (63.7%)
  4_place.area.txt     5,616 um2, 65% utilization
  5_cts.slack.txt      after the stage's repair: wns -0.7, tns -0.7, hold +2.3 ps
  6_route.slack.txt    after global routing and repair: wns -11.2, tns -45.0, hold +5.3 ps
  6_route.log          detailed routing: 0 violations
  6_3_eco.slack.txt    extracted, before the ECO's repair: setup -7.6, hold -1.4 ps
  6_3_eco.log          detailed routing after the ECO: 17,133 violations after the first iteration, 0 after the tenth
  6_final.SS.txt       wns max 0.0, tns max 0.0, worst slack min 16.1 ps
                       clock latency 182.3 to 265.2 ps (report_clock_skew 82.8 ps)
  6_final.FF.txt       wns max 0.0, tns max 0.0, worst slack min 9.9 ps
  6_final.area.txt     6,325 um2, 73% utilization

.. figure:: img/tile_final_r17.png

   R17's final layout (the flow's ``6_final.png``).

The cells fill 73% of the core after the ECO (65% after placement, 63.7%
at the floorplan), against the requirements' 58%: the miss listed as
``tile_utilization`` in ``signoff/pending``. The floorplan check holds it
as a listed miss, and fails without the row. On R17's placement
(``scripts/check_floorplan.tcl``):

::

  CHECK_PENDING=signoff/pending
  MISS utilization                  62.1% of the core, target 58 +- 2; listed as tile_utilization in signoff/pending
  PASS outline                      die 95.040 x 95.040 um, frozen 95.040 x 95.040 um
  check_floorplan: all passed
  CHECK_PENDING=/dev/null
  FAIL utilization                  62.1% of the core, target 58 +- 2
  check_floorplan: 1 failed

and on R16's placement, the 99.36 um die, it fails the outline:

::

  FAIL outline                      die 99.360 x 99.360 um, frozen 95.040 x 95.040 um
  check_floorplan: 1 failed

``make check-utilization`` (``scripts/utilization.tcl``) reads 64.1% at the
floorplan stage with the taps, MISS with the row and FAIL without it.

The sign-off record run, ``signoff run signoff/stc_tile.toml --record``
(3 threads, from the same checkout after it was brought to commit bf300d7,
whose tile flow inputs are those of efd2ca1, 18:55 to 19:43), reads:

::

  PASS  goals        1 of 1 items passed
  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: bench_cycles=4151 bench_sustained_permille=966 synth_cells=31624 die_area_um2=9032.6 core_area_um2=8626.7 cell_area_um2=6289.7 wire_length_um=2.3044e+05 power_mw=22.915 period_ns=0.889 setup_slack_ns=0.000944 hold_slack_ns=0.007927 timed_endpoints=33986 exceptions=3 excepted_endpoints=4
  SIGNOFF PASS stc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The die area of 9,032.6 um2 meets the tile's die-area goal of 9,040 um2.
That checkout had no copy of the specification's lock beside it, so the
record run marked lock not applicable; ``--only lock`` with the lock in
place then passed (2 of 2). The run wrote the tile's rows of
``runs/signoff.csv``; the top's rows there are still those of T19.

The clock latency inside the tile spans 82.8 ps at SS by the flow's
report, from the PEs' registers at 182.3 ps to the step FIFO's gated
entries at 265.2 ps, against the plan's 45 ps for the tile's spread
behind its pin. It has not been read by ``make check-clocks``, which
needs the top.

T20, the top on R17's views
---------------------------

The top's flow started in R17's checkout once R17's views were written,
after that checkout had been brought to commit bf300d7 (``make
build/top/6_final.gds``, 12 threads, 18:48). Synthesis had run there
before at efd2ca1, whose top inputs to synthesis are the same. It was
stopped at 19:51 in the route stage's first detailed-routing iteration
(5,655 violations at 70%), because its clock tree has a defect that the
flow should not carry into a sign-off build, and the cores were needed
for the trial of the repair (T20a).

::

  place_summary.txt        wns_ps 20.3, 38,912 cells
  clock buffers moved      9, among them clkbuf_2_3_0_clk_north_west_net_regs, 116.7 um to the median of its 10 loads
  clock balance            registers 353.9 to 713.4, target 568.2; after three rounds 552.9 to 713.4
  5_cts.ports.txt          port registers 552.9 to 685.2 ps, mean 565.7, farthest 119.5 ps from it (u_wgt_bank.write_en_reg)
  5_cts.slack.txt          setup -6.8 ps (TNS -178.1), hold -97.0 ps; 5,589 hold buffers
  first global route       no overflow; setup -87.5, hold -153.3, TNS -4,071.8 ps
  second global route      no overflow; setup -83.1, hold -31.5, TNS -7,866.1 ps (after the hold repair)

The defect: the tree builder's ``clkbuf_2_3_0_clk_north_west_net_regs``
had ten loads in two groups about 80 um apart (x = 157 to 193 um and 270
to 280 um, y = 242 to 304 um). The tree stage's rule that moves a tree
buffer standing on a macro or more than 100 um from the median of its
loads took it to the median, which lies in the eastern group; the
western group's three leaves and one register, next to the buffer's own
driver (``clkbuf_1_1_0``, at 194.0, 255.2 um), were then reached over a
wire of about 100 um. Leaf ``clkbuf_leaf_20`` read 169 ps at FF from the
buffer's output to its own output, where its neighbour ``clkbuf_leaf_21``
on the other branch read 24 ps. Its registers, the weight feeder's column
1 first stage and ``u_wgt_bank.write_en_reg``, were the latest at 713.4
and 685.2 ps, the balance only ever adds delay, and the scan hop into
``u_wgt_feeder.g_column[1].stage[0][35]_reg`` from ``stage[0][45]`` on
the early leaf missed hold by 97.0 ps at FF, which the stage's hold repair
did not mend. The port registers' spread (119.5 ps from their mean) is
over the sign-off bound of 44.45 ps before the ECO's clock round. N9's
tree had the same buffer at the same place, but there ``clkbuf_leaf_21``
and not a register sat on its net, and the latest register read 621.3
ps; which change of the placement moved the loads was not traced.

T20a, the top's tree stage with split buffers
---------------------------------------------

The tree stage (``flow/top/cts.tcl``) now copies a buffer that the move
rule flags when its loads fall into two groups whose medians lie more than
50 um apart: each group gets a buffer of the same master on the same input
net, at its group's median or at the load nearest it where the median is
on a macro. The trial ran the top's tree stage alone (8 threads) on a copy
of T20's placed database, with R17's views:

::

  clock buffers split      4: clkbuf_0_clk_east_2_net_regs, clkbuf_1_0_1_clk_east_2_net_regs,
                           clkbuf_0_clk_north_east_net, clkbuf_2_3_0_clk_north_west_net_regs
                           (the last: 4 loads at 193.4, 262.5 um and 6 at 272.7, 286.1 um)
  clock buffers moved      7
  clock balance            registers 355.7 to 615.7, target 568.2; after the rounds 552.9 to 615.7
  5_cts.ports.txt          port registers 552.9 to 578.8 ps, mean 566.0, farthest 13.1 ps from it
                           (u_pruner.beat_data[35]_reg)
  5_cts.slack.txt          setup +0.8 ps (TNS 0.0), hold -1.1 ps; 4,237 hold buffers

Against T20's tree: the late end fell from 713.4 to 615.7 ps, the port
registers' farthest distance from their mean from 119.5 to 13.1 ps, setup
from -6.8 to +0.8 ps, and hold from -97.0 to -1.1 ps with 1,352 fewer hold
buffers. The trial's database was kept on the machine it ran on only and
was lost with it before its picture was made, so this record has no
picture; the route stage did not run on it.

R18, R17's tile flow on a new machine, to its route stage
---------------------------------------------------------

The machine that held R17's and T20's databases was replaced, so nothing
built before was left. The tile's flow ran again in a clean checkout of
commit cd07de9, whose tile inputs are those of efd2ca1 (R17), at R17's 12
threads (``make tile-views``, the tile's clock files and GDS), from 20:25 on
28 December on an otherwise idle machine. Synthesis to the clock tree
stage took 8 minutes, the route stage 3 h 32 min (20:33 to 00:05), of which
detailed routing took 3 h 19 min in nine iterations:

::

  detailed routing         17,028 violations after iteration 0, then 3,920, 3,130, 341, 38, 19, 14, 14, 0

Every report up to the route stage reads as R17's: 5,616 um2 (65%) after
placement, setup -0.7 ps and hold +2.3 ps after the clock tree stage,
setup -11.2 ps (TNS -45.0) and hold +5.3 ps after the route stage's
repair, 6,320 um2 (73%) routed. Whether the routed database is R17's byte
for byte was not checked, since R17's database was lost with its machine.
The build was stopped as the ECO started: the ECO removes every signal wire
and routes the tile again, which takes about as long as the route stage's
routing, and the top and both sign-off runs stood behind it.

Keeping the wires would not shorten the ECO's routing. On the platform's
``gcd`` example, routed by its own flow and then given 15 upsized cells,
``detailed_route`` with every wire kept rewrote 431 of its 441 nets and
went 49, 16, 7 and 0 violations through four iterations, against 63, 9, 8
and 0 when it first routed the block. The tile's flow therefore holds two
whole detailed routings of the tile, each about 3 h 20 min at 12 threads
on this machine, and a clean build of both levels with their sign-off runs
takes about ten hours.

T21, the top on trial views of R18's route stage
------------------------------------------------

Trial views of the tile were written from R18's route-stage database by
the flow's own ``flow/tile/views.tcl`` and ``flow/tile/clock_latency.tcl``,
on parasitics extracted with the ECO's rules: trial views, not the tile's
final ones. The top's flow of commit ce86e0f ran on them to its route stage
(``make build/top/6_route.odb``, 12 threads, from 00:07 on 29 December;
synthesis came from R18's checkout, 27,747 cells).

::

  place_summary.txt        wns_ps 20.3, 38,912 cells (as T20)
  clock buffers            7 moved, 4 split (the same four as in T20a)
  clock balance            registers 355.7 to 615.7, target 567.9
  5_cts.ports.txt          port registers 552.2 to 578.8 ps, mean 564.3, farthest 14.6 ps from it
                           (u_wgt_bank.g_buffer[0].u_index.wdata[103]_reg, 750 registers)
  5_cts.slack.txt          setup +7.5 ps, hold -1.1 ps; 4,173 hold buffers
  first global route       no overflow; setup -50.7, hold -32.8, TNS -2,487.3 ps
  hold repair              1,098 hold buffers, legalized with at most 22.6 um of displacement
  second global route      no overflow; setup -53.1, hold -31.2, TNS -4,500.9 ps
  detailed routing         11,358 violations after iteration 0, then 1,459 and 824, 0 at the end (31.6 minutes)
  route stage              hold buffers 5,666 in all; 00:47 to 01:18 in detailed routing

.. figure:: img/top_cts_t21.png

   T21 after the clock tree stage (the stage's ``5_cts.svg``).

Against T20 on R17's final views, the first global route's setup went from
-87.5 to -50.7 ps, hold from -153.3 to -32.8 ps and TNS from -4,071.8 to
-2,487.3 ps; the tree's split buffers carry through the route stage. The
worst hold paths after the second global route end at a weight SRAM's write
data (from ``u_wgt_bank.g_buffer[0].u_values_high.wdata[196]_reg`` into
``g_buffer[1].u_values_low.u_ram``, -32.8 ps at the first global route)
and at ``u_pruner.beat_half_reg`` from ``act_valid`` (-32.2 ps), as in
N10, where the ECO's rounds on extracted wires repair them. T21's figures
are those of trial views; the top's build of record runs on the tile's
final views after the tile's ECO.

The ECO's first round then started on T21's routed database (10 threads)
and was stopped in its detailed routing (11,435 violations after iteration
0), so it gives only its figures before routing:

::

  6_3_eco_1, extracted     setup -65.1 ps, hold -29.5 ps (hold TNS -378.2 ps)
  clock round 1            port registers 510.8 to 580.4 ps before the round, farthest 42.8 ps from their mean;
                           tile pins 288.1 to 293.1 ps, pin target 307.6; 458 pads out, 7 pins padded
  wires                    348 nets changed

R19, R17's tile flow on a third machine, through its views
----------------------------------------------------------

The machine was replaced again, with every database of R18 and T21. The
tile's flow ran in a clean checkout of commit 3b2eaa9 (tile inputs as in
efd2ca1) at 12 threads on 29 December: ``make build/tile/6_route.odb``
from 14:33, then ``make tile-views``, the tile's clock files, GDS, netlist
and ``make report-tile`` from 16:02. This machine routes the tile about
2.7 times as fast as R18's did.

::

  synthesis to clock tree  14:33 to 14:39
  route stage              14:39 to 15:58; detailed routing 1 h 12 min (cpu 11 h 20 min)
                           violations 12,679, 3,659, 2,970, 329, 38, 19, 14, 14, 0 after iterations 0 to 8
  6_route.slack.txt        wns -11.2, tns -45.0, hold +5.3 ps (as R17)
  6_3_eco.slack.txt        extracted, before the ECO's repair: setup -7.6, hold -1.4 ps (as R17)
  ECO                      16:02 to 17:33; detailed routing 1 h 25 min, 17,133 violations at the
                           start of iteration 1, 0 after iteration 9
  6_final.SS.txt           wns 0.0, tns 0.0, worst slack min 16.1 ps, latency 182.3 to 265.2 ps
  6_final.FF.txt           wns 0.0, tns 0.0, worst slack min 9.9 ps
  6_final.area.txt         6,325 um2, 73% utilization
  views, GDS, reports      done at 17:37

Every figure that R17's record gives reads the same, and the flow's
pictures of the route stage and of the final database are byte for byte
R17's (``img/tile_final_r17.png``). The run's routed stages, final files,
views and stamps are kept in ``layout/stc_tile`` (``make
save-tile-layout``), since this machine will not outlive the work either.
``make restore-tile-layout`` rebuilds the tile to its clock tree stage,
whose database came out byte for byte as R19's in a second checkout, and
puts the rest back; make then finds every later stage of the tile up to
date. With a clock-tree hash changed in the manifest, the restore stops.

The sign-off command ran on R19 in the same checkout (``signoff run
signoff/stc_tile.toml``, 3 threads, 26 minutes), not as a record run:

::

  SIGNOFF PASS stc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  record       16 of 16 items passed (R17's rows in signoff.csv)
  die_area_um2 9032.6016, setup_slack_func_SS_ns 0.000944, hold_slack_ns 0.007927
  cell_area_um2 6289.7, power_mw 22.915, ir_drop_pct 0.855, drc_violations 0

An ECO that keeps the wires
---------------------------

With detailed routing the longest stage, an ECO that removes only the
wires of the nets it changes was tried on R19's route-stage database, in a
copy of the flow at two threads: 3 port buffers, 12 doubled buffers and
the repair changed 366 nets, and 185 more on clock gate pins lost their
wires for the via keep-outs. The router's first iteration stood at
498,294 violations at 30% after 13 minutes, so it routes every guide again
beside the kept wires, as in the top's run T5 (980,852). The trial was
stopped, and the ECO keeps removing every signal wire. On the platform's
``gcd`` the same way of working kept 334 of 441 nets as they were, with
no gain in time (52 s against 58 s).

T22, the top on R19's final views
---------------------------------

The top's flow ran in R19's checkout (commit 3b2eaa9, whose top flow is
cd07de9's) on R19's final tile views, ``make build/top/6_final.gds`` at 12
threads from 17:37 to 19:23 on 29 December. It is the first top of the
repaired RTL on the tile's final views that reaches its GDS.

::

  place_summary.txt        wns_ps 20.3, 38,912 cells
  5_cts.slack.txt          setup +0.8 ps, hold -1.1 ps (as trial T20a on R17's views)
  5_cts.ports.txt          port registers 552.9 to 578.8 ps, mean 566.0, farthest 13.1 ps from it
  first global route       no overflow; setup -48.8, hold -32.7, TNS -2,377.4 ps
  hold repair              1,103 hold buffers
  second global route      no overflow; setup -51.8, hold -31.1, TNS -5,363.3 ps
  detailed routing         7,639 violations after iteration 0, 0 after iteration 4 (16 min)
  6_3_eco_1, extracted     setup -57.6, hold -28.9 ps (hold TNS -357.8) before the clock round
  clock round 1            port registers 510.5 to 571.2 ps before, 508.3 to 549.1 after;
                           tile pins 287.9 to 292.9 ps, 466 pads out, 7 pins padded; routed in 15 min
  6_3_eco, extracted       setup -22.1, hold -13.5 ps before the repair round, +21.5 and +15.0 after it
  repair round             9,351 nets changed, routed in 14 min; slew round 956 nets, routed in 15 min
  6_3_eco.area.txt         100,249 um2, 63%; 9,136 hold buffers
  6_final.slack.txt        setup +11.9 ps at SS, hold +0.2 ps at FF (flow's final report)
  6_final.clock.txt        skew over both levels 80.6 ps at SS and 75.4 ps at FF,
                           insertion at most 578.3 ps, neighbouring tile pins within 5.0 ps

.. figure:: img/top_final_t22.png

   T22's final layout (the flow's ``6_final.png``): the eight tiles, the
   ten SRAMs, and the drain in the north-east corner.

By the flow's own figures the skew over both levels, 116.2 ps at SS in
release 1.2's T19, now reads 80.6 ps against the 100 ps bound. These are
the flow's figures on its own parasitics; sign-off and the project's own
checks judge the layout.

The sign-off command ran on T22 in the same checkout (``signoff run
signoff/stc_top.toml``, 12 threads, not a record run, from 19:23). It
fails slack at one endpoint:

::

  fail hold/func/FF: -0.000499 ns (at least 0), wgt_valid to u_sequencer.wgt_part[0]_reg/D; 1 of 24310 endpoints miss
  fail hold/shift/FF: -0.000499 ns, the same path
  passed by 20:02     lock, size, structure, equiv, design, bench, coverage, rtl, gatesim, crossings,
                      mutants, placement, lvs, grid, electrical, parasitics, corners, power

The input's reference is the port register ``u_drain...stored[28]_reg``
at 300.5 ps, and the capturing register's leaf buffer drives 30 registers
at a 27 ps slew, so its clock arrives at 381.4 ps; four hold buffers on the
path leave it 0.5 ps short, where the flow's final report read +0.2 ps.
Read later in the same run:

::

  FAIL ir      drop/VDD 3.1594 % (at most 2), 22.1 mV at u_tile_r0_c3 (441.888, 162)
               drop/VSS 4.6289 % (at most 2), 32.4 mV at u_act_bank.g_buffer[0].u_index.u_ram (10.52, 22.944)
               static, VDD and VSS each fed at the 180 points of power.sources (the plan's bumps)
  FAIL clocks  port_skew/func/FF/clk 0.046952 ns (at most 0.04445), u_pruner.beat_data[16]_reg/CLK at 0.37,
               mean 0.323; 25 of 748 port registers over
  PASS drc     3 of 3, on 333 of the die's 1,664 windows
  PASS constrained, exceptions

This is the first measure of the top's drop with the plan's bump feed; the
cause of the excess was not looked into. Routing had not finished when the
run was left at the end of the working window. T22's routed stages are kept in ``layout/stc_top`` as the base
for a closing hold ECO on the routed database.


T23, T22 closed on its routed database
--------------------------------------

T23 is T22 with a closing stage after the ECO rounds
(``flow/top/close.tcl``), built from T22's saved routed stages at 12
threads on 30 December. The stage touches no signal wire: it draws the
grid of record over the routed one and swaps the threshold voltage of
clock buffers, and the finish stage then runs as before.

The drop. An estimate in OpenROAD's analyzer located T22's excess. It
reads T22's routed database with the kit's resistances (0.4 ohm a square
on M7 to M9, 6.3 to 11.8 ohm a cut on V5 to V8), 22.9 mW per tile, 6 mW
per SRAM and 50 mW spread over the top's cells by area, and feeds each
rail at the bump points (``runs/ir_grid/estimate.tcl``). On T22's own grid
it read 3.29% on VDD and 3.12% on VSS, where sign-off read 3.16% and
4.63%; its worst points were sign-off's (the middle of ``u_tile_r0_c3``'s
east pin strap and the corner of the activation index SRAM at (10.5,
22.9) um), but it reads the SRAM corner about a third lower than
sign-off. Two causes show in it. The feed is one 1.6 um M9 strap under each
bump, 0.25 ohm per um, and the M8 crossings near it. The analyzer also
hands each tile's current to the middle of each of its 0.12 um M5 pin
straps, and the core M6 straps cross them 2.3 and 3.1 um away, so that
the tiles read about 10 mV more than the cells in the channel beside
them. Four grids were tried in the estimate, each drawn on T22's database:

::

  grid                                             VDD      VSS     worst point
  T22 (M8 1.6 um/12.5 um, M9 1.6 um/25 um per net)  3.29%    3.12%   tile pin middle, SRAM corner
  G1  M8 2.0/6.25, M9 2.0/12.5, pads on 1-2 straps  2.25%    2.01%   tile pin middle
  G2  M8 2.0/6.0, M9 2.0/8.0, pads on 2-3 straps    2.04%    1.99%   tile pin middle
  G3  G2 and M6 at 4.32 um, through the pin middles 1.78%    1.39%   north-edge row (12.5 mV)
  G5  G2 and one M6 feed strap per net and tile row 1.61%    1.47%   north-edge row
      through the pin middles

G3 and G5 change M6, which carries signals over the tiles, so they need
the block routed again. T23 takes G2, whose M8 and M9 carry no signal.
The closing stage draws it with pdngen, puts back the routed M7 straps
(pdngen ends them at the new M8's last via) and keeps the M7 to M8 vias on
them, and stops unless every supply shape below M8 is the routed grid's:

::

  close: 113684 supply shapes below M8 kept, 94 M7 to M8 vias off the routed M7 straps left out

The feed points (``signoff/stc_top.power.toml``, written by the stage and
compared by make) are three points 6 um apart on every M9 strap of the
rail within 8 um of each bump's centre, 360 points per rail. On T23's
final database the estimate reads 2.04% on VDD and 1.99% on VSS.

The port registers and hold. On T22's extracted wires at FF (flow's
measure, late arrivals) the port registers spread from 323.4 to 396.2 ps,
mean 359.0, farthest 37.2 ps (sign-off: 47.0 ps). The late end is the
pruner's beat registers behind four leaf pads of the north-west tree and
three leaves of that tree, the early end the drain's groups behind chains
of four BUFx4 pads that the tree stage added on the slow corner's delays.
What-if sessions on T22's final database, one corner each:

::

  late leaves' buffers to BUFx16f       FF 328.2 to 406.4 ps, farthest 43.7 (the shared parent slows)
  late buffers to SLVT, early pads RVT  FF 331.5 to 390.3 ps, farthest 31.4; SS farthest 32.9 (was 34.6)

The second is the stage's edit (15 buffers to SLVT, 34 pads to RVT), since
a flavour keeps the footprint and every wire. A first form of the stage
also repaired hold with a 20 ps margin and routed the block again; its
repair found 10,101 endpoints inside the margin and had made no pass after
22 minutes, and it was stopped. The finish stage's own swaps then
(``6_final.swap.txt``):

::

  before                    setup +11.4 ps, hold -8.1 ps (the early groups' later capture), port registers 31.9 ps
  clock skew step (hold)    5 clock buffers swapped: hold +2.5 ps, port registers 31.8 ps
  6_final.slack.txt         setup +11.5 ps at SS, hold +4.2 ps at SS and +2.5 ps at FF (T22: +11.9, +0.2)
  6_final.clock.txt         skew over both levels 84.0 ps at SS, 75.8 ps at FF (T22: 80.6, 75.4)
  port registers, final     FF 331.5 to 392.1 ps, farthest 32.1 ps (T22 37.2); SS farthest 31.8 ps (T22 34.6),
                            flow's measure in one-corner sessions

The last buffer before ``u_wgt_bank.g_buffer[1].u_values_high.u_ram``'s
``wd_in[238]`` goes to RVT in the stage too, since that path read +0.8 ps
at FF after a first finish.

.. figure:: img/top_final_t23.png

   T23's final layout (the flow's ``6_final.png``), placed and routed as
   T22.

``make signoff SIGNOFF_FLAGS=--record`` ran on R19 and T23 at 12 threads
(commit b0a6de4, the levels side by side) from 03:51 to about 06:20:

::

  stc_tile   SIGNOFF PASS, 27 passed (die 9,032.6 um2, setup +0.9 ps, hold +7.9 ps, drop 0.85%)
  stc_top    SIGNOFF FAIL, 26 passed; failed routing, ir, drc
             slack PASS: setup +12.0 ps, hold +2.5 ps; clocks PASS: port skew 42.6 ps (at most 44.45)
             fail drop/VDD: 2.0251 % (at most 2), 14.2 mV at u_tile_r0_c3 (441.888, 162); VSS passes
             fail rules/Metal_Spacing/M7 and Lef58SpacingEndOfLine/M7: VSS and net12765 at 40.976 311.154 um
             fail drc rule/M7.S.2: 2 at (40.98, 311.16)
  own checks all passed; skew over both levels 84.4 ps at SS, 72.9 ps at FF

The M7 fault is the closing stage's: it keeps an M7 to M8 via when the
via's centre lies on a routed M7 strap, and this one's M7 enclosure
reaches past the strap's north end towards a signal wire. The drop on VDD
is 0.2 mV over the bound, at the middle of a tile pin strap, where the
estimate puts the analysis's feed of each tile.


T24, the final route on T23's ECO placement
-------------------------------------------

T24 is T23's database after the ECO rounds (``6_3_eco.odb``, restored
from ``layout/stc_top`` after the top was rebuilt to its clock tree stage
and found identical) with a final route stage in place of the closing
stage, built at 12 threads on 31 December (commit 42a42cf). T23's M7
fault came from the closing stage keeping old vias under a new grid, and
its VDD drop from the analysis's feed of each tile at the middle of its pin
straps. The grid trials of T23 put grid G5 at 1.61% on VDD and 1.47% on
VSS, but G5 adds M6, which signals use over the tiles.

The final route stage (``flow/top/reroute.tcl``) makes the closing stage's
clock threshold-voltage swaps, takes every signal wire and every supply
shape off, draws G5 whole with pdngen (``flow/top/grid.tcl``) and routes
every net again. No via survives from an earlier grid. The slew round
(``flow/top/reroute_slew.tcl``) then repeats the ECO's slew step on the
extracted wires and routes again, because the new route had moved long
nets.

::

  grid                  2 tile rows, 588 feed vias
  global route          3,867 clock nets (M4 to M7), 0 overflow, 690,150 um
  detailed route        12,022 violations after iteration 0, 1,380 after 1, 0 at the end (41 min)
  extracted, before     setup -18.9 ps, hold -12.2 ps; 255 pins over 256 ps, of which 245 are
                        constant tile inputs; worst net6019 at 346.8 ps
  slew round            10 loads buffered, 4 tile row clock drivers to BUFx24, 1 leaf split;
                        routed again, 11,927 violations after iteration 0, 0 at the end
  finish swaps          setup -17.3 to +12.5 ps (threshold-voltage repair), hold -12.4 to -3.0 ps
                        (2 clock buffers), to +2.2 ps (10 data cells, shortfall 34.3 to 0 ps)
  6_final.slack.txt     setup +12.5 ps at SS, hold +3.4 ps at SS and +2.2 ps at FF
  6_final.clock.txt     skew over both levels 74.9 ps at SS, 86.0 ps at FF; tile pins within 7.0 ps

A first form of the stage routed before the constraints were read, so that
the global router found no clock net and let the clocks down to M2; it was
stopped at detailed routing.

.. figure:: img/top_final_t24.png

   T24's final layout (the flow's ``6_final.png``).

``make -k -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` ran on R19
and T24 (commit 42a42cf), the tile's run beside the top's finish stage and
the top's after it:

::

  stc_tile   SIGNOFF PASS, 27 passed (setup +0.9 ps, hold +7.9 ps, drop 0.85%)
  stc_top    SIGNOFF PASS, 29 passed, about 1 h 55 min
             slack: setup +13.2 ps at SS (act_data[10] into the pruner), hold +2.2 ps at FF
             ir: drop/VDD 1.8491 %, 12.9 mV at _40549_ (262.224, 310.23)
                 drop/VSS 1.9601 %, 13.7 mV at u_act_bank.g_buffer[0].u_index.u_ram (10.52, 22.944)
             clocks: port_skew/func/SS/clk 41.4 ps (at most 44.45), FF 33.6 ps, TT 25.3 ps
             routing, drc (36 windows), lvs, electrical: pass

The VSS drop keeps 0.04% of margin at the activation index SRAM's corner,
and the port register skew at SS is over the plan's 35 ps budget, though
within sign-off's bound.
