=========================================================
r28: Release runs of 4.0, and release 3.0 signed off again
=========================================================

Release 4.0, release run
========================

``signoff run signoff/bcc_ar.toml --release`` ran on the checkout and
layout of sign-off run 12 (commit a8d6298, final DEF md5 20c00ed5), with
the ``bcc_ar`` rows that run 12 recorded in ``runs/signoff.csv``, in 37.8
minutes on cores 0 to 7 with -j 4. It ended in SIGNOFF PASS with nothing
open:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 150 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  clocks       16 of 16 items passed, 1219 s
   PASS  bench        17 of 17 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 1419 s
   PASS  gatesim      24 of 24 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 2259 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_ar: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 20 checks (lock, placement, grid, size, structure, design, lvs,
equiv, parasitics, electrical, corners, crossings, power, macros, routing,
exceptions, constrained, sdc, coverage, rtl) passed as in run 12. The
mutants' survivors are those of run 12 (4, 13; 115, 116).

``make testbench-plan TB_PLAN_RELEASES=4.0 TB_PLAN_SEEDS= TB_PLAN_PERIODS=``
ran the testbench on release 4.0's own sources at 0.941176 ns: 12 of 12
runs pass. The whole regression over the other releases and adc phases was
not run again; its sources of releases 1.0 to 3.0 are unchanged since r24.

Release 3.0, make signoff-3.0
=============================

``make signoff-3.0`` ran on a clean checkout of commit a475405, which holds
release 4.0's layout flow, Makefile targets and sign-off configuration, with
``build/`` a new empty folder, in 82.7 minutes on three cores (8 to 10) with
-j 3. It built releases 1.0, 2.0 and 3.0 byte for byte (final DEF md5
a6ebbde3, 4a08ce93, a413ad61) and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 234 s
   PASS  slack        36 of 36 items passed, 1398 s
   PASS  bench        17 of 17 items passed, 1615 s
   PASS  gatesim      24 of 24 items passed, 3479 s
   PASS  drc          3 of 3 items passed, 3680 s
   PASS  mutants      2 of 2 items passed, 3912 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its 32 project targets all passed and each bad case failed, among them
trunk-report, idle-power (17.9%), slvt-share (13.47%), lef-pins (837 pins
equal to release 1.0's), sram-clock, sram-read (12 of 12), comb-stage (10
of 10), late-strobe and sram-shift. The later commits change release 3.0's
flow only in how make calls the routing stages and in hooks that its
variant does not run: on the head of main, ``make hs lp`` rebuilt both
layouts byte for byte (a413ad61, 4a08ce93).
