Lundy-STC release notes
=======================

Release 1.3 (in preparation)
----------------------------

Release 1.3 is to close the one target that release 1.2 misses, the skew
over both levels (116.2 ps at SS by ``make check-clocks`` on T19), and to
carry the RTL repairs below. Its layouts (tile R19, top T24) are signed off
in a record run, but no release run has been made: the figures below come
from trials, bench runs and that record run, each named.

RTL repairs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - measured on
   * - the drain holds five output tiles and the sequencer holds back an
       output tile's last step while none is free; each PE keeps two
       results in flight and a spare step register
     - B2: random 2:4 data at 966 to 994 steps per 1,000 cycles from
       K_WORDS 8 to 64 (363 at K_WORDS 8 before); fully matched output
       tiles at 8, 13 and 26 cycles for K_WORDS 5, 8 and 16
   * - each toggle of the job crossing is cleared only while its receiver
       is seen in reset, and the receivers absorb edges during their own
       reset; minimum reset six cycles of each clock and at least nine
       ``clk`` cycles (17.4 ns nominal)
     - B2: no completion or START read from a reset at ``fclk`` 5.0 ns or
       ``clk`` 8 ns (7 of 20 and a lost beat before)
   * - the AHB-Lite wait-state assertion fires only on an address phase
       that would be lost
     - B2: a bus reset in a CTRL wait state passes
   * - the top's drop analysis is fed at the plan's bump points, and the
       grid of record (2 um M8 and M9 straps at 6 and 8 um per net, one M6
       feed strap per net and tile row) is drawn before the final route
     - T24 record run: VDD 1.85%, VSS 1.96% against 2.0%; both levels
       SIGNOFF PASS (``runs/repair_layout.rst``)
   * - first layout trials of the repaired RTL
     - N1 and N2 (``runs/repair_layout.rst``): the tile at -15.4 ps after
       global routing, the drain's clock at 303 to 755 ps after the top's
       clock tree stage
   * - the top's clock tree stage swaps every clock gate for ICGx5 and
       copies it so that each copy clocks at most 40 registers within
       50 um; the north-east tap is fed from the top of the east climb
     - N3 on N2's placement: registers 558.9 to 600.4 ps after balancing
       (558.7 to 755.3 ps before); setup after the stage -88.7 ps (-93.7)
   * - the drain's fill counts select between two sums, not a cleared
       count that then goes through the adder
     - N4: the counts met setup after the tree stage (-104.9 ps in N3d)
   * - the drain's output register and the pruner's input register take
       their beats through data enables, not behind clock gates
     - N4 and N5: the data gate's enable at -55.8 ps in N4; the pruner's
       change has no layout run yet

Clock changes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - measured on
   * - ``make check-clocks`` prints the skew's split: the top's registers,
       the tile pins, the tiles' registers behind their pins, the top's
       earliest and latest clock groups
     - T19 (``runs/top_closure.rst``, "T19's clock skew split")
   * - the tile's flow writes its register latency behind the clock pin as
       the check reads it (``flow/tile/clock_latency.tcl``), and the top's
       clock stages read the tiles' window from it
     - R15: 186.9 to 229.1 ps at SS; with T19's pins, within 1 ps of the
       check's tile registers (the views read 24 ps early)
   * - the hand-built clock trunks take three times the minimum spacing
     - A1: tile pins within 13.0 ps (T19: 28.6 ps)
   * - the clock tree stage aims the top's registers and the middle of the
       tiles' window at the port bound below the latest register, and pads
       the tile rows for it
     - A1: skew over both levels 88.8 ps at SS and 57.4 ps at FF on joined
       parasitics
   * - the ECO's clock round levels the eight tile pins by threshold-voltage
       swaps of trunk buffers and pads both rows alike onto its target
     - A3: skew over both levels 65.9 ps at SS and 51.9 ps at FF, tile pins
       within 7.2 ps; A4 (the whole flow from T19's placement): 68.6 ps at
       SS and 54.3 ps at FF, pins within 6.8 ps, setup +7.6 ps and hold +8.0
       ps by the flow
   * - the tile's clock tree stage mirrors in a session of its own
     - m1, m2: the stage repeats byte for byte; M1 takes it on at 12
       threads to a final database equal to trial G2's
       (``runs/tile_rebuild.rst``)
   * - the plan's skew budget split anew (``doc/plan.rst``)
     - R15 and T19 figures

The skew budget and the tile's spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's old split gave the tile 30 ps, the tile pins 25 ps and the
top's registers 20 ps beyond the tiles' window at each end. The levels do
not reach it in that order: the top's late end is set by the drain's
word-gate groups, so the top's own registers span 67.9 ps at SS (T19) and
the tiles' window has to fit inside them. The new split
(``doc/plan.rst``, "Clock skew budget") gives the top's registers 80 ps,
the tiles' window at most 10 ps beyond them and 10 ps to extraction
(100 ps), and inside the tiles' window the tile's spread behind its pin 45
ps and the eight pins 10 ps, at SS; at FF 70, 10, 10, 35 and 10 ps. R15
reads 41.3 ps at SS and 32.4 ps at FF behind its pin by ``make
check-clocks`` on T19 (sign-off's ``clock_skew_ns`` 35.3 ps), within the
new budget, so the ``tile_spread`` row has left ``signoff/pending``. The
``clock_skew`` row stays until a release build reads the skew over both
levels within 100 ps.

A further drc draw of the release 1.2 top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc reads 333 of the top's 1,664 windows a draw. One more draw
of T19's layout, ``signoff run signoff/stc_top.toml --only drc --seed 11``
with its own output folder at 2 threads, passes (3 of 3 items, 12,102 s).
A draw at seed 12 was started after it and stopped unfinished. Which of
seed 11's windows the record runs' draw had already read was not counted
(``scripts/drc_windows.py`` takes a square die).

Further drc draws of the release 1.2 tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc reads 36 of the tile's 100 windows a draw. Nine more draws
of R15's layout, each ``signoff run signoff/stc_tile.toml --only drc
--seed N`` with its own output folder (2 or 3 threads), all pass (3 of 3
items, 713 to 1,066 s). With the record runs' draw and seed 11, every one
of the 100 windows has now been read at least once, and no draw found a
marker. The windows of each draw were read from its window files by
``scripts/drc_windows.py`` (a 10 x 10 grid over the die, counted row by
row from the lower left corner):

.. list-table::
   :header-rows: 1

   * - draw
     - windows new to the count
     - read so far
   * - record runs' draw
     - 36
     - 36
   * - seed 11
     - 23
     - 59
   * - seed 12
     - 18
     - 77
   * - seed 13
     - 9
     - 86
   * - seed 14
     - 3
     - 89
   * - seed 15
     - 1
     - 90
   * - seed 16
     - 4
     - 94
   * - seed 17
     - 2
     - 96
   * - seed 18
     - 1
     - 97
   * - seed 19
     - 2
     - 99
   * - seed 20
     - 1 (window 2)
     - 100

Release 1.2
-----------

Release 1.2 keeps the RTL of release 1.1 and changes the constraints, the
flow, the checks and the documents. **The fifth build signs off both
levels**: commit 444fe46, tile R15, top T19, both record runs SIGNOFF
PASS, and both release runs SIGNOFF PASS. The own check of the skew over both levels
misses (116.2 ps at SS against 100), and the tile's register clock spread
misses the plan's budget (35.3 ps against 30); both stay in
``signoff/pending``. The first build (commit 9b07323: tile R11, top T14)
left the top's clocks check open on clock slew at 17 pins. The second
build (commit 28b6c4c) signed off its tile (R12) and did not finish its
top (T16). The third (commit 7d00f05: tile R13, top T17) signed off its
tile, and its top failed drc only, on one V1 spacing marker of the tile's
layout in two tile copies. The fourth (commit 0fc3ed6: tile R14, top T18)
failed drc at both levels on the same kind of marker, and the top's hold
at FF into a weight RAM.

Fifth build
~~~~~~~~~~~

The fifth build is ``make signoff SIGNOFF_FLAGS=--record`` with 12
threads in a clean checkout of commit 444fe46, with ``build/`` linked to
an empty folder, started at 00:30 UTC on 27 December and ended at 05:21
with exit status 2 (the own check of the skew over both levels); nothing
was pulled into the checkout while it ran, and nothing has been since.
Against the fourth build, commit 314b464 frames every cut of the tile's
clock gates' pins with V1 obstructions while the tile ECO's detailed
router runs (trial G2), and commit 1d0bfe5 gives the top's swap session
its SRAM clock pin and its data-path hold step (trial F3). The tile
(R15) reached its final database at 02:28 and the top (T19) at 03:40.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - tile record run (3 threads, from a checkout of commit 444fe46 on
       the build's databases, before the top was finished)
     - SIGNOFF PASS, 27 passed
   * - tile release run against that record (3 threads)
     - SIGNOFF PASS, 28 passed (lock and record compared)
   * - tile drc, seed 11 (3 threads, ``--only drc``)
     - pass, 3 of 3
   * - tile record run in the build (12 threads)
     - SIGNOFF PASS, 27 passed; setup +3.3 ps at SS, hold +6.0 ps at FF,
       ``clock_skew_ns`` 35.3 ps, drop 0.53%
   * - top record run in the build (12 threads)
     - SIGNOFF PASS, 29 passed; setup +4.3 ps at SS, hold +4.3 ps at FF,
       port registers 25.4, 16.7 and 17.8 ps from their mean at SS, TT
       and FF, clock slew 46.0 ps at TT, lvs 7 of 7, drc 3 of 3 (333 of
       1,664 windows), drop 1.98%, 293.5 mW
   * - own checks in the build
     - pass: SLVT (tile 6.7%, top 1.9%), utilization, pin offsets (2,319
       pairs), four-state, scan shift (4 tile chains, 12 top chains),
       flat timing at SS and FF in both modes (worst boundary hold +9.7
       ps at FF; top's own setup +4.4 ps at SS, hold +4.3 ps at FF),
       scan-out proof (96 through-points, none live), clock insertion
       (574.5 ps at SS), neighbouring tile clock pins (21.4 ps); fail:
       skew over both levels at SS (116.2 ps against 100; 71.7 ps at FF)
   * - top release run (10 threads, from a checkout of commit 444fe46
       with the build's ``runs/signoff.csv``, own output folder)
     - SIGNOFF PASS, 30 passed (lock, levels and record 17 of 17
       compared)
   * - the first top release run (3 threads, same inputs, started
       first, own output folder)
     - SIGNOFF PASS, 30 passed; its drc alone took 8,705 s, which is why
       the second run was started
   * - ``make handoff`` in the build's checkout, on the same databases
     - 21 views and ``MANIFEST.txt`` in ``build/handoff``, exit status 0
   * - ``make check-model`` in the build's checkout, on the same
       databases
     - pass: every hold path within 6.1 ps of flat timing at SS and FF
       (bound 10 ps); setup reads up to 30.1 ps better on the model at SS

R15 does not repeat R14 byte for byte although its placed database is
R14's: the clock tree stage's detailed placement mirrored one cell more,
and the step that made the two differ was not traced
(``runs/tile_rebuild.rst``).

Open in release 1.2:

* The skew over both levels, 116.2 ps at SS in T19 (best 107.6 ps in
  T17) against 100, listed in ``signoff/pending`` with its attempts and
  the one well-founded idea not tried (bringing the west tiles' clock
  pins level with the east tiles', an estimate of about 96 ps).
* The tile's register clock spread, 35.3 ps in R15 against the plan's
  budget of 30 ps, listed in ``signoff/pending``.
* The top's setup margin is thin: +4.3 ps at SS by sign-off, reached by
  two clock buffer swaps in the finish stage's setup step, which stops at
  zero slack by the flow's figures.
* Sign-off's drc reads 36 of the tile's 100 windows and 333 of the top's
  1,664 per draw; one more draw of the tile (seed 11) was run on R15, and
  the other windows were not.
* Figures that end at an SRAM pin rest on the kit's typical-only SRAM
  model.

Fourth build
~~~~~~~~~~~~

The fourth build is ``make signoff SIGNOFF_FLAGS=--record`` with 12
threads in a clean checkout of commit 0fc3ed6, with ``build/`` linked to
an empty folder, started at 18:36 UTC on 26 December and ended at 22:53
with exit status 2; nothing was pulled into the checkout while it ran.
Against the third build, commit 60cb080 keeps the tile's clock gates a
site clear of the clock tree's buffers (trial G1) and holds gates and
tree buffers in place through the tile ECO's legalization, and commit
0fc3ed6 takes the top's drc row off the pending list.

* Tile R14: record run (from a checkout of the same commit, as soon as
  the views were written) and the build's own record run SIGNOFF FAIL,
  26 passed, failed drc only: one V1.S.2 marker at (75.66, 57.95).
  Setup +5.4 ps at SS, hold +4.5 ps at FF, ``clock_skew_ns`` 32.7 ps.
* Top T18: record run SIGNOFF FAIL, 26 passed, failed drc (three V1.S.2
  markers, all inside tile copies), slack (hold -10.6 ps at FF in both
  modes, into the write data of ``u_wgt_bank.g_buffer[0].u_values_high``)
  and levels (the tile's run failed). Setup +0.3 ps at SS, clocks pass
  (port registers 28.6 ps from their mean, clock slew 41.5 ps), lvs 7 of
  7, drop 1.98%.
* Own checks: SLVT share, utilization, pin offsets (2,319), four-state
  simulation and scan shift pass; flat timing passes at SS and fails at
  FF on the same hold path (-10.6 ps), which stopped the own checks
  there, so ``make check-clocks`` was run afterwards from a checkout of
  the same commit on the same databases (below). The tile's release run,
  ``make handoff`` and ``make check-model`` were not run on this build.

Causes, both read from the build's databases (``runs/tile_rebuild.rst``,
``runs/top_closure.rst``):

* Every V1.S.2 marker of the third and fourth builds, four places in all,
  lies at the same spot of an ICGx4DC, beside the cut that the cell draws
  in its CLK pin: the detailed router dropped a via of the same net onto
  the pin's M1 about 21 nm away, corner to corner, where the deck asks 23,
  and the router does not check its cuts against the cell's own. Keeping
  the gates clear of their neighbours (G1) could not remove it. The
  tile's ECO now puts V1 obstructions around every cut of every ICG pin
  for its detailed route and takes them off afterwards (commit 314b464).
  Trial G2 on R14's routed database: routed clean, sign-off drc passes on
  four draws of 36 windows, setup +5.8 ps and hold +4.9 ps.
* The top's hold miss comes from the ECO's clock slew step, which splits
  a leaf after the last hold repair and so makes its registers' clock
  earlier. The swap session's clock step had no candidate for an SRAM
  endpoint. It now reads an SRAM's ``clk`` pin and then slows the
  launching register's clock buffer, and a data-path step swaps the cells
  of a remaining hold miss one flavour slower (commit 1d0bfe5). Trial F3
  on T18's ECO database: hold +4.3 ps at FF and setup +0.3 ps at SS by
  sign-off, clocks and electrical pass.

The build against the targets:

Figures from the fourth release 1.2 build (tile R14, top T18, commit
0fc3ed6): sign-off figures from its record runs, own-check figures from
the own checks of the same ``make signoff`` (which stopped at flat timing
at FF) and from ``make check-clocks`` run afterwards on the same databases
from a checkout of the same commit. Figures that end at an SRAM pin rest
on the kit's typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - compute clock, tile
     - 889 ps
     - setup +5.4 ps at SS, hold +4.5 ps at FF (sign-off)
     - R14
   * - compute clock, top
     - 889 ps
     - setup +0.3 ps at SS, hold -10.6 ps at FF into ``u_wgt_bank.g_buffer[0].u_values_high.u_ram/wd_in[245]`` (sign-off), fails
     - T18
   * - flat timing
     - setup and hold met at SS and FF
     - met at SS in both modes; the same hold miss at FF (-10.6 ps)
     - T18
   * - clock insertion at SS
     - at most 595 ps
     - 583.1 ps (own check)
     - T18
   * - clock skew, both levels
     - at most 100 ps
     - 120.2 ps at SS (fails); FF not run
     - T18
   * - port register skew, top
     - at most 44.45 ps (sign-off), 35 ps (plan)
     - 28.6 ps (sign-off)
     - T18
   * - clock skew inside the tile
     - 30 ps at SS (plan's budget)
     - 32.7 ps (sign-off ``clock_skew_ns``), misses
     - R14
   * - sign-off verdict, tile
     - SIGNOFF PASS
     - record run SIGNOFF FAIL, 26 passed; failed drc only (1 V1.S.2 marker)
     - R14
   * - sign-off verdict, top
     - SIGNOFF PASS
     - record run SIGNOFF FAIL, 26 passed; failed drc (3 V1.S.2 markers inside tile copies), slack and levels
     - T18

Third build
~~~~~~~~~~~

The third build is ``make signoff SIGNOFF_FLAGS=--record`` with 12
threads in a clean checkout of commit 7d00f05, with ``build/`` linked to
an empty folder, started at 13:11 UTC on 26 December; nothing was pulled
into the checkout while it ran. Against the second build's flow, commit
fcbe478 plans, register by register, a clock-round leaf whose buffer also
drives buffers, gates, tiles or rams (trial C2), and commits 156a112 to 7d00f05 change the
finish stage's swap session (trials C3 to C3d): it bars pin swaps, which
the finish stage cannot replay on routed wires, puts back any size change
of the resizer's last phase, and swaps the clock buffers of early capture
registers to a slower threshold voltage where setup still misses (a
faster one for hold), each swap kept only if it helps and no other check
gets worse (``runs/top_closure.rst``).

The tile (R13) reached its final database at 15:01 and repeats R12 byte
for byte in its DEF, netlist and views; the top (T17) started from the
same views, repeated T16's routed database and C2's ECO database byte for
byte, and reached its final database at 16:02.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - tile record run (3 threads, from a checkout of commit 7d00f05 on
       the build's databases, before the top was finished)
     - SIGNOFF PASS, 27 passed
   * - tile release run against that record (3 threads)
     - SIGNOFF PASS, 28 passed (lock and record compared)
   * - tile record run in the build (12 threads)
     - SIGNOFF PASS, 27 passed
   * - top record run in the build (12 threads)
     - SIGNOFF FAIL, 28 passed; failed drc: 2 V1.S.2 markers, in
       ``u_tile_r0_c0`` and ``u_tile_r1_c3`` at the same place in the
       tile's frame (333 of 1,664 windows checked); setup +4.0 ps at SS,
       hold +0.6 ps at FF, clock slew 43.4 ps at TT, port registers 23.5,
       19.1 and 22.0 ps from their mean at SS, TT and FF, lvs 7 of 7, drop
       1.98%
   * - own checks in the build
     - pass: SLVT (tile 6.8%, top 2.3%), utilization, pin offsets (2,319
       pairs), four-state, scan shift, flat timing at SS and FF in both
       modes (worst boundary hold +8.7 ps at FF; top's own setup +1.9 ps at
       SS), scan-out proof, clock insertion (563.0 ps at SS); fail: skew
       over both levels at SS (107.6 ps against 100; 56.6 ps at FF). The
       build's ``make signoff`` ended with exit status 2 at 17:26
   * - top release run (4 threads, from a checkout of commit 7d00f05 with
       the build's ``runs/signoff.csv``)
     - SIGNOFF FAIL, 29 passed; failed drc only (the same 2 markers); lock,
       levels and record pass
   * - ``make handoff``
     - 21 views and MANIFEST.txt (from a checkout of commit 7d00f05 on the
       build's databases)
   * - ``make check-model``
     - passes at SS and FF: every hold path within 6.6 ps of flat timing
       (bound 10 ps); the model reads hold at most 5.2 ps better than flat
       (``wgt_in`` of ``u_tile_r0_c0`` at SS), and setup up to 29.8 ps
       better at SS (``act_ctl_in[0]`` of ``u_tile_r1_c0``)

The drc markers lie where the tile's clock gate copy
``u_fifo.g_entry[0].u_gate.u_icg_clone3`` abuts the first buffers of
entry 6's and entry 7's copies (BUFx24), at (56.87, 67.13) in the tile's
frame. The tile's own runs check 36 of its 100 windows and did not draw
that one. The layout of every tile copy carries it. The fourth build's fix kept
the gates clear of the tree's buffers at the clock tree stage, which did
not remove the cause: the marker is between a router via and the cut that
the gate draws in its own CLK pin (see the fourth build above).

The build against the targets:

Figures from the third release 1.2 build (tile R13, top T17, commit
7d00f05), which signed off its tile and failed the top's drc only.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - compute clock, tile
     - 889 ps
     - setup +5.7 ps at SS, hold +5.0 ps at FF (sign-off)
     - R13
   * - compute clock, top
     - 889 ps
     - setup +4.0 ps at SS, hold +0.6 ps at FF (sign-off)
     - T17
   * - tile-to-tile pin offsets
     - all zero
     - 2,319 pairs at zero
     - T17
   * - flat timing, tile to tile
     - setup and hold met at SS and FF
     - met on joined parasitics in both modes; worst hold +33.7 ps at FF, worst setup +124.3 ps at SS
     - T17
   * - flat timing, top to tile and tile to top
     - setup and hold met at SS and FF
     - met in both modes; worst hold +8.7 ps at FF (``col_wgt[562]_reg`` into ``u_tile_r0_c3``), worst setup +279.8 ps at SS
     - T17
   * - flat timing, top's own paths
     - setup and hold met at SS and FF
     - met in both modes; worst setup +1.9 ps at SS (``wgt_valid`` into ``u_sequencer.buffer_ok_reg``; sign-off +4.0 ps), worst hold +0.6 ps at FF
     - T17
   * - clock insertion at SS
     - at most 595 ps
     - 563.0 ps at SS on the joined parasitics (own check); neighbouring tile clock pins within 21.3 ps
     - T17
   * - clock skew, both levels
     - at most 100 ps
     - 107.6 ps at SS (fails), 56.6 ps at FF on the joined parasitics (own check); the flow's figure from the tile models reads 132.2 ps at SS
     - T17
   * - port register skew, top
     - at most 44.45 ps (sign-off), 35 ps (plan)
     - 23.5 ps at SS, 19.1 ps at TT, 22.0 ps at FF (sign-off)
     - T17
   * - clock slew, top
     - at most 60 ps at TT
     - 43.4 ps at ``act_west[1180]_reg/CLK``, no pin over (sign-off)
     - T17
   * - clock skew inside the tile
     - 30 ps at SS (plan's budget)
     - 34.0 ps (sign-off ``clock_skew_ns``), misses
     - R13
   * - static IR drop, tile
     - 1.0%
     - 0.52% (sign-off)
     - R13
   * - static IR drop, top
     - 2.0%
     - 1.98% (sign-off)
     - T17
   * - SLVT share
     - at most 35% per level
     - tile 6.8%, top 2.3% (final netlists)
     - R13, T17
   * - sustained throughput, random 2:4
     - at least 950 per 1,000 cycles
     - 979
     - T17 bench
   * - power, workload at TT
     - 
     - tile 22.7 mW, top 293.7 mW
     - R13, T17
   * - sign-off verdict, tile
     - SIGNOFF PASS
     - record run SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 28 passed
     - R13
   * - sign-off verdict, top
     - SIGNOFF PASS
     - record run SIGNOFF FAIL, 28 passed; failed drc only (2 V1.S.2 markers of the tile's layout, in two tile copies)
     - T17
   * - release run, top
     - SIGNOFF PASS
     - SIGNOFF FAIL, 29 passed; failed drc only (the same 2 markers); lock, levels and record pass
     - T17

Second build
~~~~~~~~~~~~

The second build is ``make signoff SIGNOFF_FLAGS=--record`` with 12
threads in a clean checkout of commit 28b6c4c, with ``build/`` linked to
an empty folder, started at 06:57 UTC on 26 December; nothing was pulled
into the checkout while it ran. Commit 28b6c4c adds two things to the
first build's flow and checks:

* The top's ECO splits every clock net with a clock pin above 50 ps at SS
  (a copy of its buffer on the same input takes half the loads, each
  buffer at its half's centre) and sizes up the driver of a net with fewer
  than four loads. On T14's ECO database (trial C1) the worst clock pin
  fell from 83.3 to 59.1 ps at SS, hold at FF read +7.5 ps (T14: +6.0),
  and the route had 0 violations (``runs/top_closure.rst``).
* ``make check-flat-timing`` counts the top's port budgets from the
  register that the top's own analysis chooses, as sign-off does, through
  a reference pass of each corner and mode. On T14's files the
  ``res_ready`` hold path reads +17.2 ps flat at SS (first build: -28.6
  ps; sign-off: +18.8 ps).

Its tile, R12, reached its final database at 08:45 and differs from R11
after detailed routing (``runs/tile_rebuild.rst``). Its top, T16, was
stopped at 10:44 in the ECO's repair round, when the incremental global
route had been maze routing for 82 minutes (T14's whole repair round took
24 minutes); after its clock round the flow read the port registers up to
71.7 ps from their mean, against 37.1 ps in T14 (``runs/top_closure.rst``).
So the build's sign-off runs and own checks did not run. The tile was
signed off in runs of its own on the build's databases, from a checkout of
commit 28b6c4c:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - tile record run (8 threads)
     - SIGNOFF PASS, 27 passed; setup +5.7 ps at SS, hold +5.0 ps at FF,
       ``clock_skew_ns`` 34.0 ps, drop 0.52%
   * - tile release run against that record (8 threads)
     - SIGNOFF PASS, 28 passed (lock and record compared)
   * - ``make check-flat-timing`` on the first build's files (T14), from a
       checkout of commit 28b6c4c
     - pass at SS and FF in both modes: worst hold of the top's own paths +17.2 ps (SS, func), +14.9 ps (SS, shift), +6.0 ps (FF, both modes)

No top sign-off run, ``make handoff`` or ``make check-model`` was made on
the second build; the hand-off views are those of the first build.

First build
~~~~~~~~~~~

The build is ``make signoff SIGNOFF_FLAGS=--record`` with 12 threads in a
clean checkout of commit 9b07323, with ``build/`` linked to an empty
folder, started at 00:49 UTC on 26 December; nothing was pulled into the
checkout while it ran. It made tile run R11 (final database at 02:46) and
top run T14 (final database at 03:50), and ended with exit status 2 at
04:39, when ``check-scan-shift`` failed (below) and make stopped the own
checks.

Two things in commit 9b07323 did not fit its build, and were corrected
in later commits that change nothing the flow reads:

* ``signoff/pending`` still carried R10's rows ``stc_tile:drc`` and
  ``stc_tile:electrical``. R11 passes both checks, so its record run
  failed them as stale rows (SIGNOFF FAIL, 24 passed), and the top's
  ``levels`` check failed in turn, because it reads the tile's verdict.
  Commit a492ead removes the rows.
* The scan shift check had a model of the ICGx1 clock gate only, so it
  stopped on the tile's ICGx4DC gates (104 cell models where 105 were
  asserted). Commit 495532a adds the model.

The runs after the build were made on the build's databases from a
checkout of the later commit named, with ``build/`` linked to the same
folder and the build's ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - tile record run (in the build)
     - 9b07323
     - SIGNOFF FAIL, 24 passed; drc and electrical fail only on the stale rows
   * - tile release run
     - a492ead
     - SIGNOFF PASS, 28 passed (lock and record compared)
   * - top record run (in the build)
     - 9b07323
     - SIGNOFF FAIL, 26 passed; failed levels (the tile's verdict); open clocks
   * - tile record run, repeated
     - 495532a
     - SIGNOFF PASS, 27 passed
   * - top release run
     - 495532a
     - SIGNOFF FAIL, 29 passed; failed clocks (clock slew at TT); lock, levels
       and record pass
   * - own checks (``make own-checks -k``)
     - 495532a
     - pass: SLVT, utilization, pin offsets, four-state, scan shift, scan-out proof,
       flat timing at FF; fail: flat timing at SS (one top input path), skew over
       both levels at SS (123.3 ps)
   * - ``make handoff``
     - 495532a
     - 21 views and MANIFEST.txt
   * - ``make check-model``
     - 495532a
     - passes at SS and FF: every hold path within 5.9 ps of flat timing
       (bound 10 ps); setup reads up to 62.5 ps better on the model at SS
       (``wgt_in[150]`` of ``u_tile_r0_c3``)

The build against the targets:

Every figure below comes from the first release 1.2 build (tile R11, top T14,
flow of commit 9b07323): sign-off figures from its record runs, own-check
figures from ``make own-checks`` run on the build's databases from a
checkout of commit 495532a (the build's own checks stopped at the scan
shift check, which lacked a model of ICGx4DC).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - compute clock, tile
     - 889 ps
     - setup +4.6 ps at SS, hold +6.5 ps at FF (sign-off)
     - R11
   * - compute clock, top
     - 889 ps
     - setup +8.1 ps at SS, hold +6.0 ps at FF (sign-off)
     - T14
   * - tile-to-tile pin offsets
     - all zero
     - 2,319 pairs at zero
     - T14
   * - flat timing, tile to tile
     - setup and hold met at SS and FF
     - met on joined parasitics; worst hold +38.6 ps at FF, worst setup +118.1 ps at SS
     - T14
   * - flat timing, top to tile and tile to top
     - setup and hold met at SS and FF
     - met; worst hold +12.6 ps at FF (``wgt`` into ``u_tile_r0_c2``), worst setup +236.2 ps at SS
     - T14
   * - flat timing, top's own paths
     - setup and hold met at SS and FF
     - in the build's own checks, hold missed at SS on ``res_ready`` to ``res_valid_reg/D`` (-28.6 ps in func mode, -28.9 ps in shift mode) where the top's sign-off reads +18.8 ps; with the reference pass of commit 28b6c4c on the same files: met, worst hold +17.2 ps at SS and +6.0 ps at FF, both modes
     - T14
   * - clock insertion at SS
     - at most 595 ps
     - 579.9 ps at SS, 383.3 ps at FF, on the joined parasitics (own check); neighbouring tile clock pins within 20.5 ps
     - T14
   * - clock skew, both levels
     - at most 100 ps
     - 123.3 ps at SS (fails), 66.2 ps at FF, on the joined parasitics (own check); the flow's figure from the tile models reads 147.0 ps at SS
     - T14
   * - port register skew, top
     - at most 44.45 ps
     - 29.2 ps (sign-off)
     - T14
   * - clock slew, top
     - at most 60 ps at TT
     - 80.3 ps at ``act_wr_values[239]_reg/CLK``, 17 of 6,186 clock pins over (sign-off); the ECO's clock-pin step of commit 28b6c4c reads 59.1 ps at SS on T14's ECO database, not signed off
     - T14, C1
   * - clock skew inside the tile
     - 30 ps at SS (design plan's budget)
     - 38.8 ps (sign-off ``clock_skew_ns``)
     - R11
   * - static IR drop, tile
     - 1.0%
     - 0.51% (sign-off)
     - R11
   * - static IR drop, top
     - 2.0%
     - 1.98% (sign-off)
     - T14
   * - SLVT share
     - at most 35% per level
     - tile 6.8%, top 2.2% (final netlists)
     - R11, T14
   * - sustained throughput, random 2:4
     - at least 950 per 1,000 cycles
     - 979
     - T14 bench
   * - power, workload at TT
     - 
     - tile 22.7 mW, top 293.6 mW
     - R11, T14
   * - sign-off verdict, tile
     - SIGNOFF PASS
     - release run SIGNOFF PASS, 28 passed; the build's record run failed drc and electrical on two stale pending rows only, and its repeat from commit 495532a reads SIGNOFF PASS, 27 passed
     - R11
   * - sign-off verdict, top
     - SIGNOFF PASS
     - record run SIGNOFF FAIL, 26 passed; failed levels (the tile's record verdict); open clocks (clock slew)
     - T14
   * - release run, top
     - SIGNOFF PASS
     - SIGNOFF FAIL, 29 passed; failed clocks only (clock slew); lock, levels and record pass
     - T14

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Each change with the run that measured it:

* Tile clock tree: the clock gates are copied beside every 40 of their
  registers, swapped to ICGx4DC, and moved apart at the clock tree stage
  so that no two stand side by side or stacked. Sign-off clock skew inside
  the tile falls from 53.2 ps (R9) to 38.8 ps (R11) and 34.0 ps (R12 and
  R13), against a budget of 30 ps, and the insertion by 34 ps. R10's two V1 spacing markers are gone
  in R11 (``runs/tile_rebuild.rst``).
* Tile ECO: a buffer that drives more than 80 loads gets a second copy on
  the same input, so no stage is added; R10's slew miss at FF (328.1 ps on
  one net of 85 loads) is gone in R11.
* Tile taps: the tile uses the top's tap master, ``TAPCELL_ASAP7_75t_R``,
  and the top's lvs now passes its wells item (T14). The 'tool:' row is
  gone.
* Top clock: the ECO's clock round no longer moves groups up the tree,
  which loaded the trunk nets and made the drain's groups later (trials
  X6 and T13). Its target stays within the port bound of the groups that
  cannot move. T14's port register skew reads 29.2 ps at sign-off
  (T12: 50.3 ps) and its insertion 579.9 ps by the flow's figures.
* Top clock pins: the ECO splits every clock net with a clock pin above
  50 ps at SS, or sizes up its driver; the worst clock pin reads 43.4 ps
  at TT in T17 (T14: 80.3 ps against 60). A clock-round leaf whose buffer
  also drives buffers, gates, tiles or rams is planned register by
  register (trial C2).
* Top finish: the swap session makes threshold-voltage swaps only, and
  where setup still misses it swaps the clock buffers of the early capture
  registers to a slower threshold voltage (a faster one for hold), with
  no wire changed; in T17 four clock buffers to RVT took setup from
  -17.9 to +3.8 ps by the flow's figures (+4.0 ps at sign-off).
* Tile ECO: V1 obstructions 30 nm wide frame every cut that a clock gate
  draws in its pins while the ECO's detailed router runs, and are taken
  off afterwards, so that no router via lands beside a gate's own cut
  (trial G2; R15 routes clean and passes drc at both levels).
* Top swap session: the clock step's hold swaps read an SRAM's ``clk`` pin
  and slow the launching register's clock buffer, and a data-path step
  swaps the cells of a remaining hold miss one flavour slower (trial F3).
  In T19 neither hold step had a miss to repair, and the setup step
  swapped two clock buffers (setup -11.0 to +4.5 ps by the flow's
  figures, +4.3 ps at sign-off).
* SRAM setup and hold values carry a 10% derate. Every figure that ends at
  an SRAM pin rests on the kit's typical-only model.
* Tile timing views carry the earliest clock-to-output and the derated
  setup and hold requirement, and ``make check-model`` fails when the model
  reads hold more than 10 ps better than flat timing. On R11 in T14
  every hold path is within 5.9 ps of flat timing at SS and FF; setup
  reads up to 62.5 ps better on the model at SS, so a parent keeps setup
  margin on paths into the tiles.
* The flat checks read the top's and the tiles' parasitics joined at the
  tile pins, and flat timing runs in shift mode too.
* The ``group_valid`` mutant of the packer is proved equivalent at the
  accumulator (``make formal``, run F1).

What changed, with the run that measured it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - measured on
   * - clock gates copied beside every 40 registers, ICGx4DC
     - R10: register spread 43.4 ps at SS and 36.1 ps at FF (R9: 50.3 and
       48.9); R11: sign-off ``clock_skew_ns`` 38.8 ps (R9: 53.2)
   * - clock gates moved apart at the clock tree stage
     - R11: no V1 spacing marker (R10: 2)
   * - buffers of over 80 loads doubled in the tile's ECO
     - R11: electrical passes at FF (R10: 328.1 ps on ``net1346``)
   * - tile taps with the top's master
     - T14: top lvs 7 of 7, wells included
   * - ECO clock round: no group moved up the tree, target kept within the
       port bound of the groups that cannot move
     - T14: port registers 38.6 ps from their mean by the flow's measure
       (T13: 47.1 ps); insertion 579.9 ps (T13: 616.1 ps)
   * - SRAM setup and hold values derated by 10%
     - T14: hold met at FF (sign-off)
   * - tile views with the earliest clock-to-output and derated checks
     - R9 in T12: tile-to-tile hold within 2.2 ps of flat
   * - flat checks on parasitics joined at the tile pins, in both modes
     - T12: skew over both levels 91.6 ps at SS
   * - ``group_valid`` mutant proved equivalent
     - run F1

Open after the fourth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This list is kept as it stood after the fourth build. The fifth build
closed its first item (the clean build, with drc passing at both levels)
and its fourth (hold at FF, +4.3 ps in T19); its other items are carried
into the list of the fifth build above.

* A clean build of both levels with commits 314b464 (the tile ECO's via
  keep-outs) and 1d0bfe5 (the swap session's hold steps) has not been
  made; each fix was tried only on the fourth build's databases (trials G2
  and F3). The top's drc on a tile with keep-outs was not run, and the
  windows that no draw took were not checked.
* Skew over both levels: 120.2 ps at SS in T18, and 107.6 ps at SS and
  56.6 ps at FF on the joined parasitics (``make check-clocks`` on T17;
  T14: 123.3 ps), from the
  earliest tile register in ``u_tile_r1_c0`` at 455.4 ps to the latest top
  register at 563.0 ps; 132.2 ps at SS by the flow's figures from the tile
  models. The clock round keeps the
  port registers within their bound of the drain's word-gate groups that
  no pad brings earlier, so every top register lies after the tiles'
  window. Trial X8 adds two pads on each tile clock pin and read 83.8 ps
  on T13 by the flow's measure (``runs/top_closure.rst``); it is not in
  this release.
* The tile's register spread misses its budget of 30 ps at SS (sign-off's
  ``clock_skew_ns`` 34.0 ps on R12 and R13, 32.7 ps on R14).
* Hold at FF on the top is +0.6 ps by sign-off in T17 and -10.6 ps in
  T18, both into the weight bank's ``u_values_high``; the ECO's clock slew
  step, which splits leaves after the last hold repair, is the cause found
  in T18. Trial F3 reads +4.3 ps. Setup on the top reads +0.3 ps at SS in
  T18 and F3: the swap session's setup step stops at zero, so there is no
  margin.
* Why T16's incremental global route did not end in 82 minutes was not
  traced; T17 ran the ECO of commit fcbe478, whose clock round plans that
  leaf register by register, on the same routed database, and its route
  ended.

Closed in the third build: the top's clock slew (80.3 ps at TT in T14,
43.4 ps in T17) and setup on ``wgt_valid`` (-16.2 ps in trial C3, +4.0 ps
in T17).

Release 1.1
-----------

Release 1.1 is the same design as 1.0 at LANES 5 with the RTL change of
commit 39d42b8 (the fill strobes select the decremented buffer count), the
tile's port-buffer ECO (run R8's flow) and the top's closure flow of runs
T7 to T11. **Release 1.1 is not signed off at the top.** The tile signs
off, in its record run and in its ``--release`` run. The top's record run
fails ``clocks`` on the port register skew (50.3 ps at SS and 46.2 ps at TT
against 44.45) and leaves lvs open on its wells item, the 'tool:' row
below. Every other check passes. A release run admits nothing open.

Build and runs
~~~~~~~~~~~~~~

Every figure in this section comes from one build, made by ``make signoff
SIGNOFF_FLAGS=--record`` with 8 threads in a clean checkout whose ``build/``
was a link to an empty folder: tile run R9 and top run T12. The checkout
started at commit 3c54b1f and was fast-forwarded while the build ran, each
time before make reached a file that the pull changed:

.. list-table::
   :header-rows: 1

   * - pulled to
     - files changed
     - where the build was
   * - ccbaf05
     - ``flow/top/eco.tcl``, ``flow/top/slew_fix.tcl``
     - the tile's placement
   * - e98b602
     - ``flow/top/finish.tcl``
     - the top's global-route stage
   * - db97fb9
     - ``flow/top/finish.tcl``, ``flow/top/swap.tcl``, ``flow/top/backend.mk``
     - the top's first ECO round
   * - d26e6c3
     - ``signoff/pending``
     - the tile's sign-off run

So the flow is that of d26e6c3, except that make had read
``flow/top/backend.mk`` at 3c54b1f, whose finish stage does not list
``flow/top/swap.tcl`` among its stamp's inputs (the stage runs it either
way). The tile came out identical to R8 (the same netlist, DEF and timing
views). The release runs (``signoff run --release``) were made on the same
databases after the record runs, each with its own output folder. The
build ran 4 hours 22 minutes from the first synthesis to the end of the own
checks; ``make`` ended with an error, as it does when a sign-off run or an
own check fails. ``make handoff`` then wrote 21 views and the manifest, and
``make check-model`` compared the tile's Liberty views with flat timing
(the integration notes give both).
After the pull to db97fb9, ``make handoff`` found the finish stage's stamp
changed (its list of inputs had gained ``flow/top/swap.tcl``, whose content
had not changed since the stage ran) and began the stage again; it was
stopped before it wrote anything, and the stamp's date was set back so that
make would take the finished stage as it stood.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - tile (R9)
     - top (T12)
   * - ``make signoff``, record run
     - SIGNOFF PASS: 27 passed
     - SIGNOFF FAIL: 27 passed, failed clocks, open lvs
   * - ``signoff run --release``
     - SIGNOFF PASS: 28 passed
     - SIGNOFF FAIL: 28 passed, failed lvs and clocks

A release run honours no pending row, so the lvs wells item fails there;
the top's release run passes every other check but the port register skew,
and its record check passes against the record run's figures.

The build against the targets:

Every figure below comes from the release 1.1 build (tile R9, top T12,
flow of commit d26e6c3): sign-off figures from its record runs, own-check
figures from the own checks of the same ``make signoff``. The shift-mode
flat timing row comes from a later ``make check-flat-timing`` on the same
build's files.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - compute clock, tile
     - 889 ps
     - setup +10.8 ps at SS, hold +3.3 ps at FF (sign-off)
     - R9
   * - compute clock, top
     - 889 ps
     - setup +15.5 ps at SS, hold +1.7 ps at FF (sign-off)
     - T12
   * - tile-to-tile pin offsets
     - all zero
     - 2,319 pairs at zero
     - T12
   * - flat timing, tile to tile
     - setup and hold met at SS and FF
     - met on joined parasitics; worst hold +41.3 ps at FF, worst setup +133.8 ps at SS
     - T12
   * - flat timing, top to tile and tile to top
     - setup and hold met at SS and FF
     - met on joined parasitics; worst hold +1.0 ps at FF (``col_wgt[420]`` into ``u_tile_r0_c2``), worst setup +156.7 ps at SS
     - T12
   * - flat timing, shift mode
     - setup and hold met at SS and FF
     - met; worst scan hop setup +699.4 ps at SS (``u_tile_r0_c3`` to ``scan_out[0]``), +4,590.9 ps tile to tile; worst hold +1.7 ps at FF
     - T12
   * - clock insertion at SS
     - at most 595 ps
     - 567.7 ps; neighbouring tile clock pins within 20.2 ps
     - T12
   * - clock skew, both levels
     - at most 100 ps
     - 91.6 ps at SS on joined parasitics (109.7 ps on separate files; T9: 117.0 ps)
     - T12
   * - port register skew, top
     - at most 44.45 ps
     - 50.3 ps at SS, 46.2 ps at TT, 43.5 ps at FF (sign-off; T11: 41.2 ps)
     - T12
   * - slew, top
     - at most 320 ps
     - worst 293.5 ps at SS (sign-off)
     - T12
   * - static IR drop, tile
     - 1.0%
     - 0.42% on VDD, 0.59% on VSS
     - R9
   * - static IR drop, top
     - 2.0%
     - 1.86% on VDD, 1.86% on VSS (sign-off)
     - T12
   * - SLVT share
     - at most 35% per level
     - tile 5.5%, top 2.0% (final netlists)
     - R9, T12
   * - sustained throughput, random 2:4
     - at least 950 per 1,000 cycles
     - 979
     - T12 bench
   * - power, workload at TT
     - 
     - tile 21.3 mW, top 282.0 mW
     - R9, T12
   * - mutants, tile
     - at least 85% of all, 70% of control
     - 30 of 30, 19 of 20
     - R9
   * - sign-off verdict, tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 28 passed
     - R9
   * - sign-off verdict, top
     - SIGNOFF PASS
     - SIGNOFF FAIL, 27 passed; failed clocks (port register skew); open lvs (the 'tool:' row)
     - T12
   * - release run, top
     - SIGNOFF PASS
     - SIGNOFF FAIL, 28 passed; failed lvs (the 'tool:' row; a release run honours no pending row) and clocks (port register skew); the record check passes
     - T12

Run T11 (working build, the same flow) passed every check of its sign-off
run but the record: setup +11.8 ps, hold +1.9 ps, port register skew
41.2 ps (``runs/top_closure.rst``).

Closed
~~~~~~

- Tile: every check of its sign-off run and its release run (setup
  +10.8 ps at SS, hold +3.3 ps at FF, drop 0.42% on VDD and 0.59% on VSS,
  mutants 30 of 30 and 19 of 20, coverage 100% of lines and 99.0% of
  branches).
- Top sign-off: setup +15.5 ps at SS (``wgt_data[251]`` into the weight
  bank), hold +1.7 ps at FF (a weight ram's write data), no pin over the
  slew limit (worst 293.5 ps), drop 1.86% on both supplies, DRC, routing,
  grid, power (282.0 mW), crossings, constraints, exceptions, bench,
  coverage, mutants, gate-level simulation and equivalence.
- Pin offsets: all 2,319 tile-to-tile mating pairs at zero.
- Flat timing at SS and FF: every tile-to-tile path (worst hold +42.2 ps
  at FF, worst setup +143.0 ps at SS) and every top-to-tile and
  tile-to-top path (worst hold +17.9 ps at FF, ``col_wgt[392]`` into
  ``u_tile_r0_c2``; worst setup +184.0 ps at SS).
- Clock insertion 567.7 ps at SS against 595; neighbouring tile clock
  pins within 20.2 ps against 30.
- SLVT share 5.5% (tile) and 2.0% (top), utilization, scan shift on all
  4 tile and 12 top chains, four-state simulation, and the scan-out proof
  (96 through-points, none live).

Open
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top port register skew
     - 50.3 ps at SS and 46.2 ps at TT against 44.45 (43.5 ps at FF passes)
     - eleven write-data registers of ``u_wgt_bank.g_buffer[0].u_index``
       on one leaf of the north-west feed read 531.4 ps against a mean of
       481.1 ps; the ECO's clock round balances towards the tiles' window
       and not the port registers' mean. Run T11, the same flow in the
       working build, read 41.2 ps and passed.
   * - clock skew over both levels (own check)
     - 109.7 ps at SS against 100
     - tile registers from 458.0 ps, the latest top registers at
       567.7 ps; gated groups sit six stages below their region's tap
   * - top lvs wells
     - 1,376 n-wells named
     - tool: they lie inside the tiles, whose own lvs finds them tapped

Not run
~~~~~~~

- A second build of the same commit, to measure how far the ECO's results
  vary between builds (T11 and T12 differ from the first ECO round on).
- Silicon-accurate SRAM timing: the SRAMs have a typical view only, so
  every path through them, their power and the drop they draw are
  estimates.

Release 1.0
-----------

Release 1.0 is the eight-tile array of the two-sided 2:4-sparse FP8 tensor
core at LANES 5, hardened as ``stc_tile`` and ``stc_top`` on ASAP7 for a
889 ps compute clock and a 2.0 ns fabric clock. **Release 1.0 is not signed
off.** Both levels were built to GDS and judged by the sign-off command, and
both verdicts are SIGNOFF FAIL. The misses are listed below with their
figures and causes.

Build and runs
~~~~~~~~~~~~~~

Every figure in this section comes from one build, made by ``make signoff``
in a clean checkout of commit 5628cf5 with 8 threads: the tile run R6 and the
top run T6 (``runs/tile_rebuild.rst``, ``runs/top_closure.rst``). The first
``make signoff`` built both levels and stopped, because the sign-off command
refuses ``--release`` and ``--record`` together. ``make signoff
SIGNOFF_FLAGS=--record`` then ran both sign-off runs and the project's own
checks on the same databases, and wrote ``runs/signoff.csv``. The own checks
stopped at the flat timing failure, so the scan-out proof and the clock
check were run after it with ``make -k check-scan-out check-clocks``. The
release runs (``signoff run --release``) were made last on the same
databases, each with its own output folder.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
   * - cells after synthesis
     - 28,189
     - 20,539
   * - die
     - 95.04 x 95.04 um (9,032.6 um2)
     - 513.648 x 315.36 um (161,984 um2)
   * - macros
     - none
     - eight tiles, ten SRAMs
   * - scan chains
     - four, 1,863 to 1,864 registers
     - twelve, 65,826 registers in all
   * - hand-off views
     - GDS, LEF, netlist, SPEF at SS and FF, SDC by mode, Liberty at SS, TT and FF, pin order
     - GDS, LEF, netlist, SPEF at SS and FF, SDC by mode, Liberty at SS and FF

``make handoff`` writes the views and a manifest with each file's size,
checksum and commit; in the release build it wrote 21 files. The SPEF at SS
and at FF are the same file, because the sign-off extraction uses one set
of RC rules for both corners. The interfaces are in the interface specification and
the integration notes.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - tile (R6)
     - top (T6)
   * - ``make signoff``, record run
     - SIGNOFF FAIL: 25 passed, failed slack and electrical
     - SIGNOFF FAIL: 22 passed, failed gatesim and electrical, open ir, lvs, slack, clocks and levels
   * - ``signoff run --release``
     - SIGNOFF FAIL: 26 passed, failed slack and electrical
     - SIGNOFF FAIL: 23 passed, failed gatesim, ir, lvs, slack, clocks, electrical and levels

A release run honours no pending row, so every open item of the record run
fails there, the lvs wells item among them. The top's gatesim failure is a
stale pending row: the gate-level bench
passes from every start state, and the sign-off command fails the row
because nothing fails under it. The row has been removed since.

The build against the targets:

Every figure below comes from the build of commit 5628cf5 (R6 and T6) unless
the run column names another. Sign-off figures are from the record run,
own-check figures from ``make signoff``'s own checks.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - compute clock, tile
     - 889 ps
     - setup -3.5 ps at SS, hold +2.8 ps at FF (sign-off)
     - R6
   * - compute clock, top
     - 889 ps
     - setup -16.1 ps at SS, hold -3.2 ps at FF (sign-off)
     - T6
   * - tile-to-tile pin offsets
     - all zero
     - 2,319 pairs at zero
     - T6
   * - flat timing, tile to tile
     - setup and hold met at SS and FF
     - met; worst hold +42.5 ps at FF, worst setup +129.0 ps at SS
     - T6
   * - flat timing, top to tile and tile to top
     - setup and hold met at SS and FF
     - hold misses on two scan inputs (-17.3 ps at SS, -12.9 ps at FF); every other path met, worst hold +12.7 ps at FF
     - T6
   * - clock insertion at SS
     - at most 595 ps
     - 567.1 ps
     - T6
   * - clock skew, both levels
     - at most 100 ps
     - 112.2 ps at SS
     - T6
   * - neighbouring tile clock pins
     - within 30 ps
     - 20.2 ps at SS
     - T6
   * - port register skew, top
     - at most 44.45 ps
     - 50.5 ps at SS
     - T6
   * - static IR drop, tile
     - 1.0%
     - 0.42% on VDD, 0.59% on VSS
     - R6
   * - static IR drop, top
     - 2.0%
     - 2.31% on VDD, 2.13% on VSS
     - T6
   * - sustained throughput, random 2:4
     - at least 950 per 1,000 cycles
     - 979
     - T6 bench
   * - tile cells
     - about 27,000
     - 28,189 (synthesis)
     - R6
   * - top cells of its own
     - about 14,000
     - 20,539 (synthesis)
     - T6
   * - tile utilization
     - 58%
     - 58.6% at the floorplan
     - R6
   * - SLVT share
     - at most 35% per level
     - tile 5.5%, top 2.2% (final netlists)
     - R6, T6
   * - power, workload at TT
     - 
     - tile 21.3 mW, top 281.1 mW
     - R6, T6
   * - RTL coverage, tile
     - 90% lines and branches
     - 100% and 99.0%
     - R6
   * - mutants, tile
     - at least 85% of all, 70% of control
     - 30 of 30, 19 of 20
     - R6
   * - sign-off verdict, tile
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, electrical); release run the same
     - R6
   * - sign-off verdict, top
     - SIGNOFF PASS
     - SIGNOFF FAIL (gatesim row, electrical; open ir, lvs, slack, clocks, levels)
     - T6
   * - release run, tile
     - SIGNOFF PASS
     - SIGNOFF FAIL: 26 passed; slack, electrical
     - R6
   * - release run, top
     - SIGNOFF PASS
     - SIGNOFF FAIL: 23 passed; gatesim, ir, lvs, slack, clocks, electrical, levels
     - T6

Closed
~~~~~~

- Pin offsets: all 2,319 tile-to-tile mating pairs at zero (``make
  check-pin-offsets``).
- Tile-to-tile timing, flat: every path meets setup and hold at SS and FF,
  worst hold +42.5 ps at FF (``act`` hop, ``u_tile_r1_c1`` to
  ``u_tile_r1_c2``), worst setup +129.0 ps at SS (``res`` hop).
- Top-to-tile and tile-to-top timing, flat, except the two scan inputs
  below: worst top-to-tile hold +12.7 ps at FF (``act``), worst tile-to-top
  hold +23.6 ps at FF (``res``).
- Clock insertion 567.1 ps at SS against 595 (``make check-clocks``);
  neighbouring tile clock pins within 20.2 ps against 30.
- Gate-level simulation at both levels, bench, coverage and mutants (tile 30
  of 30 and 19 of 20, one control mutant listed as a gap), equivalence, DRC,
  routing, grid, power, crossings, constraints and exceptions.
- Tile: static drop 0.42% on VDD and 0.59% on VSS against 1.0%; clock checks.
- Scan: every chain of both levels shifts a pattern through on the final
  netlists (``make check-scan-shift``), and the scan-out false path is proved
  (``make check-scan-out``: 96 through-points, none live).

Open
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - tile setup
     - -3.5 ps at SS, 3 endpoints (``res_in[54]`` to ``res_out[45]_reg``)
     - the ECO met +4.2 ps with the cells it had touched timed without wires
   * - tile slew
     - 0.352 ns against 0.32 on 32 pins
     - one placement BUFx10 with 86 loads, not repaired after routing
   * - tile port buffer
     - ``scan_in[2]`` reaches an SI pin directly
     - the scan stitch joins each chain's first SI pin to its port after
       ``buffer_ports``, and hold repair had buffered the other three scan
       inputs only (found on R7's databases after the release; these notes
       first blamed a setup repair)
   * - top setup
     - -16.1 ps at SS, 7 endpoints (``wgt_valid``, ``act_valid`` into the sequencer)
     - the strobe ran through the count's 8-bit borrow chain (153 ps) after
       240 um of wire from ``wgt_valid``; with the sign-off's 5% early and
       late derates the capture register read 433.5 ps against 507.1 ps at
       the port budgets' reference register, though both sit near 500 ps
       without derates (first read as a clock balance that moved; corrected after
       the release)
   * - top hold
     - -3.2 ps at FF, 2 endpoints (activation feeder SI)
     - routing every net again after the ECO's repair moved hold by up to
       13 ps against its 10 ps margin
   * - top slew
     - 0.329 ns against 0.32 on 18 pins
     - one placement BUFx10 with 66 loads
   * - top static drop
     - 2.31% on VDD, 2.13% on VSS against 2.0%
     - a ram clock buffer at the north core edge
   * - top port register skew
     - 50.5 ps against 44.45
     - two drain registers clocked late
   * - clock skew, both levels
     - 112.2 ps at SS against 100
     - drain groups up to 567.1 ps against tile registers from 454.9 ps
   * - flat timing, scan inputs
     - hold -17.3 ps at SS and -12.9 ps at FF on the top's ``scan_in[6]`` (and ``scan_in[2]``)
     - the tile's missing port buffer on ``scan_in[2]``
   * - top lvs wells
     - 1,376 n-wells named
     - tool: they lie inside the tiles, whose own lvs finds them tapped
   * - top levels
     - the tile's run fails
     - as the tile items above

The tile ECO of commit 2a2f70c (slew repair on extracted wires, a 10 ps
setup margin, no buffer removal) was run on R6's routed database as run R7.
Its whole sign-off run passes slack (setup +12.7 ps, hold +4.2 ps) and every
other check but the ``scan_in[2]`` port buffer and the record, which it was
not allowed to write. R7 is not part of 1.0: the top was built on R6.

After 1.0
~~~~~~~~~

Runs made after the release, in the working build (8 threads), are not part
of 1.0; release 1.1 above followed them.

- Tile R8 (commit a0a10ca, R6's routed database through an ECO that puts a
  buffer on every input port whose single load is not a buffer): SIGNOFF
  PASS in its record run and in its ``--release`` run (28 passed each; setup
  +10.8 ps at SS, hold +3.3 ps at FF, drop 0.42% and 0.59%).
- Top T7 (commit c2412ac, on R8, from synthesis with the sequencer change of
  commit 39d42b8): SIGNOFF FAIL with 25 passed; slack (setup -19.4 ps at SS
  on ``wgt_data``, hold -0.8 ps at FF), drop 2.0094% on VDD, port register
  skew 58.6 ps and the record failed. Slew, gate-level simulation, levels
  and the drain's port skew now pass.
- Top T8 (commits 62d4910 and 0b3bb51, from the clock tree stage of T7):
  SIGNOFF FAIL with 27 passed; only slack fails (setup -3.9 ps at SS on 11
  ``wgt_data`` endpoints, hold -15.5 ps at FF on 48 write-data pins of
  ``u_wgt_bank.g_buffer[0].u_index.u_ram``), and the lvs 'tool:' row stays
  open. Drop 1.86% on both supplies, port register skew 41.2 ps. The own
  checks on T8 fail on the skew over both levels (112.3 ps) and on two hold
  paths in flat timing at FF (-4.5 and -3.2 ps). No ``--release`` run,
  hand-off build or clean-checkout ``make signoff`` was made on T8.
- Top T9 (commit b1b4208, T8's routed database through a new ECO stage: a
  clock round that also moves the ram clock buffers, then a repair round
  with extra hold margin at the tiles' boundary, with the SDC read after
  the parasitics as at sign-off): SIGNOFF FAIL with 26 passed. Electrical
  fails on five pins over the 320 ps slew limit at SS (worst 344.2 ps);
  slack is open with setup -13.7 ps at SS on 10 ``wgt_data`` endpoints,
  while hold at FF passes (+6.2 ps); the lvs 'tool:' row stays open with
  signoff 1.6d. Drop 1.86%, port register skew 41.2 ps. The own checks on
  T9 pass flat timing at SS and FF (worst boundary hold +4.6 ps at FF) and
  fail only the skew over both levels (117.0 ps). A hand-off build and the
  model check were run on R8 and T9; no ``--release`` run or
  clean-checkout ``make signoff`` was made.

Not run
~~~~~~~

- A top built on R7, and a top ECO with slew repair.
- The drop map of T6.
- Any run with the port buffer kept through the tile's clock tree and route
  stages.
- Silicon-accurate SRAM timing: the SRAMs have a typical view only, so
  every path through them, their power and the drop they draw are estimates.
