Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it. A
second reading of the plan and the requirements added the cases S1 to S4. The
plan was then fixed as below. A run named here is a run of the top-level
testbench (Lundy-STC verification plan), of the formal proof of the
accumulate stage, or of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run that covers it
   * - R1
     - Fully matched data with LANES = 6 leaves two pairs over at the end of
       an output tile. Taking the next tile's first step then needs ten
       pairs in a seven-entry buffer, or mixes two tiles in one lane group.
     - serious
     - The first step of an output tile is taken only when no pair is left
       over.
     - bench run ``matched`` over 16 and 32 output tiles against the model;
       PE assertion that the leftover count never exceeds seven
   * - R2
     - With the flush at each output-tile boundary, 64 fully matched steps
       take 86 cycles, so the job runs at 744 per thousand, not 750.
     - minor
     - The rate is stated as LANES/8 within an output tile and
       K_WORDS / ceil(8 K_WORDS / LANES) over a job.
     - bench run ``matched`` checks both rates exactly (K_WORDS 40 and 64)
   * - R3
     - A NaN activation whose index finds no matching weight formed no
       product, so the result stayed finite.
     - serious
     - Any kept NaN of the row or column in a taken step sets the flag,
       matched or not.
     - bench run ``special`` (unmatched NaN activations and weights); the
       model applies the same rule
   * - R4
     - A step FIFO entry had no room for the first and last bits.
     - minor
     - Entries are 322 bits.
     - bench run ``backpressure`` holds the result port for 2,000 cycles so
       every FIFO fills
   * - R5
     - A reset of one domain alone left the START toggles unequal, so the
       old job ran again, or a START was lost while the compute side entered
       reset.
     - serious
     - Each reset is synchronized into both domains, each toggle is cleared
       only while its receiving side is seen in reset, a START during
       ``rst_n`` gets ERROR, and the minimum reset length covers both
       synchronizers.
     - bench runs ``reset_compute``, ``reset_fabric``, ``reset_both``,
       ``reset_sweep`` and ``reset_crossing``
   * - R6
     - With K_WORDS = 1 a PE popped two last steps before the first sum
       reached its holding register, so the second overwrote it and the
       drain waited for a result that never came.
     - serious
     - A count of pending results blocks the next last step while two are
       held, in the holding register and an output register.
     - bench run ``short`` with the result port stalled; PE assertion that
       the holding register is never written while full
   * - R7
     - The size limits allow twice the estimated cell counts.
     - serious as reported
     - No change. The counts are estimates that synthesis settings alone
       move by half. LANES holds the tile near its estimate and the counts
       are recorded.
     - synthesis counts for each LANES value in runs/ and the README
   * - R8
     - Shapes other than 4 x 4 output tiles lost the four-fold reuse of each
       word and the throughput target.
     - serious
     - The shape is fixed at 4 x 4 output tiles with K_WORDS from 1 to 64.
       The 4,096-product accumulator width is shown by proof.
     - SBY proof on smtbmc with z3 (``make formal``); bench runs ``special``
       (largest magnitudes at K_WORDS = 64) and ``refused``
   * - R9
     - Neighbouring tiles 100 ps apart fail hold by about 30 ps on every
       tile-to-tile bit at the fast corner, and the channels take no cells.
     - serious
     - Neighbouring tile clock pins within 30 ps at both corners, and a
       minimum delay on the tile's edge paths that holds the hop against it.
     - flat timing on the extracted netlists of both levels (``make
       check-flat-timing``, run T4): every tile-to-tile path passes at SS
       and FF, worst hold +38.9 ps at FF; ``make check-clocks`` gives
       neighbouring tile clock pins within 20.3 ps at SS (run T4)
   * - R10
     - The tile core was sized without scan flops and would sit near 65%.
     - minor
     - The core is sized with every flop counted as SDFHx1.
     - CI floorplan check of the tile's utilization after the flop swap
   * - R11
     - SLVT counted over both levels together lets each tile exceed 35%.
     - minor
     - At most 35% of cells in each level.
     - ``make check-slvt`` limits each level on its own: 5.2% of the
       tile's final cells (run R3) and 1.8% of the top's (run T4); at
       synthesis 8.8% and 5.6% (run S1)
   * - S1
     - The top's IR-drop figure counts the ten SRAMs but no tile current,
       although the tiles hold most of the cells and draw through the top's
       grid.
     - serious
     - Each tile's power from its own sustained-workload run is applied at
       its M5 supply pins in the top's drop analysis, which is the sign-off
       command's default for a hardened block, and the top grid is sized
       with it.
     - top IR-drop run (not yet run; the tile's own run gives 21.5 mW on
       the workload, run R1)
   * - S2
     - A fabric reset alone in mid-job left the compute side running while
       the status showed idle, so the next START was dropped or took the old
       job's completion.
     - serious
     - A fabric reset also resets the whole compute side, and the fill and
       result ports close meanwhile.
     - bench run ``reset_fabric``
   * - S3
     - Fill beats sent for the next job before its START were counted with
       the running job's K_WORDS, and both sides waited for ever.
     - serious
     - Fill beats belong to a started job. Both fill ports hold ready low
       until a START has been taken and again after the job's last buffer.
     - bench run ``refused`` presents a fill beat before START
   * - S4
     - A START answered with OKAY during the synchronizer delay of a compute
       reset was cleared with the crossing and never ran, with no error.
     - serious
     - A sticky ABORTED status bit is set when the fabric side sees a compute
       reset with a job outstanding, including such a START.
     - bench run ``reset_sweep``

The reviewers found these sound: product and sum widths, FP32 range, the
pruner's order of zeros, subnormals and ties, bus and word widths, fill
against compute for the nominal job, the seven-cycle bank-to-tile latency,
D = 12 against the 11-cycle credit loop, the two single-cycle loops at
889 ps, the two-slot drain under back-pressure, tile pin counts against the
M4 and M5 tracks, macro orientations, clock insertion near 470 ps to the far
banks, and the IR split.

Scan-out exception
------------------

Both functional constraint sets drop the setup check on the scan-out hop, where
a tile's chain leaves through its lockup latch (DLLx1, launching on the falling
edge of ``clk``) and its port buffer into the next tile's ``scan_in`` or a
``scan_out`` port of the top. The top has no lockup latches of its own. The
flat scan-out check (``make check-scan-out``) stands as the proof of both
exceptions. It links the final netlists of both levels flat with the sign-off
parasitics of one corner (SS by default), reads the top's functional
constraints with the one false-path line left out, and lists the setup
endpoints of every path through each tile's ``scan_in`` and ``scan_out`` pins
and each lockup latch output. An endpoint is accepted only if it is the SI pin
of a register whose SE is at 0 under the case analysis on ``scan_en``, or an
output port of the top. Any other endpoint fails the check, and so do a missing
pin, a false-path line that is not found exactly once, and a run that ends
without its summary line.

Note that OpenSTA keeps the unconditioned SI setup check of SDFHx1 when SE is
held at 0, although the library's conditioned SI checks apply only with SE
high. A plain ``report_checks`` therefore still finds a path on every hop, and
the check names the endpoints instead of requiring that no path be found.
Turning the unconditioned arcs off (``sta_cond_default_arcs_enabled``) cannot
be used, because it also removes the enable-to-Q arc of the lockup latch and
would leave every hop without a path.

On the earlier pass's databases (tile run R3, top run T4), at SS, the check
passes:

.. list-table::
   :header-rows: 1

   * - through-points
     - count
     - setup endpoints
   * - tile ``scan_in`` pins
     - 32
     - 32 SI pins with SE at 0
   * - tile ``scan_out`` pins
     - 32
     - 24 SI pins with SE at 0, 8 ``scan_out`` ports
   * - lockup latch outputs
     - 32
     - 24 SI pins with SE at 0, 8 ``scan_out`` ports

No through-point reaches a D pin or an SI pin whose SE is not held at 0. The 16
port endpoints belong to the east tiles' chains (``scan_out[0]`` to
``scan_out[7]``). They are not registers, so the proof does not cover them, and
their setup is left to the shift constraints. With ``scan_en`` set to 1
by case analysis, and again with no case analysis on ``scan_en``, all 80 SI
endpoints were reported live and the check failed, as it did when the
false-path line was reworded. The check was run at SS only, and not at FF.

Closure findings
----------------

Each finding on the routed top of run T4 is listed with the run that covers
it: the release 1.1 build (tile R9, top T12, one ``make signoff`` in a clean
checkout), its sign-off runs and its own checks. Where that run still
misses, the item stays open in the sign-off pending list.

.. list-table::
   :header-rows: 1

   * - finding
     - change
     - covered by
   * - hold at FF on scan hops and top-to-tile inputs
     - chains by clock branch (commit c6d0e88); repair on extracted wires
       with the ram clock buffers moved first and extra hold margin at the
       tiles' boundary, SDC read after the parasitics (commits 32fcd28,
       ed83268, b1b4208)
     - T12 sign-off: hold +1.7 ps at FF; flat timing passes at SS and FF
       (worst boundary hold +17.9 ps at FF); closed
   * - clock insertion, skew and slew
     - tree target from the tile latency, pads per 25 um bin, M6 clock
       wire model (commit c6d0e88); tree buffers beside their loads and an
       ECO clock round (commits 62d4910, 0b3bb51, 32fcd28)
     - T14 (release 1.2; ECO clock round without moves up the tree,
       commit 9b07323): insertion 579.9 ps and port register skew 29.2 ps
       pass at sign-off; clock slew 80.3 ps at TT against 60 on 17 pins and
       skew over both levels 123.3 ps at SS on joined parasitics fail
       (T12: 109.7 ps and 50.3 ps); open
   * - static IR drop in the west strip
     - SRAM gaps kept empty (commit c6d0e88), empty top rows beside the
       north SRAMs and ram clock buffers off their side (commit c2412ac)
     - T12 sign-off: 1.86% on both supplies against 2.0%; closed
   * - setup on ``wgt_valid``, then on ``wgt_data``
     - fill strobes select the decremented count (commit 39d42b8); the
       global-route stage's hold repair on the dont-use list with the SDC
       after its parasitics (commit 3c54b1f); threshold-voltage swaps on
       the routed wires (commits e98b602, db97fb9)
     - T12 sign-off: setup +15.5 ps at SS; closed
   * - slew after the ECO
     - drivers sized up and slow loads buffered on the routed, extracted
       wires (commits 3c54b1f, ccbaf05)
     - T12 sign-off: no pin over 320 ps at SS (worst 293.5 ps); closed
   * - tile check firing in random start states
     - checks arm after a reset of the minimum length (commit f16f116)
     - T12 sign-off gatesim: 22 of 22 items pass; closed
   * - lvs wells at the top
     - tile macro names its passing report
     - T12 sign-off with signoff 1.6d: the item still names the tiles'
       n-wells; open as a 'tool:' row
   * - scan-out false path in func mode
     - flat proof ``make check-scan-out``
     - R9 and T12 databases; passes (96 through-points, none live)
   * - NaN flag outside the accumulator proof
     - SBY property of its own
     - ``make formal``; passes
