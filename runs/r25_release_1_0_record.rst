=========================================================
r25: Release 1.0 recorded under its own name
=========================================================

Releases 1.0, 1.1 and 1.2 were signed off under the one configuration name
``bcc``, and ``runs/signoff.csv`` keeps one set of figures a name. The
``bcc`` rows hold release 1.2's figures (sign-off run 8), so ``make
signoff-1.0`` failed on its record check alone, because release 1.0's
layout has 3.0% less wire than release 1.2's (r24).

Release 1.0's configuration, ``signoff/bcc.toml``, now sets ``name =
"bcc_1_0"`` and still includes the locked ``signoff/bcc.limits.toml``,
which is unchanged. The lock check takes a limits file named after the
configuration's file as its own, so it still requires that include. The
early rows ``early/bcc:...`` of ``signoff/pending`` are keyed by the file's
name too, and still cover the early run of release 1.0 (``make ci-early
FLOW_VARIANT=base``, sdc open on those two rows, as before). The
``signoff-1.0`` target now passes ``SIGNOFF_FLAGS`` like the other sign-off
targets. The lock also holds the limits of release 4.0
(``signoff/bcc_ar.limits.toml``), which the project lacked, so every
sign-off failed its lock check. The file was added unchanged in a commit of
its own, and no configuration includes it yet. ``signoff validate`` accepts the three
configurations of releases 1.0 to 1.2 and the limits file, and ``signoff
lock`` ends in LOCK PASS.

Runs
====

Both runs were made one after the other in a checkout of commit 76a8aff
with a copy of release 1.0's layout (final DEF md5 a6ebbde3, byte for byte
that of run 6), the second with the rows that the first had written. The
first make merged the GDS from the DEF (md5 9b60622b).

.. code-block:: text

   make signoff-1.0 SIGNOFF_FLAGS=--record CPU_SET=11-14 THREADS=4 SIGNOFF_JOBS=4   # 52.6 minutes
   make signoff-1.0 CPU_SET=11-14 THREADS=4 SIGNOFF_JOBS=4                          # 50.3 minutes

The first run wrote the 21 figures of ``bcc_1_0`` and left every other row
of ``runs/signoff.csv`` as it was:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcc_1_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second run compared them and passed, with all 14 project targets
passing and each bad case failing its check:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  mutants      2 of 2 items passed, 2716 s
   PASS  record       23 of 23 items passed, 0 s
         wire_length_um 5.4764e+05, recorded as 5.4764e+05 (within 1.1e+04)
   SIGNOFF PASS bcc_1_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK idle-power PASS idle 15.8% of load, limit 18.0%
   CHECK idle-power FAIL idle 100.0% of load, limit 18.0%

The record item is compared below with r24.

.. code-block:: text

   item                 r24 (name bcc)                 r25 (name bcc_1_0)
   wire_length_um       547,644 against 564,613, FAIL  547,644 against 547,644, pass
   record               22 of 23                       23 of 23
   verdict              SIGNOFF FAIL, 28 passed        SIGNOFF PASS, 29 passed

The recorded figures equal those of r24, which equal run 6's: setup
+3.65 ps, hold +3.91 ps, 88.666 mW, 59,601 cells after synthesis, 10,466.6
um2 of cells and 547,644 um of wire. Coverage (99.77% of lines, 97.64% of
branches), the mutants' survivors (4, 18; 115, 116) and the 74,852 DRC
markers not judged are those of r24 too.

Failed or not checked
=====================

In the first run, ``idle-power-bad`` failed. The copied build folder held
the idle-power check's windows and activity from release 3.0's checks, and
make took them as up to date, because every release uses the one folder
``build/checks/idle_power`` and none of its files was older than release
1.0's layout. ``idle-power`` therefore passed on release 3.0's 17.9%, and its bad
case put release 3.0's activity on release 1.0's netlist (51.9% of pins
annotated), so it failed with another message than the expected one. The
folder was removed before the second run, which computed release 1.0's own
15.8%, as in r24. The Makefile still keeps one such folder for every
release.

Releases 1.1 and 1.2 were not signed off again. Their ``bcc`` rows are
unchanged, so their record checks compare against the same figures as in
r24. No release run (``--release``) of release 1.0 was made. The DRC deck
ran on sampled windows, as in every run.
