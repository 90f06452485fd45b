# Lundy-STC

Lundy-STC is the eight-tile array of a two-sided 2:4-sparse FP8 (E4M3) tensor
core for ASAP7 at 1.125 GHz. Dense activations are pruned to two of every four
values on the fill path, weights arrive compressed, and each PE intersects the
two index sets, packs the matched pairs into five multiply lanes and sums the
products exactly in 49-bit fixed point before a round-to-nearest-even
conversion to FP32. The design is hardened as `stc_tile` (a logic-only
partition of four PEs, placed eight times in a 2 x 4 array) and `stc_top`
(ten SRAMs, pruner, sequencer, feeders, drain and AHB-Lite registers).

![Top level routed (run T19, release 1.2)](runs/img/top_route_t19.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (structure, clocking, floorplan, budgets). The
review of the plan is `doc/design_review.rst`, the test plan
`doc/verification.rst`, the integrator's reference `doc/integration.rst`,
the release notes `doc/release.rst`, and the runs are recorded in `runs/`.

## Status

**Release 1.2 signs off both levels.** The fifth release 1.2 build is
`make signoff SIGNOFF_FLAGS=--record` with 12 threads in a clean checkout
of commit 444fe46 (tile R15, top T19), with `build/` linked to an empty
folder and nothing pulled into the checkout while it ran
(`doc/release.rst`).

- stc_tile: record run SIGNOFF PASS, 27 passed; release run SIGNOFF
  PASS, 28 passed. Setup +3.3 ps at SS, hold +6.0 ps at FF.
- stc_top: record run SIGNOFF PASS, 29 passed, lvs and drc included;
  release run SIGNOFF PASS, 30 passed. Setup +4.3 ps at SS, hold +4.3
  ps at FF, port registers within 25.4 ps of their mean at every corner.
- Own checks of the same `make signoff`: SLVT share, utilization, pin
  offsets, four-state simulation, scan shift, flat timing at SS and FF in
  both modes, the scan-out proof, clock insertion and the neighbouring
  tile clock pins pass. The skew over both levels misses at SS (116.2 ps
  against 100; 71.7 ps at FF), which ended `make signoff` with exit
  status 2.
- `make handoff` (21 views and the manifest) and `make check-model`
  (every hold path within 6.1 ps of flat timing at SS and FF, bound 10
  ps; setup up to 30.1 ps better on the model at SS) ran in the build's
  checkout on the same databases.

Two targets stay open in `signoff/pending`, each after more than three
different attempts, with their best figures and what limits them: the
skew over both levels (best 107.6 ps at SS, in the third build's T17; the
top's registers lie later than the tiles' window because the port
registers are held within their bound of the drain's word-gate groups),
and the tile's register clock spread against the plan's budget of 30 ps
(35.3 ps in R15, best 32.7 ps in R14; the far leaves read later on
routed wires than the tree builder plans).

Five release 1.2 builds were made. The first four did not sign off the
top: the first on clock slew, the second did not finish its top, and the
third and fourth on V1.S.2 markers where the detailed router put a via
beside the cut that an ICGx4DC draws in its CLK pin (the fourth also on a
hold miss into a weight RAM). The tile's ECO now keeps V1 obstructions
around every clock gate's pin cuts while it routes, and the top's swap
session reads an SRAM's clock pin; both fixes are in the fifth build.
The earlier builds' tables follow the fifth build's below.

Release 1.2 changes, each with the run that measured it:

- Tile clock tree: the clock gates are copied beside every 40 of their
  registers, swapped to ICGx4DC, and moved apart at the clock tree stage
  so that no two stand side by side or stacked. Sign-off clock skew inside
  the tile falls from 53.2 ps (R9) to 38.8 ps (R11) and 34.0 ps (R12 and
  R13), against a budget of 30 ps, and the insertion by 34 ps. R10's two V1 spacing markers are gone
  in R11 (`runs/tile_rebuild.rst`).
- Tile ECO: a buffer that drives more than 80 loads gets a second copy on
  the same input, so no stage is added; R10's slew miss at FF (328.1 ps on
  one net of 85 loads) is gone in R11.
- Tile taps: the tile uses the top's tap master, `TAPCELL_ASAP7_75t_R`,
  and the top's lvs now passes its wells item (T14). The 'tool:' row is
  gone.
- Top clock: the ECO's clock round no longer moves groups up the tree,
  which loaded the trunk nets and made the drain's groups later (trials
  X6 and T13). Its target stays within the port bound of the groups that
  cannot move. T14's port register skew reads 29.2 ps at sign-off
  (T12: 50.3 ps) and its insertion 579.9 ps by the flow's figures.
- Top clock pins: the ECO splits every clock net with a clock pin above
  50 ps at SS, or sizes up its driver; the worst clock pin reads 43.4 ps
  at TT in T17 (T14: 80.3 ps against 60). A clock-round leaf whose buffer
  also drives buffers, gates, tiles or rams is planned register by
  register (trial C2).
- Top finish: the swap session makes threshold-voltage swaps only, and
  where setup still misses it swaps the clock buffers of the early capture
  registers to a slower threshold voltage (a faster one for hold), with
  no wire changed; in T17 four clock buffers to RVT took setup from
  -17.9 to +3.8 ps by the flow's figures (+4.0 ps at sign-off).
- Tile ECO: V1 obstructions 30 nm wide frame every cut that a clock gate
  draws in its pins while the ECO's detailed router runs, and are taken
  off afterwards, so that no router via lands beside a gate's own cut
  (trial G2; R15 routes clean and passes drc at both levels).
- Top swap session: the clock step's hold swaps read an SRAM's `clk` pin
  and slow the launching register's clock buffer, and a data-path step
  swaps the cells of a remaining hold miss one flavour slower (trial F3).
  In T19 neither hold step had a miss to repair, and the setup step
  swapped two clock buffers (setup -11.0 to +4.5 ps by the flow's
  figures, +4.3 ps at sign-off).
- SRAM setup and hold values carry a 10% derate. Every figure that ends at
  an SRAM pin rests on the kit's typical-only model.
- Tile timing views carry the earliest clock-to-output and the derated
  setup and hold requirement, and `make check-model` fails when the model
  reads hold more than 10 ps better than flat timing. On R11 in T14
  every hold path is within 5.9 ps of flat timing at SS and FF; setup
  reads up to 62.5 ps better on the model at SS, so a parent keeps setup
  margin on paths into the tiles.
- The flat checks read the top's and the tiles' parasitics joined at the
  tile pins, and flat timing runs in shift mode too.
- The `group_valid` mutant of the packer is proved equivalent at the
  accumulator (`make formal`, run F1).

### Release 1.2 against the targets

Every figure below comes from the fifth release 1.2 build (tile R15, top
T19, commit 444fe46): sign-off figures from its record runs, own-check
figures from the own checks of the same `make signoff`. Figures that end
at an SRAM pin rest on the kit's typical-only SRAM model.
`runs/signoff.csv` holds the figures of these record runs.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +3.3 ps at SS, hold +6.0 ps at FF (sign-off) | R15 |
| compute clock, top | 889 ps | setup +4.3 ps at SS, hold +4.3 ps at FF (sign-off) | T19 |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero | T19 |
| flat timing, tile to tile | setup and hold met at SS and FF | met on joined parasitics in both modes; worst hold +41.7 ps at FF, worst setup +141.1 ps at SS | T19 |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | met in both modes; worst hold +9.7 ps at FF (`col_wgt[459]_reg` into `u_tile_r0_c2`), worst setup +245.2 ps at SS | T19 |
| flat timing, top's own paths | setup and hold met at SS and FF | met in both modes; worst setup +4.4 ps at SS, worst hold +4.3 ps at FF | T19 |
| clock insertion at SS | at most 595 ps | 574.5 ps at SS on the joined parasitics (own check); neighbouring tile clock pins within 21.4 ps | T19 |
| clock skew, both levels | at most 100 ps | 116.2 ps at SS (fails), 71.7 ps at FF on the joined parasitics (own check) | T19 |
| port register skew, top | at most 44.45 ps (sign-off), 35 ps (plan) | 25.4 ps at SS, 16.7 ps at TT, 17.8 ps at FF (sign-off) | T19 |
| clock slew, top | at most 60 ps at TT | 46.0 ps at `act_wr_values[214]_reg/CLK`, no pin over (sign-off) | T19 |
| clock skew inside the tile | 30 ps at SS (plan's budget) | 35.3 ps (sign-off `clock_skew_ns`), misses | R15 |
| static IR drop, tile | 1.0% | 0.53% (sign-off) | R15 |
| static IR drop, top | 2.0% | 1.98% (sign-off) | T19 |
| SLVT share | at most 35% per level | tile 6.7%, top 1.9% (final netlists) | R15, T19 |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 979 | T19 bench |
| power, workload at TT | | tile 22.7 mW, top 293.5 mW | R15, T19 |
| cells, both levels | about 230,000 | 230,747 logic cells over eight tiles and the top (sign-off `all_levels_cells`) | T19 |
| sign-off verdict, tile | SIGNOFF PASS | record run SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 28 passed | R15 |
| sign-off verdict, top | SIGNOFF PASS | record run SIGNOFF PASS, 29 passed | T19 |
| release run, top | SIGNOFF PASS | SIGNOFF PASS, 30 passed (lock, levels and record 17 of 17 compared), in two runs with their own output folders, at 3 and at 10 threads | T19 |
| timing model of the tile | hold within 10 ps of flat timing | every hold path within 6.1 ps of flat timing at SS and FF (`make check-model`, bound 10 ps); setup up to 30.1 ps better on the model at SS | R15, T19 |

### Release 1.2, third build, against the targets

Figures from the third release 1.2 build (tile R13, top T17, commit
7d00f05), which signed off its tile and failed the top's drc only.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +5.7 ps at SS, hold +5.0 ps at FF (sign-off) | R13 |
| compute clock, top | 889 ps | setup +4.0 ps at SS, hold +0.6 ps at FF (sign-off) | T17 |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero | T17 |
| flat timing, tile to tile | setup and hold met at SS and FF | met on joined parasitics in both modes; worst hold +33.7 ps at FF, worst setup +124.3 ps at SS | T17 |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | met in both modes; worst hold +8.7 ps at FF (`col_wgt[562]_reg` into `u_tile_r0_c3`), worst setup +279.8 ps at SS | T17 |
| flat timing, top's own paths | setup and hold met at SS and FF | met in both modes; worst setup +1.9 ps at SS (`wgt_valid` into `u_sequencer.buffer_ok_reg`; sign-off +4.0 ps), worst hold +0.6 ps at FF | T17 |
| clock insertion at SS | at most 595 ps | 563.0 ps at SS on the joined parasitics (own check); neighbouring tile clock pins within 21.3 ps | T17 |
| clock skew, both levels | at most 100 ps | 107.6 ps at SS (fails), 56.6 ps at FF on the joined parasitics (own check); the flow's figure from the tile models reads 132.2 ps at SS | T17 |
| port register skew, top | at most 44.45 ps (sign-off), 35 ps (plan) | 23.5 ps at SS, 19.1 ps at TT, 22.0 ps at FF (sign-off) | T17 |
| clock slew, top | at most 60 ps at TT | 43.4 ps at `act_west[1180]_reg/CLK`, no pin over (sign-off) | T17 |
| clock skew inside the tile | 30 ps at SS (plan's budget) | 34.0 ps (sign-off `clock_skew_ns`), misses | R13 |
| static IR drop, tile | 1.0% | 0.52% (sign-off) | R13 |
| static IR drop, top | 2.0% | 1.98% (sign-off) | T17 |
| SLVT share | at most 35% per level | tile 6.8%, top 2.3% (final netlists) | R13, T17 |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 979 | T17 bench |
| power, workload at TT | | tile 22.7 mW, top 293.7 mW | R13, T17 |
| sign-off verdict, tile | SIGNOFF PASS | record run SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 28 passed | R13 |
| sign-off verdict, top | SIGNOFF PASS | record run SIGNOFF FAIL, 28 passed; failed drc only (2 V1.S.2 markers of the tile's layout, in two tile copies) | T17 |
| release run, top | SIGNOFF PASS | SIGNOFF FAIL, 29 passed; failed drc only (the same 2 markers); lock, levels and record pass | T17 |

### Release 1.2, fourth build, against the targets

Figures from the fourth release 1.2 build (tile R14, top T18, commit
0fc3ed6): sign-off figures from its record runs, own-check figures from
the own checks of the same `make signoff` (which stopped at flat timing
at FF) and from `make check-clocks` run afterwards on the same databases
from a checkout of the same commit. Figures that end at an SRAM pin rest
on the kit's typical-only SRAM model.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +5.4 ps at SS, hold +4.5 ps at FF (sign-off) | R14 |
| compute clock, top | 889 ps | setup +0.3 ps at SS, hold -10.6 ps at FF into `u_wgt_bank.g_buffer[0].u_values_high.u_ram/wd_in[245]` (sign-off), fails | T18 |
| flat timing | setup and hold met at SS and FF | met at SS in both modes; the same hold miss at FF (-10.6 ps) | T18 |
| clock insertion at SS | at most 595 ps | 583.1 ps (own check) | T18 |
| clock skew, both levels | at most 100 ps | 120.2 ps at SS (fails); FF not run | T18 |
| port register skew, top | at most 44.45 ps (sign-off), 35 ps (plan) | 28.6 ps (sign-off) | T18 |
| clock skew inside the tile | 30 ps at SS (plan's budget) | 32.7 ps (sign-off `clock_skew_ns`), misses | R14 |
| sign-off verdict, tile | SIGNOFF PASS | record run SIGNOFF FAIL, 26 passed; failed drc only (1 V1.S.2 marker) | R14 |
| sign-off verdict, top | SIGNOFF PASS | record run SIGNOFF FAIL, 26 passed; failed drc (3 V1.S.2 markers inside tile copies), slack and levels | T18 |

### Release 1.2, first build, against the targets

Every figure below comes from the first release 1.2 build (tile R11, top T14,
flow of commit 9b07323): sign-off figures from its record runs, own-check
figures from `make own-checks` run on the build's databases from a
checkout of commit 495532a (the build's own checks stopped at the scan
shift check, which lacked a model of ICGx4DC).

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +4.6 ps at SS, hold +6.5 ps at FF (sign-off) | R11 |
| compute clock, top | 889 ps | setup +8.1 ps at SS, hold +6.0 ps at FF (sign-off) | T14 |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero | T14 |
| flat timing, tile to tile | setup and hold met at SS and FF | met on joined parasitics; worst hold +38.6 ps at FF, worst setup +118.1 ps at SS | T14 |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | met; worst hold +12.6 ps at FF (`wgt` into `u_tile_r0_c2`), worst setup +236.2 ps at SS | T14 |
| flat timing, top's own paths | setup and hold met at SS and FF | in the build's own checks, hold missed at SS on `res_ready` to `res_valid_reg/D` (-28.6 ps in func mode, -28.9 ps in shift mode) where the top's sign-off reads +18.8 ps; with the reference pass of commit 28b6c4c on the same files: met, worst hold +17.2 ps at SS and +6.0 ps at FF, both modes | T14 |
| clock insertion at SS | at most 595 ps | 579.9 ps at SS, 383.3 ps at FF, on the joined parasitics (own check); neighbouring tile clock pins within 20.5 ps | T14 |
| clock skew, both levels | at most 100 ps | 123.3 ps at SS (fails), 66.2 ps at FF, on the joined parasitics (own check); the flow's figure from the tile models reads 147.0 ps at SS | T14 |
| port register skew, top | at most 44.45 ps | 29.2 ps (sign-off) | T14 |
| clock slew, top | at most 60 ps at TT | 80.3 ps at `act_wr_values[239]_reg/CLK`, 17 of 6,186 clock pins over (sign-off); the ECO's clock-pin step of commit 28b6c4c reads 59.1 ps at SS on T14's ECO database, not signed off | T14, C1 |
| clock skew inside the tile | 30 ps at SS (design plan's budget) | 38.8 ps (sign-off `clock_skew_ns`) | R11 |
| static IR drop, tile | 1.0% | 0.51% (sign-off) | R11 |
| static IR drop, top | 2.0% | 1.98% (sign-off) | T14 |
| SLVT share | at most 35% per level | tile 6.8%, top 2.2% (final netlists) | R11, T14 |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 979 | T14 bench |
| power, workload at TT | | tile 22.7 mW, top 293.6 mW | R11, T14 |
| sign-off verdict, tile | SIGNOFF PASS | release run SIGNOFF PASS, 28 passed; the build's record run failed drc and electrical on two stale pending rows only, and its repeat from commit 495532a reads SIGNOFF PASS, 27 passed | R11 |
| sign-off verdict, top | SIGNOFF PASS | record run SIGNOFF FAIL, 26 passed; failed levels (the tile's record verdict); open clocks (clock slew) | T14 |
| release run, top | SIGNOFF PASS | SIGNOFF FAIL, 29 passed; failed clocks only (clock slew); lock, levels and record pass | T14 |


### Release 1.1

Release 1.1 is one `make signoff SIGNOFF_FLAGS=--record` with 8 threads in
a clean checkout, with `build/` linked to an empty folder (tile run R9, top
run T12; `doc/release.rst`). It started at commit 3c54b1f and was
fast-forwarded to d26e6c3 four times while it ran, each time before make
reached a file that the pull changed, so its flow is that of d26e6c3.
The tile (R9, identical to R8) ends SIGNOFF PASS in its record run and its
release run. The top (T12) ends SIGNOFF FAIL with 27 passed: setup
(+15.5 ps at SS), hold (+1.7 ps at FF), slew, drop (1.86%), DRC and every
check of function pass; the port register skew misses (50.3 ps at SS
against 44.45, then listed in `signoff/pending` with its cause), and lvs
was open on the 'tool:' row.
The own checks of the same build pass flat timing at SS and FF on every
tile-to-tile, top-to-tile and tile-to-top path, pin offsets, SLVT share,
utilization, scan shift, four-state simulation, the scan-out proof and
clock insertion (567.7 ps at SS). The skew over both levels missed
(109.7 ps against 100) while the flat checks read the top's and the tiles'
SPEF files separately, and reads 91.6 ps at SS on the joined parasitics.
The flat timing check also runs in shift mode, where the scan hops from
tile to tile and to the top's `scan_out` ports get setup as well as hold;
on T12's sign-off files it passes every path at SS and FF in both modes.

Run T11, in the working build, was the same top flow resumed at the
clock tree stage. Against T9 and T10 it fixes, at their causes
(`runs/top_closure.rst`):

- setup on `wgt_data` into the weight bank: the global-route stage's hold
  repair now keeps to the dont-use list and reads the SDC after its
  parasitics, and the last setup misses on the routed wires are taken by
  threshold-voltage swaps before fill, which keep every routed wire;
- slew: a step of the ECO sizes up slow drivers and buffers slow loads on
  the routed, extracted wires, where the repair had seen the nets it made
  as bare pins.

T11's sign-off run reads setup +11.8 ps at SS, hold +1.9 ps at FF, no pin
over the slew limit, drop 1.86% and port register skew 41.2 ps. Its only
failure was the record check against T9's figures.

In release 1.1 the lvs wells item was a 'tool:' row: the top's lvs named
the 1,376 n-wells inside the tiles, which the tile's own runs found tapped.
Its cause, the levels' different tap masters, is described in
`runs/lvs_wells.rst`.

The functional SDC of both levels names the scan-out proof
(`make check-scan-out`) beside its false path. The RTL is frozen at commit
004c0cc; the changes of commits f16f116 (T4's gate-level simulation) and
39d42b8 (T6's setup path from `wgt_valid` through the count's borrow chain)
have their reasons in their messages.

### Release 1.1 against the targets

Every figure below comes from the release 1.1 build (tile R9, top T12,
flow of commit d26e6c3): sign-off figures from its record runs, own-check
figures from the own checks of the same `make signoff`. The shift-mode
flat timing row comes from a later `make check-flat-timing` on the same
build's files.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +10.8 ps at SS, hold +3.3 ps at FF (sign-off) | R9 |
| compute clock, top | 889 ps | setup +15.5 ps at SS, hold +1.7 ps at FF (sign-off) | T12 |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero | T12 |
| flat timing, tile to tile | setup and hold met at SS and FF | met on joined parasitics; worst hold +41.3 ps at FF, worst setup +133.8 ps at SS | T12 |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | met on joined parasitics; worst hold +1.0 ps at FF (`col_wgt[420]` into `u_tile_r0_c2`), worst setup +156.7 ps at SS | T12 |
| flat timing, shift mode | setup and hold met at SS and FF | met; worst scan hop setup +699.4 ps at SS (`u_tile_r0_c3` to `scan_out[0]`), +4,590.9 ps tile to tile; worst hold +1.7 ps at FF | T12 |
| clock insertion at SS | at most 595 ps | 567.7 ps; neighbouring tile clock pins within 20.2 ps | T12 |
| clock skew, both levels | at most 100 ps | 91.6 ps at SS on joined parasitics (109.7 ps on separate files; T9: 117.0 ps) | T12 |
| port register skew, top | at most 44.45 ps | 50.3 ps at SS, 46.2 ps at TT, 43.5 ps at FF (sign-off; T11: 41.2 ps) | T12 |
| slew, top | at most 320 ps | worst 293.5 ps at SS (sign-off) | T12 |
| static IR drop, tile | 1.0% | 0.42% on VDD, 0.59% on VSS | R9 |
| static IR drop, top | 2.0% | 1.86% on VDD, 1.86% on VSS (sign-off) | T12 |
| SLVT share | at most 35% per level | tile 5.5%, top 2.0% (final netlists) | R9, T12 |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 979 | T12 bench |
| power, workload at TT | | tile 21.3 mW, top 282.0 mW | R9, T12 |
| mutants, tile | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | R9 |
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 28 passed | R9 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; failed clocks (port register skew); open lvs (the 'tool:' row) | T12 |
| release run, top | SIGNOFF PASS | SIGNOFF FAIL, 28 passed; failed lvs (the 'tool:' row; a release run honours no pending row) and clocks (port register skew); the record check passes | T12 |

Run T11 (working build, the same flow) passed every check of its sign-off
run but the record: setup +11.8 ps, hold +1.9 ps, port register skew
41.2 ps (`runs/top_closure.rst`).

### Release 1.0 against the targets

Every figure below comes from the build of commit 5628cf5 (R6 and T6) unless
the run column names another. Sign-off figures are from the record run,
own-check figures from `make signoff`'s own checks.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup -3.5 ps at SS, hold +2.8 ps at FF (sign-off) | R6 |
| compute clock, top | 889 ps | setup -16.1 ps at SS, hold -3.2 ps at FF (sign-off) | T6 |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero | T6 |
| flat timing, tile to tile | setup and hold met at SS and FF | met; worst hold +42.5 ps at FF, worst setup +129.0 ps at SS | T6 |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | hold misses on two scan inputs (-17.3 ps at SS, -12.9 ps at FF); every other path met, worst hold +12.7 ps at FF | T6 |
| clock insertion at SS | at most 595 ps | 567.1 ps | T6 |
| clock skew, both levels | at most 100 ps | 112.2 ps at SS | T6 |
| neighbouring tile clock pins | within 30 ps | 20.2 ps at SS | T6 |
| port register skew, top | at most 44.45 ps | 50.5 ps at SS | T6 |
| static IR drop, tile | 1.0% | 0.42% on VDD, 0.59% on VSS | R6 |
| static IR drop, top | 2.0% | 2.31% on VDD, 2.13% on VSS | T6 |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 979 | T6 bench |
| tile cells | about 27,000 | 28,189 (synthesis) | R6 |
| top cells of its own | about 14,000 | 20,539 (synthesis) | T6 |
| tile utilization | 58% | 58.6% at the floorplan | R6 |
| SLVT share | at most 35% per level | tile 5.5%, top 2.2% (final netlists) | R6, T6 |
| power, workload at TT | | tile 21.3 mW, top 281.1 mW | R6, T6 |
| RTL coverage, tile | 90% lines and branches | 100% and 99.0% | R6 |
| mutants, tile | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | R6 |
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF FAIL (slack, electrical); release run the same | R6 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF FAIL (gatesim row, electrical; open ir, lvs, slack, clocks, levels) | T6 |
| release run, tile | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; slack, electrical | R6 |
| release run, top | SIGNOFF PASS | SIGNOFF FAIL: 23 passed; gatesim, ir, lvs, slack, clocks, electrical, levels | T6 |

## Building

The tools are those of the machine image: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Z3,
KLayout, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which the project needs for every check it does not make
itself. Python 3 runs the reference model with its standard library only.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-check, formal proof, bench, coverage and mutants at both levels, tile flow through global placement, early sign-off on both levels, floorplan check |
| `make synth-tile`, `floorplan-tile`, `place-tile`, `tile-views` | the tile's stages, each with its checkpoint in `build/tile/` |
| `make synth-top`, `floorplan-top`, `pdn-top`, `place-top` | the top's stages in `build/top/` |
| `make synth-tile-trial LANES=n` | a cell count of the tile at another LANES |
| `make formal` | the SBY proofs that the accumulator holds 4,096 largest products, that its NaN flag follows the accepted beats, and that the packer mutant with `group_valid` held at 1 is equivalent |
| `make signoff` | every level to GDS, the sign-off command at both levels and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make own-checks` | the project's own checks: flat timing, clocks, SLVT share, pin offsets, utilization, scan shift, four-state simulation |
| `make check-model` | slack of the tile's timing models against the flat layout, for paths into, between and out of the tiles at SS and FF |

Stages rerun when the content of their inputs changes. `build/` is meant to
be a link to a folder outside the checkout. `python3 model/gen_cases.py`
regenerates the test cases in `tests/cases/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `formal/` | the accumulator proofs and the packer mutant's equivalence check |
| `constraints/` | SDC for the func and shift modes of both levels |
| `flow/` | synthesis and OpenROAD scripts by stage |
| `scripts/` | the CI script and the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan, review and test plan |
| `runs/` | the run table and records |
