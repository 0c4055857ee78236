==============================================
r11: Release 1.1, release run of the sign-off
==============================================

Release 1.1 is the layout of sign-off run 7 (r10), built by ``make signoff``
from commit 1172037. The release run applies the sign-off command's release
bars, under which an open item fails.

Run. ``signoff run signoff/eco/bcc.toml --release`` in the checkout of
sign-off run 7, beside the lock and with that run's build folder and its
recorded ``runs/signoff.csv`` (the file committed in b41c576), 41 minutes on
8 threads with -j 4. It judged the same layout and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   PASS  goals        6 of 6 items passed
   PASS  record       23 of 23 items passed
   figures: setup_slack_ns=0.003476 hold_slack_ns=0.003227
   SIGNOFF PASS bcc: 30 passed; not applicable: antenna, rebuilt, levels,
            faults

Its figures equal those of run 7, and the record check found them within
its bounds of ``runs/signoff.csv``. The survivors of its mutant run were
mutants 4 and 18 of the main set and 115 and 116 of the control set, as in
run 7. The two tool rows of ``signoff/pending`` belong to the early run,
which the release run does not make, so no item was open.

Not checked. The DRC deck ran on the command's sample of windows and did
not judge 75,711 markers in rules that stock blocks also break. The views
are not committed, so the rebuilt check had nothing to compare. The kit has
no antenna rules. The block has no hardened partition.
