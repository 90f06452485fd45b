Runs
====

Each run that decided something, in order. Slack is setup at SS with the
placement's estimated parasitics, 5% derates and the clock uncertainty unless
the record says otherwise. Hold is not judged before the clock tree. Cell
counts are from synthesis. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area or cells
     - record
   * - S1
     - tile
     - synthesis, LANES 5, 6, 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,070 / 29,656 / 32,288 cells
     - ``lanes.rst``
   * - P1
     - tile
     - placement, ripple adders, all Vt
     - -410
     - -146,000
     - not run
     - not run
     - not run
     - LANES 6
     - ``tile_place.rst``
   * - P2
     - tile
     - placement, prefix adders, all Vt
     - -168
     - -88,000
     - not run
     - not run
     - not run
     - LANES 6
     - ``tile_place.rst``
   * - P3
     - tile
     - placement, prefix adders, LVT and SLVT
     - -14.6
     - -251
     - not run
     - not run
     - not run
     - LANES 6
     - ``tile_place.rst``
   * - P4
     - tile
     - placement, result slots registered at the east edge, LANES 5
     - +33.1
     - 0
     - not run
     - not run
     - not run
     - 5,078 um2, 59%
     - ``tile_place.rst``
   * - T1
     - top
     - placement, provisional tile abstract
     - clk +14.7, fclk -235.5
     - -466.6
     - not run
     - not run
     - not run
     - 20,470 cells
     - ``top_place.rst``
   * - T2
     - top
     - placement with the tile's placed views
     - clk -4.4, fclk +536.2
     - -48.6
     - not run
     - not run
     - not run
     - 20,498 cells, die 513.65 x 315.36 um
     - ``top_place.rst``
   * - R1
     - tile
     - GDS and whole sign-off run
     - +11.4 (SS, extracted)
     - 0
     - -15.4 ps at FF, 96 endpoints
     - 0
     - 0 router, 0 deck
     - 5,744 um2, 67%
     - ``tile_route.rst``
   * - R2
     - tile
     - GDS, port buffers and 25 ps hold margin
     - -249.5 (SS, flow report)
     - -1,322
     - -7.0 ps at FF
     - 0
     - 0 router
     - 6,487 um2, 75%
     - ``tile_route.rst``
   * - R3
     - tile
     - GDS and whole sign-off run, SIGNOFF PASS
     - +20.4 (SS, sign-off)
     - 0
     - +2.5 ps at FF
     - 0
     - 0 router, 0 deck
     - 5,548 um2, 64%
     - ``tile_route.rst``
   * - T3
     - top
     - GDS; sign-off run stopped before timing
     - -52.0 (SS, extracted)
     - -410.7
     - -25.7 ps at FF
     - 0
     - 2 router markers
     - 62% of the cell area
     - ``top_route.rst``
   * - T4
     - top
     - GDS and whole sign-off run, SIGNOFF FAIL
     - -9.7 (SS, sign-off)
     - -42.5
     - -25.4 ps at FF, 262 endpoints
     - 0
     - 0 router
     - 98,161 um2 with macros, 62%
     - ``top_route.rst``
   * - T5
     - top
     - GDS, flow c6d0e88 on the R3 views; drop and clock checks alone
     - -23.1 (SS, flow extraction)
     - -287.6
     - -18.2 ps at FF, 7,755 hold buffers
     - 0
     - 0 router
     - 97,870 um2 with macros, 62%
     - ``top_closure.rst``
   * - R4
     - tile
     - rebuild with the new RTL checks, clean checkout; ECO crashed, restart stopped
     - -6.1 (extracted, before the ECO)
     - -10.9
     - not read
     - 0
     - not read
     - 28,189 cells
     - ``top_closure.rst``
   * - R5
     - tile
     - GDS, current RTL, ECO from a fresh global route, clean checkout
     - -109.1 (SS, flow extraction)
     - -3,186.7
     - -6.3 ps at FF
     - 0
     - 0 router
     - 28,189 cells
     - ``tile_rebuild.rst``
   * - R6
     - tile
     - GDS and whole sign-off run, ECO on extracted wires, SIGNOFF FAIL; release 1.0
     - -3.5 (SS, sign-off)
     - -7.0
     - +2.8 ps at FF
     - 0
     - 0 router
     - 5,434 um2 of cells, 58.6% at the floorplan
     - ``tile_rebuild.rst``
   * - T6
     - top
     - GDS, whole sign-off and release runs on R6, SIGNOFF FAIL; release 1.0
     - -16.1 (SS, sign-off)
     - -69.5
     - -3.2 ps at FF, 2 endpoints; 5,393 hold buffers
     - 0
     - 0 router
     - 97,829 um2 with macros, 62%
     - ``top_closure.rst``
   * - R7
     - tile
     - R6's routed database through the fixed ECO, whole sign-off run, SIGNOFF FAIL (port buffer, record)
     - +12.7 (SS, sign-off)
     - 0
     - +4.2 ps
     - 0
     - 0 router
     - 5,435 um2 of cells
     - ``tile_rebuild.rst``
   * - R8
     - tile
     - R6's routed database through the ECO with port buffers, whole sign-off, record and release runs: SIGNOFF PASS
     - +10.8 (SS, sign-off)
     - 0
     - +3.3 ps at FF
     - 0
     - 0 router
     - 5,435 um2 of cells
     - ``tile_rebuild.rst``
   * - T7
     - top
     - GDS on R8 from synthesis, whole sign-off run, SIGNOFF FAIL (ir, slack, clocks, record)
     - -19.4 (SS, sign-off)
     - -134.2
     - -0.8 ps at FF, 1 endpoint; 7,496 hold buffers
     - 0
     - 0 router
     - 4,467 um2 of top cells
     - ``top_closure.rst``
   * - T8
     - top
     - T7 from the clock tree, tree buffers beside their loads, ECO in two rounds; whole sign-off run, SIGNOFF FAIL (slack)
     - -3.9 (SS, sign-off)
     - -16.9
     - -15.5 ps at FF, 48 endpoints; 7,260 hold buffers
     - 0
     - 0 router
     - 4,452 um2 of top cells
     - ``top_closure.rst``
   * - T9
     - top
     - T8's routed database through the ECO in two sessions (clock round with the ram clock buffers, then repair with margins at the tiles' boundary), SDC read after the parasitics; whole sign-off run, SIGNOFF FAIL (electrical; slack open)
     - -13.7 (SS, sign-off)
     - -55.8
     - +6.2 ps at FF; 8,006 hold buffers
     - 0
     - 0 router
     - 4,506 um2 of top cells
     - ``top_closure.rst``
   * - T10
     - top
     - T9's ECO with a 20 ps setup margin in the repair and slew repair after the hold buffers; GDS, timed in sign-off's order in OpenROAD, no sign-off run
     - -19.5 (SS, flow)
     - -27.1
     - +6.0 ps at FF; 8,009 hold buffers
     - 0
     - 0 router
     - n/a
     - ``top_closure.rst``
   * - T11
     - top
     - T10's clock tree stage; global-route hold repair on the dont-use list with the SDC after its parasitics, ECO slew step on the routed wires, threshold-voltage swaps before fill; whole sign-off run, every design check passes (failed: record against T9's figures; open: lvs 'tool:' row)
     - +11.8 (SS, sign-off)
     - 0
     - +1.9 ps at FF; 8,278 hold buffers
     - 0
     - 0 router, 0 deck
     - 4,508 um2 of top cells
     - ``top_closure.rst``
   * - R9
     - tile
     - release 1.1 build, ``make signoff`` in a clean checkout (8 threads); the same netlist, DEF and views as R8; record run and ``--release`` run SIGNOFF PASS
     - +10.8 (SS, sign-off)
     - 0
     - +3.3 ps at FF
     - 0
     - 0 router, 0 deck
     - 5,435 um2, 63.4%
     - ``top_closure.rst``
   * - T12
     - top
     - release 1.1 build, the flow of T11 from synthesis on R9; record run SIGNOFF FAIL (clocks: port register skew; open: lvs 'tool:' row)
     - +15.5 (SS, sign-off)
     - 0
     - +1.7 ps at FF; 8,199 hold buffers
     - 0
     - 0 router, 0 deck
     - 4,503 um2 of top cells
     - ``top_closure.rst``
   * - X4
     - top
     - trial: the first ECO round of commit 9cec8aa on T12's routed database
     - n/a
     - n/a
     - n/a
     - 0
     - not checked
     - port registers within 40.3 ps of their mean at SS after the clock round
     - ``top_closure.rst``
   * - R10
     - tile
     - release 1.2 build (commit 354c48d), gate copies; a separate sign-off run, SIGNOFF FAIL (drc, electrical, record)
     - +9.1 (SS, sign-off)
     - 0
     - +5.4 ps at FF
     - 0
     - 2 deck (V1.S.2)
     - 5,634 um2 of cells
     - ``tile_rebuild.rst``
   * - T13
     - top
     - release 1.2 build on R10, stopped in the ECO's repair round
     - -48.5 (SS, after the clock round)
     - n/a
     - -31.0 ps
     - 0
     - not checked
     - top registers to 616.1 ps after the clock round
     - ``top_closure.rst``
   * - X5
     - top
     - trial: clock tree stage target 60 ps before the latest top register, through the first ECO round
     - -76.2 (SS, global route)
     - n/a
     - n/a
     - 0
     - not checked
     - top registers to 626.7 ps after the clock round
     - ``top_closure.rst``
   * - R10b
     - tile
     - trial: ECO on R10's route with clock gates moved apart and buffers of over 80 loads doubled
     - n/a
     - n/a
     - n/a
     - n/a
     - not checked
     - stopped in the incremental global route after 40 minutes
     - ``tile_rebuild.rst``
   * - X6
     - top
     - trial: clock round on T13's route, at most two moved groups a net, target after the port registers
     - -53.4 (SS, after the clock round)
     - n/a
     - -27.2 ps
     - 0
     - not checked
     - port registers 57.4 ps from their mean after the clock round
     - ``top_closure.rst``
   * - X7
     - top
     - trial: clock round on T13's route, no group moved up, target after the port registers, and the repair round
     - -61.9 (SS, after the clock round)
     - n/a
     - -27.2 ps
     - 0
     - not checked
     - port registers 28.3 ps from their mean, routed
     - ``top_closure.rst``
   * - X8
     - top
     - trial: X7 with two pads on each tile clock pin, and the repair round
     - -67.4 (SS, extracted, after the repair round)
     - -220.1
     - -8.2 ps at FF
     - 0
     - not checked
     - skew over both levels 83.8 ps (flow's measure)
     - ``top_closure.rst``
   * - R11
     - tile
     - release 1.2 build (9b07323, clean checkout, 12 threads): gates apart, buffers doubled
     - +4.6 (sign-off)
     - 0
     - +6.5 ps at FF
     - 0
     - 0
     - 5,635 um2 of cells
     - ``tile_rebuild.rst``
   * - T14
     - top
     - release 1.2 build on R11, to GDS and sign-off
     - +8.1 (sign-off)
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - clock slew 80.3 ps at TT (17 pins); skew over both levels 123.3 ps
     - ``top_closure.rst``
   * - T15
     - top
     - trial: X8's clock round on T14's routed database
     - n/a
     - n/a
     - n/a
     - 0
     - not checked
     - skew over both levels 87.8 ps (flow's measure, after the clock round)
     - ``top_closure.rst``
   * - C1
     - top
     - trial: T14's repair round again with the clock-pin slew step (28b6c4c)
     - -46.8 (SS, extracted, before the swaps)
     - -108.6
     - +7.5 ps
     - 0
     - 0 (router)
     - worst clock pin 59.1 ps at SS (T14: 83.3)
     - ``top_closure.rst``
   * - R12
     - tile
     - second release 1.2 build (28b6c4c, clean checkout, 12 threads); R11's flow
     - +5.7 (sign-off)
     - 0
     - +5.0 ps at FF
     - 0
     - 0
     - 5,636 um2 of cells; record and release runs SIGNOFF PASS
     - ``tile_rebuild.rst``
   * - T16
     - top
     - second release 1.2 build on R12; stopped in the repair round's incremental global route (82 min)
     - -42.5 (SS, extracted, before the repair)
     - -541.6 (endpoints)
     - n/a
     - n/a
     - not reached
     - port registers 71.7 ps from their mean after the clock round
     - ``top_closure.rst``
   * - C2
     - top
     - trial: both ECO rounds of fcbe478 (leaves planned register by register) on T16's route
     - -41.9 (SS, extracted, before the swaps)
     - -574.7
     - +0.6 ps
     - 0
     - 0 (router)
     - port registers 37.0 ps from their mean (T16: 71.7); worst clock pin 57.7 ps at SS
     - ``top_closure.rst``
   * - C3
     - top
     - trial: finish stage and sign-off's clocks, slack and electrical on C2 (flow of 3da48b7)
     - -16.2 (sign-off, SS)
     - -113.6
     - +0.6 ps
     - n/a
     - n/a
     - clocks pass: worst clock pin 43.4 ps at TT, port registers 30.1 ps from their mean at SS
     - ``top_closure.rst``
   * - C3d
     - top
     - trial: C3 with the clock step of the swap session (commit 7d00f05)
     - +4.0 (sign-off, SS)
     - 0
     - +0.6 ps
     - n/a
     - n/a
     - clocks, slack and electrical pass; 4 clock buffers to RVT; port registers 23.5 ps from their mean at SS
     - ``top_closure.rst``
   * - R13
     - tile
     - third release 1.2 build (7d00f05, clean checkout, 12 threads); R12's flow, same DEF and views as R12
     - +5.7 (sign-off)
     - 0
     - +5.0 ps at FF
     - 0
     - 0 (sign-off, 36 of 100 windows)
     - 5,636 um2 of cells; record and release runs SIGNOFF PASS
     - ``tile_rebuild.rst``
   * - T17
     - top
     - third release 1.2 build on R13; routed database T16's, ECO C2's, finish C3d's
     - +4.0 (sign-off)
     - 0
     - +0.6 ps at FF
     - 0
     - 2 (V1.S.2 inside two tile copies, 333 of 1,664 windows)
     - record run SIGNOFF FAIL, 28 passed, failed drc only; clock slew 43.4 ps at TT; port registers 23.5 ps from their mean at SS
     - ``top_closure.rst``
   * - G1
     - tile
     - trial: clock tree stage of commit 60cb080 on R13's placed database (8 threads)
     - met (estimate)
     - 0
     - +7.5 ps (estimate)
     - n/a
     - n/a
     - 151 gate and tree-buffer pairs side by side before, 0 after; latency within 1.3 ps of R13's
     - ``tile_rebuild.rst``
   * - R14
     - tile
     - fourth release 1.2 build (0fc3ed6, clean checkout, 12 threads)
     - +5.4 (sign-off)
     - 0
     - +4.5 ps at FF
     - 0
     - 1 (V1.S.2 at an ICG's CLK pin, 36 of 100 windows)
     - 5,640 um2 of cells; record run SIGNOFF FAIL, 26 passed, failed drc only; clock skew 32.7 ps
     - ``tile_rebuild.rst``
   * - T18
     - top
     - fourth release 1.2 build on R14
     - +0.3 (sign-off)
     - 0
     - -10.6 ps at FF
     - 0
     - 3 (V1.S.2 inside three tile copies, 333 of 1,664 windows)
     - record run SIGNOFF FAIL, 26 passed, failed drc, slack (hold into a weight RAM) and levels; port registers 28.6 ps from their mean
     - ``top_closure.rst``
   * - G2
     - tile
     - trial: ECO (commit 314b464, V1 keep-outs), finish and GDS on R14's routed database
     - +5.8 (sign-off)
     - 0
     - +4.9 ps at FF
     - 0
     - 0 (sign-off, four draws of 36 of 100 windows)
     - netlist equal to R14's; slack, clocks and electrical pass
     - ``tile_rebuild.rst``
   * - F3
     - top
     - trial: finish stage of commit 1d0bfe5 on T18's ECO database
     - +0.3 (sign-off)
     - 0
     - +4.3 ps at FF
     - n/a
     - not run
     - clocks, slack and electrical pass; 3 clock buffers and 1 register swapped for hold
     - ``top_closure.rst``
   * - R15
     - tile
     - fifth release 1.2 build (444fe46, clean checkout, 12 threads)
     - +3.3 (sign-off)
     - 0
     - +6.0 ps at FF
     - 0
     - 0 (36 of 100 windows; seed 11 draw also 0)
     - 5,639 um2 of cells; record run SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 28 passed; clock skew 35.3 ps
     - ``tile_rebuild.rst``
   * - T19
     - top
     - fifth release 1.2 build on R15
     - +4.3 (sign-off)
     - 0
     - +4.3 ps at FF
     - 0
     - 0 (333 of 1,664 windows)
     - record run SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed; port registers 25.4 ps from their mean; skew over both levels 116.2 ps at SS (own check, fails)
     - ``top_closure.rst``
   * - A1
     - top
     - trial: clock tree stage to final database from T19's placement, tile pins placed by design, trunk spacing rule
     - +10.2 (flow)
     - 0
     - +0.3 ps at FF (flow)
     - 0
     - 0 (router)
     - skew over both levels 88.8 ps at SS and 57.4 ps at FF (own check on joined flow parasitics); tile pins within 13.0 ps
     - ``top_closure.rst``
   * - A3
     - top
     - trial: A1's routed database, ECO with the tile pins levelled and both rows put on the target
     - +12.9 (flow)
     - 0
     - +2.3 ps at FF (flow)
     - 0
     - 0 (router)
     - skew over both levels 65.9 ps at SS and 51.9 ps at FF (own check on joined flow parasitics); tile pins within 7.2 ps
     - ``top_closure.rst``
   * - A4
     - top
     - trial: the whole release 1.3 top flow (commit d6cfb1f) from T19's placement
     - +7.6 (flow)
     - 0
     - +8.0 ps at FF (flow)
     - 0
     - 0 (router)
     - skew over both levels 68.6 ps at SS and 54.3 ps at FF (own check on joined flow parasitics); tile pins within 6.8 ps; port registers 20.2 ps from their mean (flow)
     - ``top_closure.rst``
   * - B1
     - top
     - bench, coverage and mutants on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 979 steps per 1,000 cycles
     - ``function.rst``
   * - F1
     - PE
     - equivalence proof of the ``group_valid`` mutant, LANES 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - proved in 142 s
     - ``function.rst``
   * - B2
     - top
     - bench on the rate, reset crossing and bus reset repairs, against the earlier RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 966 steps per 1,000 cycles at K_WORDS 8 (363 before), the lowest of K_WORDS 8 to 64
     - ``function.rst``
   * - N1
     - tile
     - trial: repaired RTL (commit 9eac874), 4 threads, stopped in detailed routing
     - -15.4 after global routing and repair (flow)
     - -269.5
     - -0.5 ps (flow, global routing)
     - not read
     - not run
     - 31,624 cells, 6,214 um2 (66% of a 99.36 um die's core) after the clock tree
     - ``repair_layout.rst``
   * - N2
     - top
     - trial: repaired RTL on the tile views of commit 40371a8, 8 threads, stopped in the clock tree stage's hold repair
     - -4.5 at placement, -93.7 after the clock tree
     - -2,193 after the clock tree
     - -170 ps before repair
     - not read
     - not run
     - 38,410 instances placed; clock latency 303.3 to 755.3 ps (estimate)
     - ``repair_layout.rst``
   * - N3
     - top
     - trial: clock tree stage variants on N2's placement, 4 threads (N3e: commit a25d51a's script)
     - -88.7 after the clock tree (N3e)
     - -1,340.9 (N3e)
     - -18.8 ps (flow, N3c to N3e)
     - not read
     - not run
     - clock 558.9 to 600.4 ps after balancing (estimate), 296 gate copies
     - ``repair_layout.rst``
   * - N4
     - top
     - trial: commit a25d51a from synthesis on the tile views of commit 40371a8, 4 threads, to the clock tree stage
     - +15.7 at placement, -64.5 after the clock tree
     - -553.5 after the clock tree
     - -1.6 ps (flow, after the clock tree)
     - not read
     - not run
     - clock 555.3 to 596.2 ps after balancing (estimate), 137 gate copies
     - ``repair_layout.rst``
   * - N5
     - top
     - trial: commit 5e304a7 as N4, stopped in detailed routing
     - +4.6 at placement, -38.9 after the clock tree, -46.5 after global routing
     - -2,234.3 after the clock tree
     - -6.7 ps (flow, after the clock tree)
     - not read
     - not run
     - 27,082 cells synthesized; clock 560.0 to 601.4 ps after balancing (estimate); no global-route overflow
     - ``repair_layout.rst``
   * - N6
     - top
     - trial: commit e781c7d as N5, to the clock tree stage
     - +18.0 at placement, -39.4 after the clock tree
     - -4,363.8 after the clock tree
     - +1.7 ps (flow, after the clock tree)
     - not read
     - not run
     - 27,747 cells synthesized; clock 559.3 to 616.5 ps after balancing (estimate)
     - ``repair_layout.rst``
   * - N7
     - top
     - trial: N6's clock tree stage with a slew repair before the balance and the clock nets held in the repair after it, 3 threads
     - -39.4 after the clock tree (as N6)
     - -4,363.8 (as N6)
     - +1.7 ps (flow, after the clock tree)
     - not read
     - not run
     - figures equal to N6's; the change was dropped
     - ``repair_layout.rst``
   * - N8
     - top
     - trial: weight handshake pins beside the sequencer, floorplan to the clock tree stage on the tile views of commit 40371a8, 3 threads
     - +10.1 at placement, -27.1 after the clock tree
     - -1,896.6 after the clock tree
     - -5.4 ps (flow, after the clock tree)
     - not read
     - not run
     - worst paths from res_ready into res_data
     - ``repair_layout.rst``
   * - N9
     - top
     - trial: N8 with the result pins at the array's north edge, as N8
     - +20.9 at placement, -9.1 after the clock tree
     - -9.8 after the clock tree
     - -0.4 ps (flow, after the clock tree)
     - not read
     - not run
     - port registers within 24.8 ps of their mean
     - ``repair_layout.rst``
   * - R16
     - tile
     - tile of the repaired RTL, clean checkout of commit 2dc878c, 10 threads, to views and GDS
     - 0.0 at SS (flow's final report)
     - 0.0
     - +1.1 ps at FF (flow's final report)
     - not read
     - not run
     - 6,355 um2 (67%) on a 99.36 um die, over the 9,040 um2 goal; 0 routing violations after the ECO
     - ``repair_layout.rst``
   * - N10
     - top
     - trial: N9's route stage again with the legalizer's reach at 60 by 30 um (commit e633207), 3 threads
     - -59.2 after the route stage's global route and hold repair (estimate)
     - -6,832.9 (estimate)
     - -4.3 ps (estimate, after the hold repair)
     - 0
     - 0 violations after detailed routing (router's count)
     - all cells legalized (N9 stopped on two, DPL-0036)
     - ``repair_layout.rst``
   * - R17
     - tile
     - tile of the repaired RTL in the frozen 95.04 um outline, clean checkout of commit efd2ca1, 12 threads, to views and GDS; sign-off record run
     - +0.9 at SS (sign-off)
     - 0.0 (flow's final report)
     - +7.9 ps (sign-off)
     - 0
     - 0 violations after the ECO; sign-off drc 3 of 3
     - 9,032.6 um2 die (goal 9,040); cells 6,325 um2, 73% of the core; SIGNOFF PASS, 26 passed
     - ``repair_layout.rst``
   * - T20
     - top
     - top on R17's views, commit bf300d7, 12 threads; stopped in the route stage's first detailed-routing iteration
     - -83.1 after the route stage's second global route (estimate)
     - -7,866.1 (estimate)
     - -31.5 ps (estimate, after the hold repair); -97.0 ps after the tree stage
     - 0
     - not reached (stopped at 5,655 violations, 70% of the first iteration)
     - 38,912 cells placed; port registers up to 119.5 ps from their mean
     - ``repair_layout.rst``
   * - T20a
     - top
     - trial: the tree stage alone with split clock buffers on T20's placement, 8 threads
     - +0.8 after the tree stage (estimate)
     - 0.0 (estimate)
     - -1.1 ps (estimate, after the stage's hold repair)
     - n/a
     - n/a
     - port registers within 13.1 ps of their mean; 4,237 hold buffers
     - ``repair_layout.rst``
   * - R18
     - tile
     - R17's flow again on a new machine, clean checkout of commit cd07de9, 12 threads; stopped as the ECO started
     - -11.2 after the route stage's repair (estimate)
     - -45.0 (estimate)
     - +5.3 ps (estimate)
     - 0
     - 0 violations after detailed routing (router's count), 3 h 19 min
     - 6,320 um2 (73%) routed; every report to the route stage as R17's
     - ``repair_layout.rst``
   * - T21
     - top
     - trial: the top of commit ce86e0f on trial views from R18's route stage, to the top's route stage, 12 threads
     - -53.1 after the route stage's second global route (estimate)
     - -4,500.9 (estimate)
     - -31.2 ps (estimate, after the hold repair); -1.1 ps after the tree stage
     - 0
     - 0 violations after detailed routing (router's count), 31.6 min
     - 38,912 cells placed; port registers within 14.6 ps of their mean
     - ``repair_layout.rst``
   * - R19
     - tile
     - R17's flow on a third machine, clean checkout of commit 3b2eaa9, 12 threads, to its views; the tile's layout of record, kept in ``layout/stc_tile``
     - 0.0 (flow's final report, SS)
     - 0.0
     - +16.1 ps at SS, +9.9 ps at FF (flow's final report)
     - 0
     - 0 violations after the ECO's detailed routing (router's count), 1 h 25 min
     - 6,325 um2 (73%); every report as R17's
     - ``repair_layout.rst``
   * - U1 to U3
     - tile
     - trials: syntheses and placements of commit 3b2eaa9 for the utilization target
     - +39.2 ps at placement for the best with the platform's cells (U2 + U3)
     - not read
     - not judged
     - not run
     - not run
     - 59.7% (U2 + U3); 57.2% with the fractional-drive cells (U1c), never routed
     - ``utilization_trials.rst``
   * - T22
     - top
     - the top of commit 3b2eaa9 on R19's final views, to its GDS, 12 threads
     - +11.9 (flow's final report, SS)
     - 0.0
     - +0.2 ps at FF (flow's final report)
     - 0
     - 0 violations after each of the ECO's three detailed routings (router's count)
     - 100,249 um2 (63%), 9,136 hold buffers; skew over both levels 80.6 ps at SS (flow)
     - ``repair_layout.rst``
   * - T23
     - top
     - T22's routed stages with the closing stage (grid of record, clock threshold-voltage swaps), to its GDS, 12 threads
     - +11.5 (flow's final report, SS)
     - 0.0
     - +2.5 ps at FF (flow's final report)
     - 0
     - T22's wires, no signal wire changed
     - 100,249 um2 (63%); skew over both levels 84.0 ps at SS (flow); drop estimate 2.04% VDD, 1.99% VSS
     - ``repair_layout.rst``
   * - T24
     - top
     - T23's ECO placement with the grid of record and an M6 feed strap per net and tile row, every net routed again, slew round routed again, to its GDS, 12 threads
     - +12.5 (flow's final report, SS)
     - 0.0
     - +2.2 ps at FF (flow's final report)
     - 0
     - 0 router violations
     - skew over both levels 74.9 ps at SS, 86.0 ps at FF (flow)
     - ``repair_layout.rst``
