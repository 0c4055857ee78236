===============================================
r17: Release 2.0, release run on run 9's layout
===============================================

The release run of the sign-off command (``signoff run signoff/bcc_lp.toml
--release``) was made on the layout of sign-off run 9 (r16), in the same
clean checkout of commit 486e373, with -j 3 on cores of their own beside a
CI run, in 55 minutes. With ``--release`` nothing may be open, and the
pending rows of ``signoff/pending`` belong to the early run only. It passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       23 of 23 items passed
   figures: power_mw=50.455 setup_slack_ns=0.008711 hold_slack_ns=0.003105
   SIGNOFF PASS bcc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with the rows of
``runs/signoff.csv`` that run 9 wrote for bcc_lp and found all 23 equal. The
mutants left the same survivors as run 9 (4 and 13, and 115 and 116 of the
control set), and the DRC deck again left 75,401 stock markers in its
sampled windows unjudged.

Not checked here: the project's own scripts, which run 9 ran on the same
layout (r16).
