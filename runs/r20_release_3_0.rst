=====================================================
r20: Release 3.0, release run on run 10's layout
=====================================================

The release run (``signoff run signoff/bcc_hs.toml --release``, 46.6
minutes with -j 4) was made in the clean checkout of sign-off run 10, beside
the locked limits, on the same layout. The release run does not take the
pending list, so the four items that run 10 left open fail here, for the
same cause: the testbench's run +test=boundaries fails at 0.813802 ns on its
own plan check ("bench: sweep symbol 30 does not wait, or is closed 2
cycles after it"), and coverage, mutants and the gate-level runs stop at it
(Design Review, row 38). Every other check passed, and the record check
found all 23 figures of run 10 equal.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  frozen       4 of 4 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  crossings    5 of 5 items passed, 720 s
   PASS  routing      6 of 6 items passed, 1180 s
   ERROR coverage     1 of 2 items passed, 1182 s
   FAIL  bench        16 of 17 items passed, 1307 s
   PASS  macros       15 of 15 items passed, 1332 s
   PASS  power        5 of 5 items passed, 1338 s
   PASS  parasitics   3 of 3 items passed, 1418 s
   PASS  electrical   13 of 13 items passed, 1418 s
   PASS  slack        36 of 36 items passed, 1422 s
   PASS  corners      11 of 11 items passed, 1422 s
   PASS  ir           2 of 2 items passed, 1456 s
   ERROR mutants      0 of 1 items passed, 1457 s
   PASS  exceptions   3 of 3 items passed, 2207 s
   PASS  constrained  19 of 19 items passed, 2208 s
   PASS  clocks       16 of 16 items passed, 2208 s
   PASS  sdc          24 of 24 items passed, 2209 s
   PASS  rtl          7 of 7 items passed, 2565 s
   FAIL  gatesim      22 of 24 items passed, 2752 s
   PASS  drc          3 of 3 items passed, 2781 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bcc_hs (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Release 3.0 is therefore not released as signed off. A release needs the
testbench's plan fixed where the testbench is locked; the RTL is not at
fault, since release 2.0's RTL fails the same run at 0.813802 ns and the
whole testbench passes on release 3.0's RTL at 0.941176 ns.
