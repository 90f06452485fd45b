# Lundy-STC

Lundy-STC is the eight-tile array of a two-sided 2:4-sparse FP8 (E4M3) tensor
core for ASAP7 at 1.125 GHz. Dense activations are pruned to two of every four
values on the fill path, weights arrive compressed, and each PE intersects the
two index sets, packs the matched pairs into five multiply lanes and sums the
products exactly in 49-bit fixed point before a round-to-nearest-even
conversion to FP32. The design is hardened as `stc_tile` (a logic-only
partition of four PEs, placed eight times in a 2 x 4 array) and `stc_top`
(ten SRAMs, pruner, sequencer, feeders, drain and AHB-Lite registers).

![Top level routed (run T9)](runs/img/top_route_t9.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (structure, clocking, floorplan, budgets). The
review of the plan is `doc/design_review.rst`, the test plan
`doc/verification.rst`, the integrator's reference `doc/integration.rst`,
the release notes `doc/release.rst`, and the runs are recorded in `runs/`.

## Status

**Neither release 1.0 nor any later build of the top is signed off.** Release
1.0 (commit 5628cf5: tile run R6, top run T6, built by `make signoff` in a
clean checkout) ends SIGNOFF FAIL at both levels; its table is below and
`doc/release.rst` lists each miss with its cause.

Since 1.0, in the working build with 8 threads:

- The tile signs off. Run R8 (commit a0a10ca) is R6's routed database through
  an ECO that buffers every input port whose single load is not a buffer: the
  scan stitch had joined `scan_in[2]` to its first flop after `buffer_ports`.
  Its record run and its `--release` run both end SIGNOFF PASS (28 passed).
- The top was built on R8 in runs T7 to T10. T7 (commit c2412ac) ends SIGNOFF
  FAIL with 25 passed. T8 (commits 62d4910 and 0b3bb51) ends SIGNOFF FAIL
  with 27 passed, on slack alone. T9 (commit b1b4208, T8's routed database
  through a new ECO stage) ends SIGNOFF FAIL with 26 passed:
  - hold at FF now passes (+6.2 ps; T8 -15.5 ps), because the ram clock
    buffers move before the repair;
  - flat timing now passes every top-to-tile, tile-to-top and tile-to-tile
    path at SS and FF, because the ECO's repair gives the tiles' boundary
    the hold margin that the tile's timing view cannot show;
  - setup misses by 13.7 ps at SS on 10 `wgt_data` endpoints (open, with
    its cause in `signoff/pending`), and five pins miss the 320 ps slew
    limit at SS by up to 24.2 ps (electrical, now also listed as pending);
  - drop (1.86%), port register skew (41.2 ps), clock slew and DRC pass;
  - the skew over both levels reads 117.0 ps against 100 (own check).
  Its figures stand in the table below; `runs/top_closure.rst` records
  each try of the new ECO and what it showed.
- T10 (commit 76f7d67) adds a 20 ps setup margin to the ECO's repair and a
  slew repair after its hold buffers. Timed in the flow only, it reads
  setup -19.5 ps at SS on 3 endpoints (T9: 10) and leaves four slew pins;
  its worst path keeps hold buffers from the global-route stage, whose
  repair runs without the dont-use list. It has no sign-off run, and the
  working build holds it.
- No clean-checkout `make signoff` or release was made on R8 and T9. A
  hand-off build and the model check were run on R8 and T9 (see
  `doc/integration.rst`).

The lvs wells item is kept as a 'tool:' row. The top's lvs traces each tile
to its pins only, yet names 1,376 n-wells that lie inside the tiles (172 a
tile), also when the tile's macro entry names the tile's report on the same
GDS (T4, T6, T7, T8, T9; T9 with signoff 1.6d). The tile's own runs
(R3, R6, R8) found every one of them tapped, and those runs stand in for
the item.

The functional SDC of both levels names the scan-out proof
(`make check-scan-out`) beside its false path. The RTL is frozen at commit
004c0cc; the changes of commits f16f116 (T4's gate-level simulation) and
39d42b8 (T6's setup path from `wgt_valid` through the count's borrow chain)
have their reasons in their messages.

### Latest runs against the targets

Tile figures are from R8 (commit a0a10ca), top figures from T9 (commit
b1b4208): sign-off figures from the record runs, own-check figures from
`make` targets run on those databases.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +10.8 ps at SS, hold +3.3 ps at FF (sign-off) | R8 |
| compute clock, top | 889 ps | setup -13.7 ps at SS (10 endpoints, `wgt_data` into the weight bank's write registers), hold +6.2 ps at FF (sign-off) | T9 |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero | T9 |
| flat timing, tile to tile | setup and hold met at SS and FF | met; worst hold +42.2 ps at FF, worst setup +143.0 ps at SS | T9 |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | met; worst hold +4.6 ps at FF, worst setup +215.6 ps at SS | T9 |
| clock insertion at SS | at most 595 ps | 574.7 ps | T9 |
| clock skew, both levels | at most 100 ps | 117.0 ps at SS | T9 |
| port register skew, top | at most 44.45 ps | 41.2 ps at SS (sign-off) | T9 |
| static IR drop, tile | 1.0% | 0.42% on VDD, 0.59% on VSS | R8 |
| static IR drop, top | 2.0% | 1.86% on VDD, 1.86% on VSS (sign-off) | T9 |
| SLVT share | at most 35% per level | tile 5.5%, top 2.1% (final netlists) | R8, T9 |
| mutants, tile | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | R8 |
| mutants, top | at least 85% of all, 70% of control | 30 of 30, 20 of 20 | T9 |
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF PASS, 28 passed; release run the same | R8 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; failed electrical (5 slew pins at SS); open slack and lvs (the 'tool:' row) | T9 |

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
| `make formal` | the SBY proofs that the accumulator holds 4,096 largest products and that its NaN flag follows the accepted beats |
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
| `formal/` | the accumulator proof |
| `constraints/` | SDC for the func and shift modes of both levels |
| `flow/` | synthesis and OpenROAD scripts by stage |
| `scripts/` | the CI script and the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan, review and test plan |
| `runs/` | the run table and records |
