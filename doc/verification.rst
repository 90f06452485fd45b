Lundy-STC verification
======================

The testbench ``stc_top_tb`` checks ``stc_top`` at its ports against the
Lundy-STC interface document. It plays the host on AHB-Lite, the two fill
sources and the result sink, and compares every result beat with the reference
model's expected beats. It never looks inside the design.

Test cases
----------

Each run loads one or more cases from ``tests/cases/NAME`` with
``$readmemh``. A case holds ``job.hex`` (K_WORDS, BUFFERS, the three beat
counts, the expected output tile interval and LANES), ``act.hex``, ``wgt.hex``
and ``res.hex``. The bench refuses a case whose LANES is not 5, whose beat
counts do not follow from K_WORDS and BUFFERS, or whose files hold more or
fewer beats than ``job.hex`` states.

Bench structure
---------------

``clk`` takes its period from ``+period_ns`` (0.889 ns when absent) and
``fclk`` runs at 2.0 ns with an offset, so the two clocks drift against each
other. Both generators read their period from a variable, which a test may
change between jobs. The START crossing runs at ``clk`` 8 ns and the
completion crossing at ``fclk`` 5.0 ns, and every other test runs at the
nominal periods. Inputs change 0.1 ns after the clock edge of their own
domain, and outputs are sampled at the edge.

.. list-table::
   :header-rows: 1

   * - part
     - behaviour
   * - AHB-Lite master
     - Issues pipelined transfers, holds the next address phase while
       ``ahb_hready`` is low and holds ``ahb_hwdata`` over the whole data
       phase. A word write to CTRL (at 0x000 to 0x003) must start its data
       phase with exactly one wait state, ``ahb_hreadyout`` low and
       ``ahb_hresp`` OKAY. Every other transfer must have none. After the
       wait state, or at once, the response must be an OKAY or an ERROR of
       exactly two cycles. With no transfer of its own in the data phase the
       port must show ``ahb_hreadyout`` high and OKAY. The bus's
       ``ahb_hready`` follows ``ahb_hreadyout`` unless another slave
       stretches a transfer or the bus is in reset, when it is held high.
   * - AHB-Lite output monitor
     - Fails a change of ``ahb_hreadyout``, ``ahb_hresp`` or ``ahb_hrdata``
       away from a rising ``fclk`` edge while ``frst_n`` is high, because every
       AHB-Lite output is driven from a register.
   * - fill drivers
     - Present beats in port order at a set rate, hold valid and data until
       the beat is taken, and drive random data while valid is low.
   * - result sink
     - Drives ``res_ready`` at a set rate or holds it low, compares each beat
       taken with ``res.hex``, and records the cycle of the first beat of every
       output tile.
   * - port monitor
     - Fails ``act_ready``, ``wgt_ready`` or ``res_valid`` high when no beat is
       owed. Beats are owed from the end of the wait state of an accepted
       START until the job's last beat on that port, and never from the fifth
       ``clk`` edge after a reset falls. The START is judged at that edge and
       the compute side may take it before its OKAY reaches the bus. A START
       that then gets an ERROR owes nothing. A beat taken at the first four
       edges after a reset falls is checked like any other.
   * - fabric reset monitor
     - Requires ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the fourth
       ``fclk`` edge of a low ``frst_n``.
   * - watchdog
     - Ends the run with BENCH FAIL when simulated time passes the run's limit.

A run fails on any mismatch, protocol error or timeout, prints BENCH FAIL for
each, and stops after eight. A mismatch prints the beat index with the
expected and received beats. Every run ends by checking that no beat is
outstanding on any port, that STATUS shows neither BUSY nor IN_RESET, and that
all three ports stay quiet.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - cases
     - stimulus
     - checks
   * - ``workload``
     - workload, rate8, rate16, rate24, rate32, rate48
     - Both fill ports valid whenever a beat is left, ``res_ready`` high.
     - Every result beat. The workload rate over W and the steady rate of
       every case must each be at least 950 steps per 1,000 cycles. Prints
       ``FIGURE cycles`` (W) and ``FIGURE sustained_permille``, the lowest
       of these rates.
   * - ``matched``
     - matched40, matched64, matched5, matched8, matched16
     - As workload. A second job of matched5 with ``res_ready`` low for 100
       cycles after 20 beats, then in random stalls of 3 to 30 cycles.
     - Every result beat, and every interval between first beats of
       consecutive output tiles from tile 2 onwards equal to ``job.hex``
       word 5. Prints and checks the rate within an output tile (LANES/8)
       and over the job (K_WORDS / ceil(8 K_WORDS / LANES)) for matched40
       and matched64. For matched5, matched8 and matched16 the intervals
       at the last beats must also equal word 5, which is the longer of
       ceil(8 K_WORDS / LANES) and eight cycles (8, 13 and 26). No beat
       taken during the hold at one beat a cycle.
   * - ``lanes``
     - lanes, lanes16
     - As workload.
     - Every result beat and an interval of exactly K_WORDS (64, and 16 at
       first and last beats for lanes16).
   * - ``special``
     - special, maxmag
     - As workload.
     - Every result beat (NaN, signed zeros, subnormals, pruner ties, repeated
       weight indices, largest sums).
   * - ``short``
     - short, chain
     - Fill at 70 and 80 percent, ``res_ready`` low for 300 cycles and then in
       stretches of 50 to 400 cycles between random stalls. Then a job of
       chain (K_WORDS 6) with both fill ports valid whenever a beat is left
       and ``res_ready`` high.
     - Every result beat, BUSY held and nothing taken while the result port
       is held.
   * - ``backpressure``
     - backpressure
     - ``res_ready`` low for 2,000 cycles after 24 beats, then ready 40
       percent of cycles.
     - Every result beat, BUSY during the hold, no beat lost or repeated.
   * - ``refused``
     - small, small3
     - Fill beats presented before any START. START with K_WORDS 0, with
       K_WORDS 65 written plainly and as 0xFFFFFFC1, and with BUFFERS 0
       written plainly and as 0x100. Byte, halfword
       and doubleword accesses, among them a halfword write to CTRL,
       addresses 0x014, 0x800 and 0xFFC, writes to
       JOBS and CTRL bit 0 clear, BUFFERS written at 0x00B and read at
       0x009, transfers with ``ahb_hsel`` low, IDLE and
       BUSY. A START as a SEQ transfer whose address phase another slave
       stretches for two cycles. START, K_WORDS and BUFFERS writes while
       BUSY. STATUS write-1-to-clear.
     - Responses and wait states of each access, STATUS after each access,
       register values read back with unused bits at 0, the port ready and
       OKAY while another slave stretches the address phase, no fill beat
       taken and no result without an accepted START, JOBS count, and two
       correct jobs.
   * - ``reset_compute``
     - small3, one_word, small
     - ``rst_n`` alone for 17.4 ns in mid-job after one and after two completed
       jobs. Fill beats presented from the first ``clk`` cycle after the rise,
       START in the cycle after the first STATUS read with IN_RESET 0. A
       60 ns ``rst_n`` with a START while IN_RESET reads 1. Then the START
       crossing with ``rst_n`` (below).
     - IN_RESET seen during the reset, ABORTED alone in STATUS after it,
       K_WORDS, BUFFERS and JOBS kept, ports quiet during the reset, the START
       accepted and its job correct. The START during reset gets ERROR and
       sets REFUSED alone. After each ``rst_n`` of the START crossing,
       DONE alone in STATUS and JOBS, K_WORDS and BUFFERS kept.
   * - ``reset_fabric``
     - small3
     - ``frst_n`` alone for 17.4 ns in mid-job, the first transfer (a write to
       BUFFERS) with its address phase at the fourth rising ``fclk`` edge
       after the rise. Then a word
       write to CTRL with ``frst_n`` falling 0.6 ns into its wait state and
       the bus reset with it. From the next ``fclk`` edge ``ahb_htrans`` is
       IDLE, ``ahb_hsel`` low and ``ahb_hready`` high, although a read was
       waiting in the address phase.
     - No result beat and no fill ready after the reset is seen, the AHB-Lite
       port ready and OKAY from the fourth ``fclk`` edge of ``frst_n``, K_WORDS, JOBS and STATUS at their reset
       values, the early write kept, then a correct job. The bus reset must
       fire no assertion, and the port must then read its reset values and
       run a correct job.
   * - ``reset_both``
     - small
     - Both resets for exactly 17.4 ns from time 0, then both again in mid-job.
     - Reset values after each, then a correct job.
   * - ``reset_sweep``
     - small
     - A START followed by a 17.4 ns ``rst_n`` at each ``clk`` offset from 0 to
       12 after the START's data phase. A START whose address phase falls in
       each ``fclk`` cycle from 3 before to 3 after the cycle in which
       ``rst_n`` falls (shift -3 to 3).
     - Every START at a ``clk`` offset, and every START up to shift 0, gets
       OKAY and leaves ABORTED alone in STATUS after the reset. From shift 1
       the START gets either OKAY with the same result, or ERROR with REFUSED
       set and BUSY and ABORTED clear. A correct job follows every trial.
   * - ``reset_crossing``
     - one_word, two_words, small
     - Completion crossing at ``fclk`` 5.0 ns, twenty trials. Both resets
       for 40 ns, a job of one_word to its last beat, a START of two_words
       and, 100 ``clk`` cycles later, a 24 ns ``rst_n`` that falls at one of
       twenty points spread over one ``fclk`` cycle. Then the START
       crossing with ``frst_n``.
     - After every ``rst_n`` STATUS reads 0x08 (ABORTED alone) and JOBS
       reads 1. After each ``frst_n`` of the START crossing every register
       reads its reset value, and a correct job follows.

The workload figure uses W, the number of ``clk`` cycles from the cycle in
which the first buffer's last fill beat is taken (the later of the two ports)
to the cycle in which the job's last result beat is taken. The figure is
``floor(1000 x 16 x K_WORDS x BUFFERS / W)``.

The steady rate of a job of T output tiles is
``floor(1000 x K_WORDS x (T - 2) / C)``, where C is the number of cycles from
the last beat of output tile 1 to the job's last beat. The pipeline fill
before the first two tiles stays out of the window, and T - 2 is even, so a
rate that alternates between the two tile slots of the drain is taken whole.
It is taken on the workload and on random 2:4 cases at K_WORDS 8, 16, 24, 32
and 48. Case rate8 has four buffers and rate16 two, because over the 14 tiles
of one buffer at K_WORDS 8 the leftover cycles of a single PE decide the
figure. With the packing rule of the design plan and every PE free of the
others, the reference model bounds the steady rate of rate8 at 976, and of its
first buffer alone at 949. The case generator prints this bound for every
case (979 for rate16, 988 for rate24, 986 for rate32, 992 for rate48 and 996
for the workload), and a design that keeps the packing rule cannot pass a case
whose bound is below 950.

Each trial of the START crossing runs a job of one_word at ``clk`` 8 ns and
``fclk`` 2.0 ns. The first beats of small are then shown on both fill ports
with valid high and no START is written, and a 72 ns reset falls at one of
eight points spread over one ``clk`` cycle. From the beats being shown until
four ``fclk`` edges after the rise, IN_RESET clear and ten more ``clk``
cycles, ``act_ready`` and ``wgt_ready`` must stay low and no beat may be
taken. A correct job of small follows the eighth trial.

Limits
------

The bench sees the design only at its ports, so some rules are checked
indirectly or not at all:

* A STATUS write-1-to-clear in the cycle a bit is set, and a START in the
  same ``fclk`` cycle as the compute reset is first seen, cannot be placed
  from the ports. The reset sweep crosses those cycles. Up to shift 0 the
  first data phase cycle of the START begins less than 2 ns after
  ``rst_n`` falls, before the fourth ``clk`` edge at which the compute side
  enters reset, so OKAY is required there. From shift 1 the data phase
  may come before or after the fabric side sees the reset, which the
  interface bounds at four ``fclk`` cycles, and either outcome is accepted.
* That an AHB-Lite output comes straight from a flip-flop is checked only
  as far as the ports show it, by the output monitor.
* A write of another size than word to CTRL gets its ERROR with no wait
  state, as the Registers section states.
* The rate within an output tile is taken from the steady tile interval,
  because the lane use inside a tile is not visible.
* Scan chains and ``test_mode`` are not exercised, and ``scan_out`` is not
  checked.

Checks outside the bench
------------------------

Some rules of the plan are shown by runs other than the bench.

.. list-table::
   :header-rows: 1

   * - rule
     - check
     - state
   * - 4,096 largest products fit the 49-bit accumulator
     - SBY induction proof on smtbmc with z3 (``make formal``)
     - passes in 48 s beside a layout run
   * - a result's NaN flag is set exactly when a beat with ``reduced_nan``
       was accepted since the last reset or close, the closing beat included
     - SBY induction proof on smtbmc with z3 (``make formal``)
     - passes in under 1 s
   * - with ``group_valid`` held at 1 the PE takes the same steps and its
       accumulator makes the same results, at LANES 5
     - SBY induction proof on smtbmc with z3 (``make formal``), run F1
     - passes on the RTL with the spare step and output registers, in 279 s
       beside a layout run
   * - the leftover count never exceeds seven, and a holding register is
       never written while full
     - assertions in the PE, active in every bench run
     - pass
   * - the top's static IR drop counts each tile's own power at its M5 pins
       as well as 6 mW per SRAM
     - the top's sign-off drop analysis, with the tile's power from its own
       workload run
     - measured in release 1.2 (run T19, 1.98%) with each supply fed over
       its M9 block pins along their whole length; the sign-off
       configuration now feeds it at the plan's bump points
       (``signoff/stc_top.power.toml``, written by the power grid stage,
       which fails when the grid's points differ from it), and that feed
       has not been measured yet
   * - every scan chain shifts
     - scan shift simulation of both levels (``make check-scan-shift``)
     - on the tile's placed database
   * - no control output is unknown after reset
     - four-state simulation in Icarus (``make check-four-state``)
     - passes on the RTL

Surviving mutants
-----------------

The tile's mutants are placed in all eight copies of ``stc_tile`` inside the
top's bench, and the tile's sign-off runs ``workload``, ``matched`` and
``short`` on them. The top's mutants are drawn over the flattened top and run
on all twelve runs. Random 2:4 data almost never matches all eight pairs of a
step or carries a NaN, so after its own jobs and figures the ``workload`` run
takes a job of the ``leftover`` case. This is one buffer at K_WORDS 29 with
every step fully matched and a weight NaN in columns 5 and 8, checked beat by
beat and for an output tile interval of 47 cycles (LANES/8). Its 29 steps end
every output tile on seven leftover pairs, so the next tile's first step waits
in every PE and the step FIFO of every tile holds more than four steps.

With the spare step register and the two results in flight, sign-off runs of
the mutants on the ``workload`` run alone passed both bars and left the
survivors below. The tile's draw is the same after the change of runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - what the bench did not show
     - state
   * - tile, ``stc_pe_accumulate.sv`` line 57, bit 5 of ``result_sum``
       inverted on the hold path of the holding register, PE (0, 0)
     - a result that stays in the holding register for more than one cycle
     - Caught by ``short`` (result beat 8). At K_WORDS 1 a PE can close
       output tiles in consecutive cycles. East of tile column 0 its first
       result then waits in the output register behind the results of the
       western PEs, and the second waits in the holding register. In tile
       column 0 the slot input is always empty, so no result waits there.
   * - tile, the same line, ``close`` inverted as the load condition of
       ``result_parity``, PE (1, 1)
     - the output tile parity of a result that waits
     - Caught by ``short`` through the drain's parity assertion. The parity
       reaches no port of ``stc_top``, so this assertion is the only check
       that sees it. The top's sign-off proved a mutant of the same load
       (``close`` stuck at 1) equivalent for that reason.
   * - tile, ``stc_pe_intersect.sv`` line 105, the hold input of
       ``step_first`` stuck at 0, PE (1, 0)
     - a first step that stays in the intersect register for more than one
       cycle
     - Caught by ``matched``: matched8 stops with result beats missing and
       the watchdog ends the run. In the ``leftover`` job the first step now
       waits in the spare register, whose mark the mutant leaves intact, so
       that job passes. At K_WORDS 8 the last step of an output tile is held
       in the spare register while the packer issues from six leftover pairs,
       and the first step of the next output tile waits behind it in the
       intersect register.
   * - tile, ``stc_pe_pack.sv`` line 81, ``group_valid`` stuck at 1
     - an idle cycle of the packer between two groups
     - Still alive. Run F1 below still proves it equivalent on this RTL
       (``make formal``, 279 s).
   * - top, ``stc_pe.sv`` line 144, ``step_valid`` stuck at 0 in
       ``spare_valid || step_valid``, tile (1, 0), PE (0, 1)
     - a step that reaches an idle PE and is taken in the same cycle
     - Still alive. The packer then reads only the spare register, so every
       step passes through it and a step that reaches an idle PE is taken
       one cycle later. The two registers still hold two steps, so no step
       is lost or reordered, and all twelve runs pass. Only the cycle of
       that PE's results and of its ready can move, and the bench checks no
       cycle of a result beat, only intervals and rates. No port test was
       found that shows it, and it is not proved equivalent.

The ``step_valid`` mutant was applied by hand to a copy of the RTL and run
with Verilator. In all 32 PEs it gives rate8 a steady rate of 932 steps per
1,000 cycles and fails ``workload``, close to the 930 that the design plan
gives without the spare register. In the one PE alone the figures and
intervals printed by ``workload``, ``matched``, ``lanes``, ``short`` and
``backpressure`` are those of the RTL, and all twelve runs pass. A trial case
at K_WORDS 7, in which the PEs of PE row 0 stall once after word 1 and those
of PE row 1 once after word 3 of every output tile, kept every interval at
eight cycles with the mutant in that PE and also in all 32, and was not
added. Read from the RTL, a stall of the whole tile empties the step
registers of the other three PEs just as a pause of the pops does, so one PE
without its spare register seems to cost no more cycles than its own stalls.

The credit reset of the tile (``stc_tile.sv`` line 83, ``credit`` reset to
1 instead of 0) is not in the sign-off draw. It was applied by hand to a copy
of the RTL in all eight copies of ``stc_tile``, with the assertions removed as
in the sign-off's mutants, and run with Verilator. The tile's credit register
then reads 1 in the three cycles after the compute reset in which the top's
credit register already samples it, so every credit counter starts at 15
against a step FIFO of 12 entries. This can only show at the ports when the
credits, not the drain window, stop the issue while a tile cannot pop.
``workload``, ``matched`` and all other runs pass with the mutant, because
their FIFOs never hold more than 12 steps even with 15 credits.

The ``chain`` job of ``short`` makes that case. At K_WORDS 6 the output tiles
close faster than a PE row's result chain takes their results. The four PEs
of tile (0, 3) stall for 21 cycles at the last step of output tile 2, each
with two results waiting for a free slot, while only four output tiles are
open, so the sequencer issues on. A monitor added to a copy of the bench read
the step FIFOs of tiles (0, 3) and (1, 3) full at 12 entries with their credit
counters at zero, and 15 entries with the mutant, whose ring then overwrites
its oldest step. The run fails at result beat 25 of chain.

With the mutant in one copy alone, in tile (0, 3) or in tile (0, 0), the same
job passes. The other seven counters still start at 12 and hold the issue to
12 steps in flight, so the three extra credits of that copy are never used.
No port test was found for a single copy, and it is not proved equivalent.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - all modules
     - control logic
     - survivors
   * - tile, ``workload``
     - 29 of 30, 1 equivalent
     - 17 of 20, 1 equivalent
     - 28, 97, 98, 100
   * - tile, ``workload``, ``matched`` and ``short``
     - 30 of 30, 1 equivalent
     - 19 of 20, 1 equivalent
     - 100
   * - top, all twelve runs
     - 30 of 30, 1 equivalent, 1 set aside
     - 19 of 20, 2 equivalent
     - 108

Equivalence of the ``group_valid`` mutant
-----------------------------------------

Run F1 (``make formal``) proves the surviving mutant equivalent at LANES 5.
The check holds two copies of the PE from the packer to the accumulator, one
with ``stc_pe_pack`` and one with a mutant copy that ``formal/mutate.py``
makes in the build from the frozen RTL at every run. The mutant's register
is set to 1 in reset and out of it, as the stuck-at net is. Before the first
clock edge it may still be 0, which the reset in that cycle hides. The edit script
stops unless each line it replaces occurs exactly once. Both copies get the
same steps, reset and result handshake, and the proof asserts the following
from the first clock edge on:

* ``take`` is the same in both copies.
* Every beat that the original accumulator accepts reaches the mutant's
  accumulator with the same end mark, NaN flag, sum and carry.
* Every beat that only the mutant's accumulator accepts has its end mark and
  NaN flag low and adds zero (``reduced_sum + reduced_carry`` is zero).
* ``result_valid`` is the same, and the parity, NaN flag and sum of a valid
  result are the same.

The proof is by k-induction at depth 4, so it holds at every depth. It is
strengthened by invariants that are proved with it: the packer's state is
the same in both copies, a leftover end mark is never held with an empty
leftover buffer, the accumulators agree, and a beat that only the mutant
sees is zero at every stage. The environment is bound by three rules:

* The first cycle is in reset, and every reset lasts two cycles or more.
* ``step_valid`` is low in a cycle after a reset edge.
* A valid step carries a ``step_count`` of eight or less.

The last two are properties of the packer's step inputs in ``stc_pe``. The
intersect register and the spare step register behind it are both cleared
by reset, ``step_count`` is loaded with ``step_valid`` from a count of eight
match bits, and the spare register copies it only from a valid step. These
were read from the RTL and are not proved by F1.
The accumulator's own assertion on its holding register is removed from
both copies, because it needs the PE's step admission, which the check
leaves free. The proof therefore covers every handshake, legal or not.
The intersect stage, the spare step register, the output register and the
slot logic are not part of the check, and none of them takes
``group_valid``. The output register loads results only through
``result_taken``, which the check leaves free. ``make formal`` proves LANES 5, the tile's
value, and F1 also passed at LANES 6 by hand.

Each rule is needed. A bounded run at depth 12 without one of them fails:

.. list-table::
   :header-rows: 1

   * - rule dropped
     - first failure
     - cause
   * - a reset lasts two cycles or more
     - step 4, a beat seen only by the mutant adds a nonzero sum
     - the group register still holds pairs from before a one-cycle reset,
       and the mutant passes them on in the first cycle after it
   * - ``step_count`` of eight or less
     - step 8, a beat seen only by the mutant carries an end mark
     - a count of 13 wraps the leftover count to zero with the leftover end
       mark set, so the mutant closes an output tile that the original never
       sends on

The interface asks for a reset of eight ``clk`` cycles and the intersect
stage cannot count past eight, so neither case arises in the design.
