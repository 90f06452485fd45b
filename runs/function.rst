B1: bench, coverage and mutants on the RTL
==========================================

``signoff run signoff/stc_top.toml --only lock,design,bench`` and
``--only mutants,coverage`` ran the eleven bench runs on the RTL at LANES 5,
and ``signoff/stc_tile.toml --only lock,design,bench`` ran the workload with
the tiles as the design under test.

::

  PASS  bench        15 of 15 items passed, 49 s
  figures: bench_cycles=4180 bench_sustained_permille=979
  PASS  coverage     3 of 3 items passed, 57 s
  PASS  mutants      2 of 2 items passed, 295 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - sustained steps per 1,000 cycles (workload, 4 buffers at K_WORDS 64)
     - 979
     - at least 950
   * - fully matched, K_WORDS 40, cycles per output tile
     - 64 (LANES/8 exactly)
     - 64
   * - fully matched, K_WORDS 64, cycles per output tile
     - 103
     - ceil(8 x 64 / 5) = 103
   * - lines covered
     - 742 of 742
     - 90%
   * - branches covered
     - 244 of 244
     - 90%
   * - mutants caught, all modules
     - 30 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 14 of 20

Of the mutants drawn, two were proved equivalent and 23 were set aside by
the command's rule (they change only a RAM's idle pins, unused reads or the
order of words, or scan mode) and redrawn. No mutant survived.

The first bench run on the full RTL failed every job with "act_ready high
with no activation beat owed", because the bench expected fill beats only
after the START's OKAY while the design opens the fill ports in the cycle in
which it judges the START. The interface does not forbid that, so the bench
was changed.

A scratch run with random power-up state (``+verilator+rand+reset+2``)
stopped every run at time 0 on two PE assertions under a reset register that
had powered up high. The assertions now start only after a reset has been
seen.

Not run here: gate-level simulation, and the formal proof's coverage of the
NaN flag (the proof covers the sum only: a mutant that drops the NaN flag in
the accumulate stage still passes it).

F1: equivalence proof of the ``group_valid`` mutant
===================================================

The mutant that survived R3 and every later mutant run holds ``group_valid``
of ``stc_pe_pack`` at 1. ``make formal`` now builds it from the frozen RTL
and proves it equivalent at LANES 5 by k-induction, with the method and the
environment rules given in the verification document (section Equivalence of
the ``group_valid`` mutant). The two accumulator proofs ran in the same
target and passed as before (22 s and under 1 s). The mutant proof took
142 s, and 125 s when the target was run again.

::

  rtl/stc_pe_pack.sv:1: 'module stc_pe_pack #(' -> 'module stc_pe_pack_mutant #('
  rtl/stc_pe_pack.sv:85: 'group_valid    <= 1'b0;' -> 'group_valid    <= 1'b1;'
  rtl/stc_pe_pack.sv:91: 'group_valid    <= take || leftover_count != '0;' -> 'group_valid    <= 1'b1;'
  engine_0 (smtbmc z3) returned pass for basecase
  engine_0 (smtbmc z3) returned pass for induction
  successful proof by k-induction.
  DONE (PASS, rc=0)

The check was seen to fail on bad inputs, each run by hand:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - edit ``group_valid <= take`` instead, so groups made of leftover pairs
       alone are lost (``make formal PACK_MUTANT_EDITS=...``)
     - proof UNKNOWN at depth 4 (induction fails on ``mutant.product_valid``),
       ``make formal`` exits 2; as BMC at depth 12 it FAILs at step 6
   * - an edit line that is not in the RTL (``!= 0`` for ``!= '0``)
     - the edit script stops with "matches 0 lines, expected exactly 1",
       ``make formal`` exits 2
   * - an edit line that occurs six times (``end``)
     - the edit script stops with "matches 6 lines", ``make formal`` exits 2
   * - the real mutant with the two-cycle reset rule dropped, BMC at depth 12
     - FAIL at step 4, a beat seen only by the mutant adds a nonzero sum
   * - the real mutant with the bound on ``step_count`` dropped, BMC at
       depth 12
     - FAIL at step 8, a beat seen only by the mutant carries an end mark

The last two were run on the output assertions alone, without the
invariants, so that the failure is on what the accumulator consumes.

The same proof at LANES 6 (``-G LANES=6`` on the ``read_slang`` line, run by
hand) passed by k-induction in 212 s, with a 96-bit ``group_pairs``.

Not run here: the proof at LANES 7, and a proof of the two rules taken
from ``stc_pe_intersect`` (``step_valid`` cleared by reset and a step count
of eight or less), which were read from its RTL. The mutant run of the
sign-off command was not repeated, so its count of survivors is unchanged.


B2: the rate, reset crossing and bus reset repairs
==================================================

Checking ``stc_top`` at its ports against the interface document showed
four defects, each repaired in the RTL with bench tests that fail on the
earlier RTL (commit 40371a8) and pass on the repaired one (commit b4e7e57).
Both columns below come from ``signoff run signoff/stc_top.toml --only
design,bench`` with the same testbench, one on a copy with the earlier RTL.

* Output tile t could start only once tile t-2 was sent, and the round trip
  from an output tile's first step to its last beat is about K_WORDS + 36
  cycles, so below K_WORDS 36 two output tiles took longer than 2 K_WORDS.
  The drain now holds five output tiles and the sequencer holds back the
  last step instead of the first. The plan's Drain section derives the five
  from the 36-cycle loop.
* A PE took a last step at most every nine cycles, because a last step
  waited while the previous result was pending. Two results may now be in
  flight. A spare step register per PE keeps one packer's stall at an
  output tile boundary from stopping the other three PEs of its tile, which
  alone took K_WORDS 8 from 930 to 966.
* A reset's clear of one end of a toggle crossing could be read at the other
  end as a completion (DONE and JOBS counting instead of ABORTED) or as a
  START (a fill beat taken and lost). Each toggle is now cleared only while
  its receiver is seen in reset, and the receivers absorb every edge during
  their own reset.
* The AHB-Lite wait-state assertion fired when the bus was reset with
  ``frst_n`` during a CTRL write's wait state. It now fires only where an
  address phase for this slave would be lost.

.. list-table::
   :header-rows: 1

   * - bench figure
     - earlier RTL
     - repaired RTL
     - bound
   * - random 2:4, K_WORDS 8, steps per 1,000 cycles
     - 363
     - 966
     - at least 950
   * - random 2:4, K_WORDS 16
     - 615
     - 981
     - at least 950
   * - random 2:4, K_WORDS 24
     - 798
     - 994
     - at least 950
   * - random 2:4, K_WORDS 32
     - 941
     - 988
     - at least 950
   * - random 2:4, K_WORDS 48
     - 985
     - 994
     - at least 950
   * - workload, K_WORDS 64, over W
     - 979
     - 986
     - at least 950
   * - fully matched, K_WORDS 5, cycles between output tiles
     - 9 and 35 in turn
     - 8
     - 8
   * - fully matched, K_WORDS 8
     - 13 and 36 in turn
     - 13
     - 13
   * - fully matched, K_WORDS 16
     - 26 and 36 in turn
     - 26
     - 26
   * - five matches per step, K_WORDS 16
     - 16 and 36 in turn
     - 16
     - 16
   * - completion crossing, fclk 5.0 ns, 20 reset placements
     - 7 read DONE with JOBS counting
     - every one ABORTED alone
     - ABORTED alone, JOBS kept
   * - START crossing, clk 8 ns, ``rst_n`` and ``frst_n``
     - a ready rises and a beat is lost
     - both readies low
     - both readies low
   * - bus reset in a CTRL wait state
     - assertion fails
     - passes
     - no failure

The goal figure ``bench_sustained_permille`` is now the lowest of these
rates, 966 at K_WORDS 8.

On the repaired RTL the bench passes 16 of 16 items at both levels, with
coverage and mutants passing their bars, in ``.ci/run`` on a clean clone of
b4e7e57 (8 of 8 steps). The mutant runs left survivors, which the test
plan's section on surviving mutants lists. The tile's placement in the same
run reads 5,621 um2 and 59% utilization, with 31,624 cells from synthesis
against 28,189 before, on a 99.36 um die: the floorplan stage of that commit
sized the core at 58% of the cells, instead of the frozen 95.04 um outline.

The minimum reset length became six cycles of each clock and at least nine
``clk`` cycles (17.4 ns at the nominal clocks), because a toggle's clear
must reach its receiver while the receiver is still in reset. The bench's
resets were lengthened to match, and the completion crossing at ``fclk``
5.0 ns uses 36 ns (35.3 ns is the shortest there). The earlier RTL fails it
at that length too.

Not run here: gate-level simulation of the repaired RTL, and any layout
(the records of the layout follow in the tile and top run records).
