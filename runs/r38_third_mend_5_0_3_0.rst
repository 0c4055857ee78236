==========================================================================
r38: Releases 5.0 and 3.0, third mend of the sample side
==========================================================================

The layouts of commit a210297 (sign-off runs 16 and 17) were found to drop
the first symbol of the burst after an adc_clk reset when that symbol's
delayed strobe came in the pause that ends the reset's burst, before its
16th cycle. ``bcc_symbol_ctrl`` is the same in both releases, so one more
patch, ``eco/sample_burst_end.patch``, mends both after the second mend
(commit 0a6e811). Their IDs are unchanged.

Cause and mend
==============

After a FIFO restart the reset's burst follows a vector count that is
short by the vectors that the FIFO lost, so its last counted symbol is
still open when its vectors stop. A delayed strobe of the next burst that
comes in the pause then finds that symbol with 0 < R <= 4 and waits. At the
16th idle cycle the second mend's rule closed the open symbol and dropped
the waiting one with it, and the next burst's vectors were popped and
discarded: 20 vectors lost, no layer sample and no layer_first, and
BOUNDARY_ERRORS at 3.

The same drop happens where 128 idle cycles end a counted symbol that the
stream left short: a delayed strobe of the next burst that comes before the
128th cycle waits and was dropped with it. This was found by reading the
rule, and the test below shows it.

A symbol that waits when such a pause ends the open counted symbol now
opens at that edge, as after a last vector, since the vectors after the
pause are its own. A FIFO restart itself still drops a waiting symbol. The
Interface Specification, section 3.3, states the rule in its table and the
next burst's alignment once (commit 7157798).

Tests
=====

``make sample-pause`` gained two parts, each with two adc_clk phases, ten
gaps and the next burst's first delayed strobe at every core edge from four
adc periods before its first vector's w to 5 edges after it (-8 to +5 at
941.176 ps, -10 to +5 at 813.802 ps): reset-end, a burst 18 to 27 core
cycles (w to w) after one that an adc_clk reset met in its second symbol,
and short-end, a burst 130 to 139 cycles after one whose last symbol is 1
to 4 vectors short. Every symbol of the next burst must take exactly its
own vectors. ``make sample-pause-bad`` now also runs the sources of commit
a210297 (``build/wm/second``, made by the Makefile).

.. table:: make sample-pause on commit 0a6e811, trials failed

   ===========  ===========  ===========  =================  =================  =================
   Part         5.0          3.0          5.0 at a210297     3.0 at a210297     5.0 at 065d77b
   ===========  ===========  ===========  =================  =================  =================
   pause        0 of 1,539   0 of 1,560   0 of 1,539         0 of 1,560         348 of 1,539
   reset-gap    0 of 105     0 of 105     0 of 105           0 of 105           90 of 105
   reset-end    0 of 280     0 of 320     64 of 280          92 of 320          280 of 280
   short-end    0 of 280     0 of 320     64 of 280          94 of 320          64 of 280
   ===========  ===========  ===========  =================  =================  =================

On commit a210297 the failing trials are those whose strobe comes 1 to 8
edges (3.0: up to 10) before w and before the pause's 16th or 128th cycle.
A copy of the test with its first gap at 12 cycles, run once on the mended
sources and not kept, failed every trial at gaps of 12 to 17 cycles, where
the FIFO output sees fewer than 16 idle cycles and the next burst continues
the count, and passed every trial from 18 cycles on; section 3.3 states
that a burst after a shorter pause continues the count.

On the mended sources ``make sample-align`` passed on both releases (0 of
60 symbols misaligned, 0 of 6 reset runs), ``make sample-align-bad`` failed
60 of 60 and 6 of 6 and ``make sample-align-mutant`` 42 of 60; ``make
fifo-restart`` passed 32,640 trials over 51 cases at both periods, ``make
fifo-restart-bad`` failed 1,024 of them in 10 cases and ``make
fifo-restart-mutant`` 6,528 in 51 cases; ``make sample-pause-mutant``
failed 424 of 1,539 pause, 42 of 105 reset-gap, 80 of 280 reset-end and 80
of 280 short-end trials. The locked testbench passed
17 of 17 items in sign-off runs 18 and 19 (r39, r40), and ``make
testbench-plan`` on commit 3798e62 (the third mend's sources, 14 minutes on
one core) passed 873 of 876 runs, the three misses being release 3.0's
reset_core run at seeds 829 and 2598 at 813.8 ps and 1469 at 941.176 ps,
each with "access to 1320 open across the core reset answered OKAY", as on
the second mend's sources (Design Review, row 44).

Release 3.0's scan enable slew
==============================

The first sign-off attempt of release 3.0 with the mend (commit 0a6e811)
failed electrical, 11 of 13 items: 18 pins of one scan enable net, the SE
pins of 12 cw_data registers and the inputs of five buffers, read 0.3247
ns at SS in both modes against 0.32. The net is driven by an RVT INVx1 with
17 loads. Under case analysis scan_en is a constant, so the flow's repairs
after routing leave its tree alone, and the tree's repair after the clock
tree estimated this net from the placement. The slack check of that
attempt passed 36 of 36 items; the attempt was stopped after electrical.

``flow/scan_slew.tcl``, a scripted ECO stage on the routed database of
release 3.0 alone (commit 639d0f1), takes the driver of any scan enable
net over 300 ps at SS, in the flow's reading on extracted wires, to its
LVT and then SLVT twin of the same footprint, so nothing is routed again.
On this layout it took that INVx1 to LVT, 332.6 to 275.8 ps in the flow's
reading, with worst setup and hold unchanged (+6.96 and +6.23 ps in the
flow). The flow reads these pins about 8 ps higher than sign-off.

Idle power of release 5.0
=========================

Release 5.0's layout of the mend reads 23.2% at SS and 16.0% at the
typical corner (sign-off run 18), against 22.6% and 15.4% on sign-off run
14's layout. To find the cause, run 14's layout was built again from a
clean checkout of commit 065d77b (``make wm``, final DEF md5 5f07f7dd as in
run 14) and measured by ``make idle-power`` of that commit (22.6%, 15.4%).
The standard-cell groups of both layouts at SS, from the two runs' window
reports, are:

.. table:: Release 5.0, cell power at SS, 0.63 V, 100 C, mW

   ============================  ==========  ==========  ==========  ==========
   Group                         Idle, r14   Idle, r18   Load, r14   Load, r18
   ============================  ==========  ==========  ==========  ==========
   Sequential                    1.007       1.032       4.233       4.273
   Combinational                 0.936       0.959       5.265       5.261
   Clock                         0.722       0.795       2.322       2.453
   Standard cells                2.666       2.786       11.820      11.987
   Idle against load             22.6%       23.2%
   ============================  ==========  ==========  ==========  ==========

The idle slot gained 0.120 mW, 0.072 mW of it in the clock group. ``make
idle-tree`` (commit 3798e62), run on both layouts with their own idle
windows, splits each clock's tree at its gates:

.. table:: Clock tree cells over the idle window at SS (make idle-tree)

   ==========================  ===================  ===================
   Part                        Run 14's layout      Run 18's layout
   ==========================  ===================  ===================
   core_clk, ahead of gates    61 cells, 0.490 mW   85 cells, 0.548 mW
   core_clk, behind gates      369 cells, 0.111 mW  426 cells, 0.117 mW
   adc_clk, ahead of gates     27 cells, 0.065 mW   31 cells, 0.063 mW
   cfg_clk                     16 cells, 0.054 mW   19 cells, 0.063 mW
   ==========================  ===================  ===================

The core_clk tree ahead of the gates, which runs in the idle slot, has 24
more cells and draws 0.058 mW more. The branch balance of
``flow/clock_balance.tcl`` sets each branch's delay stages by rounding to
the placement it is given, and on this placement it raised the early
branches: the trunk report reads core_clk from 285.7 to 305.9 ps at SS
(skew 20.2 ps) against run 14's 268.8 to 304.8 ps (skew 36.0 ps). The
sequential and combinational groups gained 0.048 mW, mostly leakage of the
larger netlist (58,012 cells after synthesis against 57,435). Without the
extra core_clk cells ahead of the gates the idle slot would read about
22.8%. The flow does not hold the tree's cell count, so the idle figure
moves with it from layout to layout, as release 3.0's did between 17.9% and
23.1% (r18).

Idle power of release 3.0
=========================

Release 3.0's layout of the mend (sign-off run 19) reads 25.0% at SS and
18.1% at the typical corner, against 24.0% and 16.9% on sign-off run 15's
layout, and the typical corner now misses 18% as well. Run 15's layout was
built again from the same clean checkout of commit 065d77b (``make hs``,
final DEF md5 517addd9 as in run 15) and measured by ``make idle-power``
of that commit (24.0%, 16.9%).

.. table:: Release 3.0, cell power at SS, 0.63 V, 100 C, mW

   ============================  ==========  ==========  ==========  ==========
   Group                         Idle, r15   Idle, r19   Load, r15   Load, r19
   ============================  ==========  ==========  ==========  ==========
   Sequential                    1.200       1.200       4.536       4.569
   Combinational                 1.024       0.980       5.940       5.606
   Clock                         0.964       1.004       2.804       2.559
   Standard cells                3.189       3.184       13.280      12.734
   Idle against load             24.0%       25.0%
   ============================  ==========  ==========  ==========  ==========

Here the idle slot draws the same power as before (3.18 against 3.19 mW
at SS), and the rise comes from the load window, which draws 0.55 mW less:
the combinational cells 0.33 mW less, and the clock tree 0.25 mW less,
0.24 mW of it in the internal power of its cells, which run in the load
window behind the open gates. At the typical corner the idle slot draws
2.57 against 2.50 mW and the load window 14.20 against 14.74 mW. ``make
idle-tree`` reads the core_clk tree ahead of the gates at 75 cells and
0.713 mW on run 19's layout against 86 cells and 0.684 mW on run 15's, so
in this release the tree ahead of the gates moved the idle slot by 0.03 mW
only. The load window's power is the denominator of the limit, and it
moves with the clock tree behind the gates and the sizing of each
layout; the flow holds neither.

Layouts
=======

Both releases were laid out by the flow of commit 639d0f1 inside sign-off
runs 18 and 19 (r39, r40), 8 threads each.

.. table:: The layouts signed off

   ==============================  =====================  =====================
   Figure                          Release 5.0            Release 3.0
   ==============================  =====================  =====================
   Synthesis cells (sign-off)      58,012                 59,323
   Global route                    24.11%, no overflow    20.98%, 2 tracks over
   Router markers                  0                      0
   ECO stages                      east trim, 16 buffers  scan slew, 1 driver
   Final DEF md5                   514fe3ff               82b05158
   ==============================  =====================  =====================
