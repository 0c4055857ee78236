=========================================================
r24: Releases 1.0 to 2.0 signed off again
=========================================================

Releases 1.0, 1.1, 1.2 and 2.0 were run through their sign-offs again with
the corrected testbench plan in ``tb/`` (commit 048d67d; Design Review,
rows 38, 40 and 41). Each ran ``make signoff-X.Y CPU_SET=... THREADS=4
SIGNOFF_JOBS=4`` in a checkout of commit 048d67d of its own, with a copy of
the layouts built from committed files (final DEFs md5 a6ebbde3 for 1.0,
66ad1fd0 for 1.1, 3ca2c716 for 1.2 and 4a08ce93 for 2.0, each byte for byte
the signed-off one, release 1.1 and 1.2 rebuilt in this work). The later
commits of main change the testbench plan regression, release 3.0's check
variables, the model comparison and documents, none of which these targets
read.

.. code-block:: text

   release  make target   verdict                                     record          project targets
   1.0      signoff-1.0   SIGNOFF FAIL bcc: 28 passed; failed: record  22 of 23        14 of 14 pass
   1.1      signoff-1.1   SIGNOFF PASS bcc: 30 passed                  23 of 23        19 of 19 pass
   1.2      signoff-1.2   SIGNOFF PASS bcc: 30 passed                  23 of 23        21 of 21 pass
   2.0      signoff-2.0   SIGNOFF PASS bcc_lp: 30 passed               23 of 23        28 of 28 pass

The project targets count each check and each of its bad cases, and a bad
case's target passes when its check fails on the bad input, as each did.
Every bench run passed (17 of 17 items
in each release), and both gate-level runs passed from every start.

Release 1.0 and the shared record
=================================

Releases 1.0, 1.1 and 1.2 share the configuration name ``bcc``, and the
record of the sign-off command keeps one set of figures for each name.
Since sign-off run 8 it holds release 1.2's. Release 1.0's layout has 3.0%
less wire than release 1.2's, whose spare cells and ECO wiring it lacks, so
its record check fails on that one figure, over the 2% that the command
allows:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
         wire_length_um: 5.4764e+05, recorded as 5.6461e+05 (within 1.13e+04)
   SIGNOFF FAIL bcc (not signed off): 28 passed; failed: record

Every other check of release 1.0 passed. Its figures equal those that
sign-off run 6 recorded for release 1.0 (``runs/signoff.csv`` of commit
dcfdbd8). The same sign-off, run again in that scratch checkout with run
6's record file in place of the current one (``signoff run signoff/bcc.toml
-j 3``, 45 minutes on three cores), ended in SIGNOFF PASS bcc with 29
checks passed and all 21 figures equal to run 6's. That run is not ``make
signoff-1.0`` on main, so release 1.0 is not called signed off again: it
stays signed off by run 6 and its release run (r07, r08), and README
section 2 lists the record item. Recording release 1.0's figures instead
would fail release 1.1's and 1.2's record checks in the same way.

Coverage and mutants
====================

.. code-block:: text

   release  lines    branches  mutants (30 / 20)  survivors               set aside by rule
   1.0      99.77%   97.64%    28, 18             4, 18; 115, 116         14, 15; 91
   1.1      99.78%   97.73%    28, 18             4, 18; 115, 116         14, 15; 91
   1.2      99.78%   97.73%    28, 18             4, 18; 115, 116         14, 15; 91
   2.0      99.78%   97.73%    28, 18             4, 13; 115, 116         15, 16; 91, 114

Runs 6, 7 and 8 left the same main-set survivors in releases 1.0, 1.1 and
1.2, and run 9 the same survivors in release 2.0. Mutant 18 (the measurement gate on the inverted
clock) and 13 (codebook 2's SRAM gate test enable held at 1) are described
in README section 2, and ``make sram-clock-mutant`` fails on mutant 13.

Main figures
============

.. code-block:: text

   release  setup     hold      power_mw  synth_cells  wire_length_um  DRC markers not judged
   1.0      +3.65 ps  +3.91 ps  88.666    59,601       547,644         74,852
   1.1      +3.48 ps  +3.23 ps  88.713    60,174       563,754         75,711
   1.2      +3.48 ps  +3.23 ps  88.714    60,020       564,613         75,713
   2.0      +8.71 ps  +3.10 ps  50.455    58,135       548,209         75,401

Plan regression
===============

``make testbench-plan`` on commit 74a6162 (7 minutes on one core) ran 852
testbench runs: the 12 runs of every release at seed 1 and its period, and
release 3.0's at 0.813802 and 0.941176 ns over 21 adc phases and at 0.85,
0.9 and 1.0 ns over 8. 851 passed. The miss is Design Review row 44:

.. code-block:: text

   3.0  3.0-reset_core-0.941176-seed2384   adc phase 0.950  exit 0   BENCH FAIL 1 errors
   TESTBENCH PLAN 851 of 852 runs pass

``make testbench-plan-bad`` stopped on the plan check at both periods
("bench: sweep symbol 30 does not wait, or is closed 2 cycles after it").

Not run or not checked
======================

The first run of release 1.2's sign-off command was stopped by the
machine's memory limit while four sign-offs ran at once, after 16 checks
had passed. Its project checks ran on in the same make and all passed. The
command was then run again alone in the same checkout (``signoff run
signoff/metal/bcc.toml -j 4``, 51 minutes), and that run gives release
1.2's verdict and figures above. The DRC decks ran on sampled windows, as
in every run.
