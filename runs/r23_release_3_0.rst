=========================================================
r23: Release 3.0, release run on run 11's layout
=========================================================

The release run (``signoff run signoff/bcc_hs.toml --release --out
build/signoff/release -j 4``, 56.4 minutes on cores 8 to 11, beside other
runs) was made in the clean checkout of sign-off run 11 (commit 74a6162),
on the layout that run built (final DEF md5 a413ad61). The release bars
take no pending row. It ended in SIGNOFF PASS with every check passed or
not applicable, and the record check found all 21 figures equal to those
that run 11 wrote:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  slack        36 of 36 items passed, 1327 s
   PASS  power        5 of 5 items passed, 1909 s
   PASS  bench        17 of 17 items passed, 1992 s
   PASS  coverage     3 of 3 items passed, 2068 s
   PASS  clocks       16 of 16 items passed, 2203 s
   PASS  rtl          7 of 7 items passed, 2906 s
   PASS  gatesim      24 of 24 items passed, 3073 s
   PASS  drc          3 of 3 items passed, 3128 s
   PASS  mutants      2 of 2 items passed, 3372 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 16 other checks (placement, size, grid, structure, design, crossings,
macros, equiv, parasitics, electrical, corners, routing, exceptions,
constrained, sdc, ir) passed as well. Coverage (99.78% of lines, 97.73% of
branches) and mutants (28 of 30 and 18 of 20, survivors 4, 13, 115 and 116,
with 15, 16 and 91 set aside by the command's rule) equal those of run 11.

Against the release run of run 10 (r20)
=======================================

.. code-block:: text

   figure                 r20 (run 10's layout)       r23 (run 11's layout)
   verdict                SIGNOFF FAIL, 26 passed     SIGNOFF PASS, 30 passed
   failed                 bench, coverage, mutants,   none
                          gatesim
   record                 23 of 23                    23 of 23

The layout is the same, so the change is the testbench's corrected plan
alone (commit 048d67d).
