Tile rebuild on the current RTL
===============================

The RTL checks that arm after a reset of the minimum length (commit
f16f116) leave no gates, yet ABC maps the tile differently (28,189 cells
against 28,202), so the tile was laid out again from a clean checkout with
8 threads. Placement, the clock tree and routing passed as in R3. The ECO
stage decided each run.

R5: ECO from a fresh global route
---------------------------------

Commit 3f84e36. The ECO stage removed every wire, routed globally from
scratch and repaired setup and hold on those estimates with the HB delay
cells allowed, then routed again. The repair put an HB4xp67 hold cell on
``act_out[12]`` whose new net it had timed without wires. Routed, the flow's
report (one corner a session, its own extraction) read:

.. code-block:: text

   SS  wns max -109.1   tns max -3186.7   (act_out[12]_reg to act_out[12], through hold5091 HB4xp67, 188.9 ps)
   FF  worst slack min -6.3

R6: ECO inside an incremental global route
------------------------------------------

Commit db5bc7a. The stage now repairs as the top's does: on the extracted
parasitics, inside ``global_route -start_incremental``, with the dont-use
list kept, then every signal wire is removed and the block routed again on
the guides. The repair made 3 threshold swaps (setup -6.1 to +4.2 ps) and
inserted 107 hold buffers. The flow's report read no setup miss at SS and
hold +21.8 ps at SS and +6.5 ps at FF.

A whole sign-off run on R6 (``--out`` of its own, 6 threads, not recorded)
ended SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 32 pins over; worst _29743_/B1 0.3518 ns (at most 0.32)
                      port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   FAIL  slack        setup/func/SS: -0.003493 ns, res_in[54] to res_out[45]_reg/D; 3 of 14930 endpoints miss
   FAIL  record       setup_slack_ns and wire_length_um moved from R3
   PASS  mutants      30 of 30 caught, 19 of 20 in control logic (survivor: stc_pe_pack.sv:81 group_valid)
   PASS  ir           0.42% on VDD, 0.59% on VSS (at most 1%)
   PASS  power        21.33 mW, workload at TT
   PASS  gatesim, drc, lvs, equiv, rtl, clocks, coverage (100% lines, 99.0% branches)

The 32 slew pins hang on one placement buffer (``place1346``, BUFx10) with
86 loads. The setup repair's buffer removal took the port buffer off
``scan_in[2]``. The setup miss is on a res hop that met +4.2 ps on the
repair's estimate for the cells it had touched.

R7: repair of slew, setup margin, no buffer removal
---------------------------------------------------

The ECO stage repairs slew on the extracted wires before timing, keeps a
10 ps setup margin and never removes a buffer. R7 is that stage on R6's
routed database.
The repair inserted 3 slew buffers and 118 hold buffers and made 4
threshold swaps. Its whole sign-off run (``--out`` of its own, 5 threads):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   FAIL  record       wire_length_um: 2.0091e+05, recorded as 2.1035e+05 (R3's figure)
   figures: setup_slack_ns=0.012679 hold_slack_ns=0.004189 power_mw=21.337
   SIGNOFF FAIL stc_tile (not signed off): 26 passed; failed: electrical, record

The port buffer on ``scan_in[2]`` was removed before the ECO stage, by the
setup repair of the clock tree or route stage, which allows buffer removal;
no run has been made with it barred there. The top of release 1.0 (T6) was
built on R6, not on R7.

Release runs
------------

In the release build (commit 5628cf5, ``make signoff``), R6's record run
wrote the tile's figures to ``runs/signoff.csv`` and ended SIGNOFF FAIL
(25 passed; slack and electrical failed, as above). Its ``--release`` run
on the same database ended SIGNOFF FAIL with 26 passed and the same two
checks failed.
