===============================================
r14: Release 1.2, release run on run 8's layout
===============================================

The release run of the sign-off command (``signoff run signoff/metal/bcc.toml
--release``) was made on the layout of sign-off run 8 (r13), in the same
clean checkout of commit 06f1b44, with -j 4 on 8 threads, in 40 minutes.
With ``--release`` nothing may be open, and the pending rows of
``signoff/pending`` belong to the early run only. It passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS bcc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of
run 8 and found all 23 equal. The mutants left the same survivors as run 8
(4 and 18, and 115 and 116 of the control set), and the DRC deck again left
75,713 stock markers in its sampled windows unjudged.

Not checked here: the project's own scripts, which run 8 ran on the same
layout (r13).
