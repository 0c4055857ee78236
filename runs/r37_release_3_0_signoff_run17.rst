==============================================================
r37: Release 3.0 with the second mend, sign-off run 17
==============================================================

Sign-off run 17
===============

``make signoff-3.0 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit a210297 with ``build/`` a new empty folder and the lock beside the
checkout, in 53.1 minutes on cores 7 to 14 (8 threads for the layouts, -j 4
for the command), beside run 16. It built releases 1.0 and 2.0 byte for
byte (a6ebbde3, 4a08ce93) and release 3.0's layout of the second mend
(final DEF md5 22eed12a, as ``make hs`` of r35; the ECO stage of release
5.0 does not run for it) and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  coverage     3 of 3 items passed, 801 s
   PASS  power        5 of 5 items passed, 1047 s
   PASS  bench        17 of 17 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  gatesim      24 of 24 items passed, 2165 s
   PASS  drc          3 of 3 items passed, 2247 s
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_hs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed. The run wrote its ``bcc_hs`` figures to
``runs/signoff.csv``.

.. table:: Release 3.0 before and after the second mend

   ==============================  ==================  ==================
   Figure                          Run 15 (065d77b)    Run 17 (a210297)
   ==============================  ==================  ==================
   Setup slack, SS                 +6.1 ps             +7.4 ps (cw_data[504])
   Hold slack, FF                  +5.0 ps             +6.7 ps (cw_data[125])
   Shift hold, FF                  +6.2 ps             +8.0 ps
   Power                           51.73 mW            51.61 mW
   IR drop, worst rail             1.20%               1.26% (8.8 mV)
   Cells after synthesis           59,264              60,120
   Coverage, lines and branches    99.36% / 97.55%     99.37% / 97.39%
   Mutants, main and control       28/30, 16/20        27/30, 16/20
   Insertion, SS (trunk report)    312.2 ps            320.4 ps
   Skew, worst corner              45.9 ps (FF)        46.1 ps (FF)
   Idle power, TT and SS           16.9%, 24.0%        17.5%, 24.0%
   ==============================  ==================  ==================

Mutants 7, 10 and 14 of the 30 and 92, 93, 114 and 115 of the control set
survived; 16, 17 and 91 were set aside by the command's rule. ``make
sram-clock-mutant`` fails on 14, and the replays of 7 and 10 (``make
fifo-restart-mutant``, ``make sample-pause-mutant``) are on release 5.0's
FIFO and symbol control, which are release 3.0's as well. 92 cannot be told
apart by any test (r35); 93, 114 and 115 have no failing test.

Every project check of ``make signoff-3.0`` passed and each bad case failed,
but idle-power, which reads 24.0% at SS (17.5% typical). The typical
figure is 0.5 points under its limit. ``make model-slack FLOW_VARIANT=hs
SPEED_GRADE=hs`` on the run's layout names scan_in[8] as the worst port in
shift mode, its model reading hold 8.8 ps optimistic and setup 8.7 ps
pessimistic at SS, and s_axi_arvalid in func mode at 3.6 ps
(``runs/model_slack_3_0.txt``). ``runs/layout_3_0.png`` and
``runs/trunk_3_0.png`` are drawn from this layout, made again by ``make
hs`` in another folder with the same md5, and ``runs/trunk_report_3_0.txt``
is the run's trunk report at 813.8 ps.

Release run
===========

``signoff run signoff/bcc_hs.toml --release`` ran on a new clean
checkout of commit deeaf63 with the lock beside it, after ``make hs lp``
and release 1.0's layout had been built again with the same final DEF md5s
(22eed12a, 4a08ce93, a6ebbde3). It took about 93 minutes on cores 7 to 14
with -j 4, beside the release run of release 5.0, and ended in SIGNOFF PASS
with nothing open, the lock 3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 363 s
   PASS  slack        36 of 36 items passed, 1351 s
   PASS  coverage     3 of 3 items passed, 2438 s
   PASS  power        5 of 5 items passed, 3320 s
   PASS  bench        17 of 17 items passed, 3364 s
   PASS  ir           2 of 2 items passed, 3866 s
   PASS  gatesim      24 of 24 items passed, 5090 s
   PASS  drc          3 of 3 items passed, 5292 s
   PASS  mutants      2 of 2 items passed, 5604 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed. Its mutant survivors differ from run 17's: 27 of 30
and 16 of 20 caught, with survivors 7, 10 and 14 of the 30 and 92, 93, 100
and 105 of the control set; it set aside 16, 17 and 91 by its rule and
proved two mutants of each set equivalent. Control mutant 100 is release
5.0's (r36). Control mutant 105 holds the test for the search's PAIRS
state at 1 where the product unit's inputs are chosen, so that in every
state but PROCESS the unit follows the pair steps; release 5.0's release run
set the same mutant aside by the command's rule. The testbench does not
fail on it, and no project test was run on it.

Early sign-off and CI on commit deeaf63
=======================================

With sign-off 1.6d, ``make ci-early`` ran again on the placed layouts of
releases 3.0 and 2.0 (``FLOW_VARIANT=hs SPEED_GRADE=hs`` and
``FLOW_VARIANT=lp``) in release 3.0's release checkout, on release 4.0's
(``FLOW_VARIANT=ar``) in release 5.0's, and on release 5.0's inside
``.ci/run``. Each ended in SIGNOFF PARTIAL with sdc open on the two
budgets of the east ports, ser_status's input delay and cw_*'s -min output
delay read as written without ser_vclk's 250 ps source latency, which stay
tool rows in ``signoff/pending``.

``.ci/run`` ran on another clean checkout of commit deeaf63 with an empty
``HOME`` and ended in CI PASS in about 31 minutes on cores 0 to 7, beside
the end of release 3.0's release run on cores 7 to 14. Its testbench run
(``--only lock,design,bench,coverage,mutants``) left the same mutants as
release 5.0's release run (r36): 7, 10 and 13, and 92, 93, 100 and 113.
