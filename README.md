# Lundy-STC

Lundy-STC is the eight-tile array of a two-sided 2:4-sparse FP8 (E4M3) tensor
core for ASAP7 at 1.125 GHz. Dense activations are pruned to two of every four
values on the fill path, weights arrive compressed, and each PE intersects the
two index sets, packs the matched pairs into five multiply lanes and sums the
products exactly in 49-bit fixed point before a round-to-nearest-even
conversion to FP32. The design is hardened as `stc_tile` (a logic-only
partition of four PEs, placed eight times in a 2 x 4 array) and `stc_top`
(ten SRAMs, pruner, sequencer, feeders, drain and AHB-Lite registers).

![Top level, final layout (run T24)](runs/img/top_final_t24.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (structure, clocking, floorplan, budgets). The
review of the plan is `doc/design_review.rst`, the test plan
`doc/verification.rst`, the integrator's reference `doc/integration.rst`,
the release notes `doc/release.rst`, and the runs are recorded in `runs/`.

## Status

**The RTL on main is signed off at both levels.** `make -k -j2 signoff
SIGNOFF_FLAGS=--record NUM_THREADS=12` on commit 42a42cf, with the tile R19
and the top T24, reads SIGNOFF PASS for `stc_tile` (27 passed) and for
`stc_top` (29 passed) in its record runs. The project's own checks all
pass on the same databases and sign-off parasitics, but for the listed
tile utilization miss, in a `make own-checks` run beside the top's
sign-off run (`build/checks_early`). The own-check step of that `make
signoff` was still running at the end of the working session, and its
result is not recorded. `make handoff` wrote its 23
files from the same databases, and `make check-model` passed on them.
The table below holds that build's figures; `runs/signoff.csv`
holds its record rows, and `doc/release.rst` the figures of release 1.2
(commit 444fe46), the last earlier sign-off.

The RTL carries three repairs of release 1.2, each with bench tests that
fail on the earlier RTL (run B2 in `runs/function.rst`):

- The drain holds five output tiles, and the sequencer holds back an
  output tile's last step rather than its first while none is free. Each
  PE keeps two results in flight and a spare step register. Random 2:4
  data runs at 966 to 994 steps per 1,000 cycles from K_WORDS 8 to 64,
  and fully matched data at the longer of ceil(8 K_WORDS / LANES) and
  eight cycles per output tile.
- The START and completion toggles are cleared only while their receiving
  side is seen in reset, so a reset of either clock domain is never read
  as a START or a completion. The minimum reset length is six cycles of
  each clock and at least nine `clk` cycles (17.4 ns at the nominal
  clocks).
- The AHB-Lite wait-state assertion fires only where an address phase for
  this slave would be lost.

The tile's cells fill 64.1% of its frozen 95.04 um outline against the
58% target. This miss is listed as `tile_utilization` in `signoff/pending`
with its cause and three trials (`runs/utilization_trials.rst`), because
the tile's and the top's die areas are at their goals. The CI floorplan
check and `make check-utilization` print it as MISS and pass it only while
that row stands.

The top's layout of record, T24 (`runs/repair_layout.rst`), is the
placement of T23's ECO rounds with a final route stage
(`flow/top/reroute.tcl`). That stage makes the port registers' clock
threshold-voltage swaps, takes every wire off, draws the whole power grid
of record and routes every net again, so that no via is kept from an
earlier grid. The grid has 2 um M8 and M9 straps at 6 and 8 um per net and
one M6 feed strap per net and tile row through the middles of the tiles'
pin straps. A slew round (`flow/top/reroute_slew.tcl`) repeats the ECO's
slew step on the extracted wires and routes again. The finish stage's
swaps then work hold to a 2 ps target and swap any driver of a pin above
290 ps at SS to a faster flavour.

`layout/stc_tile` holds R19 and `layout/stc_top` holds T23, both at 12
threads (`make restore-tile-layout`, `make restore-top-layout`). T24 is
rebuilt from T23's restored ECO database by `make` at 12 threads (the
final route, the slew round, the finish stage and the GDS, about two
hours); it is not kept in `layout/`. T23's closing stage
(`flow/top/close.tcl`) stays in the tree outside the build and runs at
commit ad72956.

Open items:

- Tile utilization, listed above.
- The port register skew at the top reads 41.4 ps at SS against sign-off's
  44.45 ps, over the plan's 35 ps budget.
- No `--release` run was made on these layouts.
- One mutant of the top's sign-off draw survives (the test plan lists it).

### Targets

Every figure below comes from the build named above (tile R19, top T24):
sign-off figures from the record runs of its `make signoff`, own-check
figures from the `make own-checks` run on the same databases. Figures that end at an SRAM pin rest on the kit's typical-only
SRAM model, so they are estimates.

| target | specification | measured |
|---|---|---|
| compute clock, tile | 889 ps | setup +0.9 ps at SS, hold +7.9 ps at FF (sign-off) |
| compute clock, top | 889 ps | setup +13.2 ps at SS (`act_data[10]` into the pruner), hold +2.2 ps at FF (sign-off) |
| tile-to-tile pin offsets | all zero | 2,319 pairs at zero |
| flat timing, tile to tile | setup and hold met at SS and FF | met on joined parasitics in both modes; worst hold +30.5 ps at FF (weights, `u_tile_r0_c2` into `u_tile_r1_c2`), worst setup +221.8 ps at SS |
| flat timing, top to tile and tile to top | setup and hold met at SS and FF | met in both modes; worst hold +0.0 ps at FF (`col_wgt[202]_reg` into `u_tile_r0_c1`), worst setup +204.1 ps at SS |
| flat timing, all paths | setup and hold met at SS and FF | met in both modes; worst setup +0.9 ps at SS (inside `u_tile_r1_c1`), worst hold +0.0 ps at FF |
| clock insertion at SS | at most 595 ps | 573.7 ps at `act_wr_values[47]_reg` on the joined parasitics (own check) |
| clock skew, both levels | at most 100 ps | 74.9 ps at SS on the joined parasitics (own check); the eight tile clock pins within 11.7 ps |
| port register skew, top | at most 44.45 ps (sign-off), 35 ps (plan) | 41.4 ps at SS, 25.3 ps at TT, 33.6 ps at FF (sign-off) |
| clock slew | at most 60 ps at TT | top 38.4 ps, tile 43.4 ps, no pin over (sign-off) |
| clock skew inside the tile | 45 ps behind the pin (plan) | 44.7 ps (sign-off `clock_skew_ns`) |
| static IR drop, tile | 1.0% | 0.85% (sign-off) |
| static IR drop, top | 2.0% per rail, bump feed of the plan | VDD 1.85%, VSS 1.96% at the activation index SRAM's corner (sign-off, 360 feed points per rail) |
| SLVT share | at most 35% per level | tile 6.6%, top 1.7% (final netlists) |
| sustained throughput, random 2:4 | at least 950 per 1,000 cycles | 966, the lowest over K_WORDS 8 to 64 (bench) |
| power, workload at TT | | tile 22.9 mW, top 300.8 mW |
| cells, both levels | about 230,000 | 264,282 logic cells over eight tiles and the top (sign-off `all_levels_cells`) |
| die area | tile 9,040 um2, top 162,000 um2 | tile 9,032.6 um2, top 161,984 um2 |
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed (record run) |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record run) |
| timing model of the tile | hold within 10 ps of flat timing | every hold path within 6.1 ps of flat timing at SS and FF (`make check-model`); setup up to 33.7 ps better on the model at SS |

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
| `make synth-top`, `floorplan-top`, `pdn-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `reroute-top`, `slew-top`, `finish-top`, `gds-top` | the top's stages in `build/top/` |
| `make synth-tile-trial LANES=n` | a cell count of the tile at another LANES |
| `make restore-tile-layout`, `restore-top-layout` | a saved layout (`layout/`) back into `build/`, after its clock tree stage is rebuilt and found identical; the top's later stages then rebuild from its ECO database |
| `make save-tile-layout`, `save-top-layout` | a level's routed stages, final files, views and stamps into `layout/` (12 threads, as built) |
| `make formal` | the SBY proofs that the accumulator holds 4,096 largest products, that its NaN flag follows the accepted beats, and that the packer mutant with `group_valid` held at 1 is equivalent |
| `make -k -j2 signoff` | every level to GDS, the sign-off command at both levels (the tile's run beside the top's last stages) and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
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
| `layout/` | saved layouts (tile R19, top T23), generated by `make save-tile-layout` and `save-top-layout` with their manifest |
