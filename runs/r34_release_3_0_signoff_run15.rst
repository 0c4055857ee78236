==============================================================
r34: Release 3.0 mended, sign-off run 15 as bcc_hs
==============================================================

Sign-off run 15
===============

``make signoff-3.0 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 065d77b with ``build/`` a new empty folder, in 63.7 minutes on cores
7 to 14 (8 threads for the layouts, -j 4 for the command). It built
releases 1.0 and 2.0 byte for byte (a6ebbde3, 4a08ce93) and release 3.0's
mended layout (final DEF md5 517addd9, as ``make hs`` of r32) and ended in
SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 176 s
   PASS  slack        36 of 36 items passed, 1146 s
   PASS  bench        17 of 17 items passed, 1222 s
   PASS  power        5 of 5 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 1820 s
   PASS  coverage     3 of 3 items passed, 1941 s
   PASS  gatesim      24 of 24 items passed, 2568 s
   PASS  drc          3 of 3 items passed, 2828 s
   PASS  mutants      2 of 2 items passed, 3000 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_hs: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock was not applicable because no lock stood beside the checkout; the
release run below compared it. The run wrote its ``bcc_hs`` figures to
``runs/signoff.csv``.

.. table:: Release 3.0 before and after the mends

   ==============================  ==================  ==================
   Figure                          Run 11 (74a6162)    Run 15 (065d77b)
   ==============================  ==================  ==================
   Setup slack, SS                 +8.1 ps             +6.1 ps (cw_data[347])
   Hold slack, FF                  +6.1 ps             +5.0 ps (cw_data[317])
   Shift hold, FF                  -                   +6.2 ps
   Power                           51.58 mW            51.73 mW
   IR drop, worst rail             1.19%               1.20% (8.4 mV)
   Cells after synthesis           58,889              59,264
   Coverage, lines and branches    99.78% / 97.73%     99.36% / 97.55%
   Mutants, main and control       28/30               28/30, 16/20
   Insertion, SS (trunk report)    323.6 ps            312.2 ps
   Skew, worst corner              44.6 ps             45.9 ps (FF)
   Idle power, TT and SS           17.9%, -            16.9%, 24.0%
   ==============================  ==================  ==================

Mutants 7 and 14 of the 30 and 92, 101, 113 and 114 of the control set
survived; 16, 17 and 91 were set aside by the command's rule. ``make
sram-clock-mutant`` fails on 14 (codebook 2's gate test enable at 1), and
the replays of 7 and 101 are those of r33, on release 5.0's FIFO and
symbol control, which are release 3.0's as well; 92, 113 and 114 have no
failing test.

Every project check of ``make signoff-3.0`` passed and each bad case failed,
but idle-power, which reads 24.0% at SS (16.9% typical). ``make model-slack
FLOW_VARIANT=hs SPEED_GRADE=hs`` on the run's layout finds every port
within 5 ps but s_axi_araddr[3], whose model reads hold 8.9 ps optimistic
and setup 11.4 ps pessimistic at SS (``runs/model_slack_3_0.txt``).
``runs/layout_3_0.png``, ``runs/trunk_3_0.png`` and
``runs/trunk_report_3_0.txt`` are drawn from this layout.

Release run
===========

``signoff run signoff/bcc_hs.toml --release`` ran on the checkout and
layout of the run above, with its rows of ``runs/signoff.csv``, in about 51 minutes on
cores 7 to 13 with -j 4, and a lock beside the checkout. It ended in SIGNOFF PASS
with nothing open, the lock 3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 214 s
   PASS  bench        17 of 17 items passed, 772 s
   PASS  slack        36 of 36 items passed, 787 s
   PASS  clocks       16 of 16 items passed, 1864 s
   PASS  ir           2 of 2 items passed, 1869 s
   PASS  gatesim      24 of 24 items passed, 2378 s
   PASS  drc          3 of 3 items passed, 2853 s
   PASS  mutants      2 of 2 items passed, 3048 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed as in the run above, with the same mutant
survivors.
