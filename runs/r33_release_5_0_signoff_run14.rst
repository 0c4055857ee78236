==============================================================
r33: Release 5.0 mended, sign-off run 14 as bcc_wm
==============================================================

Sign-off run 14
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
065d77b with ``build/`` a new empty folder, in 58.2 minutes on cores 0 to 7
(8 threads for the layouts, -j 4 for the command). It built release 4.0 byte
for byte (20c00ed5) and release 5.0's mended layout (final DEF md5
5f07f7dd, as ``make wm`` of r32) and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 168 s
   PASS  slack        36 of 36 items passed, 686 s
   PASS  power        5 of 5 items passed, 1123 s
   PASS  bench        17 of 17 items passed, 1246 s
   PASS  coverage     3 of 3 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  gatesim      24 of 24 items passed, 2638 s
   PASS  mutants      2 of 2 items passed, 2800 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_wm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock was not applicable because no lock stood beside the checkout; the
release run below compared it. The other checks (placement, grid, size,
structure, design, equiv, lvs, parasitics, electrical, corners, crossings,
exceptions, clocks, constrained, sdc, macros, routing, rtl) passed. The run
wrote its 21 ``bcc_wm`` figures to ``runs/signoff.csv``.

.. table:: Release 5.0 before and after the mends

   ==============================  ==================  ==================
   Figure                          Run 13 (6dfbb79)    Run 14 (065d77b)
   ==============================  ==================  ==================
   Setup slack, SS                 +5.4 ps             +3.6 ps (cw_data[230])
   Hold slack, FF                  +4.4 ps             +2.7 ps (cw_data[395])
   Shift hold, FF                  +6.1 ps             +6.0 ps
   Power                           31.76 mW            31.70 mW
   IR drop, worst rail             1.15%               1.16% (8.1 mV)
   Cells after synthesis           58,252              57,435
   Standard-cell area              10,339.5 um2        10,173.3 um2
   Coverage, lines and branches    99.78% / 97.73%     99.36% / 97.55%
   Mutants, main and control       28/30, 18/20        28/30, 16/20
   Core skew, SS (trunk report)    25.5 ps             36.0 ps
   Idle power, TT and SS           15.6%, 22.9%        15.4%, 22.6%
   ==============================  ==================  ==================

Mutants 7 and 13 of the 30 and 92, 101, 114 and 115 of the control set
survived; 16, 17 and 91 were set aside by the command's rule. ``make
fifo-restart-mutant`` (mutant 7) and ``make sample-align-mutant`` (mutant
101) were added after the run and pass on commit 38e1cce with the same
sources: the check fails on each mutant.

Project checks
==============

Every project check of ``make signoff`` passed and each bad case failed,
but idle-power, whose slow corner reads 22.6% against 18% (the typical
corner 15.4%); the make ended with ``idle-power FAILED``. Among them:
trunk-report (7 SRAM gates, gated share 93.3%), scan-check (10 chains,
10,936 flops), slvt-share 12.59%, equivalence-final, views, sram-clock
and its mutant replay, sram-read, bank-read, floorplan-check (61.66% at the
floorplan, 63.08% placed), port-cells, lef-pins (837 pins equal to release
4.0's abstract), sample-align, axi-reset and fifo-restart. ``make
model-slack FLOW_VARIANT=wm`` on the run's layout puts every port group
within 0.8 ps of the routed block (``runs/model_slack_5_0.txt``; its header
reads 065d77b-dirty because the run had rewritten ``runs/signoff.csv``).

``make testbench-plan`` on commit 38e1cce (8.2 minutes on one core) ran
876 runs: 873 pass. The three misses are release 3.0's reset_core run at
seeds 829 and 2598 at 0.813802 ns and 1469 at 0.941176 ns, each with
"access to 1320 open across the core reset answered OKAY": a write
accepted one edge before the fall is performed and answered before the
reset acts, and the testbench's random BREADY delay holds the handshake
past its bound (Design Review, row 44). The seeds that trip it moved, since
the core logic enters reset one edge later (668 and 2384 now pass). A copy
whose AXI slave took the core reset's synchronizer output for SLVERR failed
the same three seeds. Every run of release 5.0 passed.

Pictures
========

``runs/layout_5_0.png``, ``runs/trunk_5_0.png``, ``runs/congestion_5_0.png``
and ``runs/congestion_5_0_channel.png`` are drawn from this layout (global
route of the tree stage 24.24%, no overflow), and
``runs/trunk_report_5_0.txt`` is its trunk report.

Release run
===========

``signoff run signoff/bcc_wm.toml --release`` ran on the checkout and
layout of the run above, with its rows of ``runs/signoff.csv``, in about 49 minutes on
cores 0 to 6 with -j 4, and a lock beside the checkout. It ended in SIGNOFF PASS
with nothing open, the lock 3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 161 s
   PASS  slack        36 of 36 items passed, 733 s
   PASS  clocks       16 of 16 items passed, 1367 s
   PASS  bench        17 of 17 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2564 s
   PASS  mutants      2 of 2 items passed, 2858 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_wm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed as in the run above, with the same mutant
survivors.
