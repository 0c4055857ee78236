=========================================================
r31: Release run of 5.0, and release 4.0 signed off again
=========================================================

Release 5.0, release run
========================

``signoff run signoff/bcc_wm.toml --release`` ran on the checkout and
layout of sign-off run 13 (commit 6dfbb79, final DEF md5 f9685e03), with
the ``bcc_wm`` rows that run 13 recorded in ``runs/signoff.csv``, in
48.5 minutes on cores 0 to 7 with -j 4. It ended in SIGNOFF PASS with nothing
open, the record 23 of 23:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 184 s
   PASS  slack        36 of 36 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1567 s
   PASS  clocks       16 of 16 items passed, 1612 s
   PASS  bench        17 of 17 items passed, 1816 s
   PASS  gatesim      24 of 24 items passed, 2419 s
   PASS  drc          3 of 3 items passed, 2629 s
   PASS  mutants      2 of 2 items passed, 2899 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_wm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (lock, placement, grid, size, structure, design, lvs,
equiv, crossings, parasitics, electrical, corners, exceptions, constrained,
sdc, power, macros, routing, coverage, rtl) passed as in run 13. The
mutants' survivors are those of run 13 (4, 12; 115, 116).

Release 4.0, make signoff-4.0
=============================

``make signoff-4.0 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 6dfbb79, which holds release 5.0's layout flow, make targets and
sign-off configuration (the SDC derate and SRAM grid by query, the macro
list per release, the port ECO's rule for cells near a free site), with
``build/`` a new empty folder, in 68.2 minutes on cores 8 to 14 with -j 3.
It built releases 2.0 and 4.0 byte for byte (final DEF md5 4a08ce93 and
20c00ed5) and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 186 s
   PASS  slack        36 of 36 items passed, 1298 s
   PASS  bench        17 of 17 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 2868 s
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  mutants      2 of 2 items passed, 3357 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcc_ar: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 21 ``bcc_ar`` figures it wrote are equal to those of run 12, so
``runs/signoff.csv`` did not change (setup +5.2 ps, hold +2.1 ps, 50.628
mW, IR 1.23% on VDD and 0.96% on VSS). Its mutants' survivors are run 12's
(4, 13; 115, 116). Every project check of release 4.0 passed and each bad
case failed, among them trunk-report (13 SRAM gates), idle-power (16.0%),
slvt-share (13.29%), floorplan-check (13 macros), sram-clock on 13 macros,
port-cells and equivalence-final.

CI
==

``.ci/run`` on a clean clone of commit 71aa90d (``make ci``: release 5.0's
testbench with coverage and mutants, the unit bench, release 4.0's layout
for the pins, release 5.0's flow to global placement, equivalence, early
sign-off with the two ser_vclk rows open, and the floorplan check with its
bad cases) ended in CI PASS in 15.1 minutes on cores 8 to 14, while the
release run above used cores 0 to 7.
