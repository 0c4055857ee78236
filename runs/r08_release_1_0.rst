==============================================
r08: Release 1.0, release run of the sign-off
==============================================

Release 1.0 is the layout of sign-off run 6 (r07), built by ``make signoff``
from commit 095cdb0. The release run applies the sign-off command's release
bars, under which an open item fails.

Run. ``signoff run signoff/bcc.toml --release`` in a clean checkout of
commit dcfdbd8, which adds only the recorded figures of run 6 to 095cdb0,
beside the lock and with that run's build folder (42 minutes on 8 threads
with -j 4). It judged the same layout and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.2681 %, VSS 1.6781 %)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   PASS  goals        6 of 6 items passed
   PASS  record       23 of 23 items passed
   figures: setup_slack_ns=0.003646 hold_slack_ns=0.003909
   SIGNOFF PASS bcc: 29 passed; not applicable: frozen, antenna, rebuilt,
            levels, faults

Its figures equal those of run 6, and the record check found them within
its bounds of ``runs/signoff.csv``. The two tool rows of ``signoff/pending``
belong to the early run, which the release run does not make, so no item
was open.

Not checked. The DRC deck ran on the command's sample of windows and did
not judge 74,852 markers in rules that stock blocks also break. The views
are not committed, so the rebuilt check had nothing to compare. The kit
has no antenna rules. The block has no frozen predecessor and no hardened
partition.
