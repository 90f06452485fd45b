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
