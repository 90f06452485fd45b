# Lundy-STC

Lundy-STC is the eight-tile array of a two-sided 2:4-sparse FP8 (E4M3) tensor
core for ASAP7 at 1.125 GHz. Dense activations are pruned to two of every four
values on the fill path, weights arrive compressed, and each PE intersects the
two index sets, packs the matched pairs into five multiply lanes and sums the
products exactly in 49-bit fixed point before a round-to-nearest-even
conversion to FP32. The design is hardened as `stc_tile` (a logic-only
partition of four PEs, placed eight times in a 2 x 4 array) and `stc_top`
(ten SRAMs, pruner, sequencer, feeders, drain and AHB-Lite registers).

![Top level routed (run T4)](runs/img/top_route_t4.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (structure, clocking, floorplan, budgets). The
review of the plan is `doc/design_review.rst`, the test plan
`doc/verification.rst`, and the runs are recorded in `runs/`.

## Status

The tile is signed off: its whole sign-off run (run R3) ends SIGNOFF PASS in
both modes at every corner. The top is routed to GDS on that tile (run T4)
and its whole sign-off run ends SIGNOFF FAIL. Setup misses by 9.7 ps at SS
on one port path and hold by up to 25.4 ps at FF on scan hops and
top-to-tile inputs, gate-level simulation stops on a tile check in two
random start states, static IR drop is 4.47% against 2.0%, clock-pin slew is
63.9 ps on two pins against 60, and the lvs wells item counts the tiles' own
n-wells. Each of these stands in `signoff/pending` with its cause.

The causes have been read from T4, and the fixes are in the flow (commit
c6d0e88) and the RTL (commit f16f116): chains walked one clock branch at a
time, the clock tree's target set from the tile's register latency, empty
rows in the gaps between the west SRAMs, repair on extracted parasitics as a
stage of the chain, and RTL checks that arm only after a reset of the
minimum length. Run T5 took the top with these fixes through detailed
routing (0 violations). On the flow's extracted wires, before the ECO stage's
repair, it reads setup -30.3 ps and hold -17.5 ps at FF with a hold TNS of
-124.9 ps, against -31.8, -25.4 and -1,254.3 ps for T4; it was not finished
and has no sign-off run. The new checks change the tile's
netlist, and the tile has not yet been rebuilt and signed off with them.
`runs/top_closure.rst` has the record. Until both levels are rebuilt, every
figure below comes from R3 and T4.

The lvs wells item is kept as a 'tool:' row. The top's lvs traces each tile
to its pins only, yet names 1,376 n-wells that lie inside the tiles (172 a
tile), and it does so also when the tile's macro entry names the tile's
passing report on the same GDS. The tile's own run (R3) found every one of
them tapped, and that run stands in for the item.

The functional SDC of both levels names the scan-out proof
(`make check-scan-out`) beside its false path.

The RTL is frozen at commit 004c0cc. The change of commit f16f116 has its
reason (T4's gate-level simulation) in its message.

| target | specification | measured | run (commit) |
|---|---|---|---|
| compute clock, tile | 889 ps | setup +20.4 ps at SS, hold +2.5 ps at FF (sign-off) | R3 (8ccee32) |
| compute clock, top | 889 ps | setup -9.7 ps at SS, hold -25.4 ps at FF (sign-off) | T4 (ced5387) |
| fabric clock | 2.0 ns | +536 ps at SS after placement | T2 (84de642) |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 979 | B1 (84de642) |
| fully matched rate | LANES/8 in an output tile | 64 cycles for 40 steps (5/8) | B1 (84de642) |
| tile cells | about 27,000 | 28,202 (synthesis), 30,968 placed | R3 (8ccee32) |
| top cells of its own | about 14,000 | 20,498 | S1 (84de642) |
| tile utilization | 58% | 58.6% at the floorplan, 64.3% final | R3 (8ccee32) |
| tile-to-tile pin offsets | all zero | 2,318 pairs at zero | T4 (ced5387) |
| tile-to-tile hold at FF, flat | met | +38.9 ps worst | T4 (ced5387) |
| clock insertion at SS | at most 595 ps | 597.3 ps | T4 (ced5387) |
| clock skew, both levels | at most 100 ps | 108.0 ps at SS | T4 (ced5387) |
| neighbouring tile clock pins | within 30 ps | 20.3 ps at SS | T4 (ced5387) |
| SLVT share | at most 35% per level | tile 5.2%, top 1.8% (final netlists) | R3, T4 |
| static IR drop, tile | 1.0% | 0.43% | R3 (8ccee32) |
| static IR drop, top | 2.0% | 4.47% on VDD, 3.59% on VSS | T4 (ced5387) |
| tile power, workload at TT | | 21.7 mW | R3 (8ccee32) |
| RTL coverage | 90% lines and branches | 100% and 97.8% | R3 (8ccee32) |
| mutants, tile | at least 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85%) | R3 (8ccee32) |
| mutants, top | at least 85% of all, 70% of control | 30 of 30, 20 of 20 | T4 (ced5387) |

The project's own checks (`make own-checks`) were run on the final
databases of R3 and T4 with the settings that `make signoff` passes them,
one target at a time; `make signoff` itself has not been run end to end from
a clean checkout. The scan-out proof (`make check-scan-out`) and the model
check (`make check-model`) were run on the same databases. The hand-off
script (`scripts/handoff.sh`) was run directly on the R3 and T4 databases
and passed; `make handoff` has not been run, because make would first
rebuild both levels from the current sources.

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
| `make signoff` | every level to GDS, the sign-off command at both levels and the project's own checks |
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
