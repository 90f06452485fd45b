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

