=========================================================
r19: Release 3.0, sign-off run 10 as bcc_hs
=========================================================

Sign-off run 10 (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1047e6c, 59.1 minutes on 8 threads with -j 4) built
release 2.0's layout from its sources, release 3.0's from its synthesis at
813.8 ps, signed off release 3.0 as ``bcc_hs`` and ran every project check.
Release 3.0's final DEF is byte for byte that of the working copy (md5
a413ad61), and release 2.0's that of a checkout of the commit before
release 3.0 (md5 4a08ce93). The command ended in SIGNOFF OPEN:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  frozen       4 of 4 items passed, 201 s
   PASS  crossings    5 of 5 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  parasitics   3 of 3 items passed, 646 s
   PASS  electrical   13 of 13 items passed, 646 s
   PASS  slack        36 of 36 items passed, 650 s
   PASS  corners      11 of 11 items passed, 650 s
   OPEN  bench        16 of 17 items passed, 741 s
   OPEN  coverage     1 of 2 items passed, 1180 s
   PASS  power        5 of 5 items passed, 1355 s
   PASS  routing      6 of 6 items passed, 1562 s
   PASS  macros       15 of 15 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1637 s
   OPEN  mutants      0 of 1 items passed, 1732 s
   PASS  exceptions   3 of 3 items passed, 2000 s
   PASS  constrained  19 of 19 items passed, 2000 s
   PASS  clocks       16 of 16 items passed, 2000 s
   PASS  sdc          24 of 24 items passed, 2001 s
   PASS  rtl          7 of 7 items passed, 2384 s
   OPEN  gatesim      22 of 24 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 2803 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   figures: power_mw=51.579 setup_slack_ns=0.00814 hold_slack_ns=0.00613 synth_cells=58889
   SIGNOFF OPEN bcc_hs (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The four open items are one fault, listed in ``signoff/pending``: the
testbench's run +test=boundaries fails at 0.813802 ns on its own plan check
("sweep symbol 30 does not wait, or is closed 2 cycles after it"), before
it compares any port value (Design Review, row 38). Coverage, mutants and
both gate-level runs of it stop at that run. Every other run passes, on the
RTL, on the synthesized netlist and on the routed netlist from three random
starts and from all ones. The same testbench with its coverage and mutants
passes on release 3.0's RTL at 941.176 ps (``make bench-3.0-1g0625``: 17
of 17 runs, lines 99.78%, branches 97.73%, mutants 26 of 30 and 18 of 20 in
the control set).

Project checks
==============

Every project check of release 3.0 passed in the same run and each bad
case failed, but for lef-pins and lef-pins-bad, which stopped because the
run had not built release 1.0's layout (commit cbf3786 adds it to ``make
signoff``). Both were run again in the same checkout after ``make final``.

.. code-block:: text

   TRUNK REPORT PASSED: build/flow/trunk_report.txt
   CHECK reset-xcheck PASS 0/19 unknown
   CHECK scan-shift PASS 10 chains, 10920 flops, 3814 cycles
   CHECK slvt-share PASS 13.47%
   CHECK idle-power PASS idle 17.9% of load, limit 18.0%
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   VIEWS CHECK PASSED: abstract models netlist parasitics constraints (build/views/hs)
   SPARE LIST: 950 spare cells in 50 clusters, 0 used
   CHECK sram-clock PASS 13 macros, 20745 cycles each, 326 edges all in accessing cycles (RTL and routed netlist)
   CHECK sram-read PASS in each of the 12 runs
   CHECK comb-stage PASS 4 stages of 4 lanes clocked at exactly their enabled edges
   UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped
   CHECK late-strobe PASS - every delayed strobe up to 5 cycles late opens its symbol (both periods)
   CHECK sram-shift PASS 69 edges, every chip enable low in scan shift
   LEF PINS PASSED: 837 pins of bcc equal in shape, layer, direction and use (run again)

The simulated checks (sram-clock, sram-read, comb-stage, unit-bench) run
the testbench at its own period of 941.176 ps, since they count cycles;
idle-power runs the workload at 813.802 ps.

Against sign-off run 9
======================

The table compares release 3.0 at 813.8 ps with release 2.0 at 941.2 ps.

.. code-block:: text

   figure                          run 9 (2.0, 941.2 ps)   run 10 (3.0, 813.8 ps)
   setup slack                     +8.7 ps                 +8.1 ps
   hold slack                      +3.1 ps                 +6.1 ps (shift +6.8 ps)
   power_mw                        50.455                  51.579
   cells after synthesis           58,135                  58,889
   cell area                       -                       10,249 um2
   IR drop, worst rail             1.19%                   1.19%
   insertion, worst (trunk)        295.8 ps                323.6 ps
   skew, worst domain (trunk)      28.6 ps                 44.6 ps (scan_clk, FF)
   idle share                      15.6%                   17.9%
   SLVT share                      14.54%                  13.47%
   DRC markers not judged          75,401                  75,769
   mutants (30 / 20)               28, 18                  26, 18 (at 941.2 ps)

The worst setup path is the east output cw_data[439] at SS in func
(+8.1 ps), the worst hold path at FF in func (+6.1 ps). Shift hold at FF is
+6.8 ps, repaired by the flow in shift mode, where release 2.0 stood on a
hand-placed stage at +3.1 ps.

Power
=====

``runs/power_breakdown_3_0.txt`` (``scripts/power_breakdown.py`` on the
power runs of this run and of release 2.0's run below) gives 51.58 mW
against 50.46: the 13 SRAMs are 40.72 mW in both (39.0 mW of it the
specification's 3 mW each), and the standard cells rise from 9.73 to 10.86
mW, with the combiner at 5.24 mW (4.86), the top level's tree and repair
cells at 3.36 mW (2.86) and the ungated core_clk branch at 1.63 mW (1.30).
The load and idle windows of the idle-power check read 14.300 and 2.559 mW
(17.9%) at 813.8 ps, against 13.406 and 2.093 mW (15.6%) for release 2.0
at 941.2 ps.

Release 2.0 from the same commit
================================

``make signoff-2.0`` on a second clean checkout of commit 1047e6c (run
beside this one on other cores) rebuilt releases 1.0, 1.1, 1.2 and 2.0,
whose final DEFs are byte for byte those that were signed off (md5
a6ebbde3, 66ad1fd0, 3ca2c716 and 4a08ce93), and signed off release 2.0
again:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   figures: power_mw=50.455 setup_slack_ns=0.008711 hold_slack_ns=0.003105 synth_cells=58135
   SIGNOFF PASS bcc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its 28 project checks passed in the same run, each bad case failing as it
should (65.0 minutes in all on 7 other cores).

Not checked
===========

The timing models of release 3.0 were written and read back by make views,
but not compared with the routed block (make model-slack was not run). The
DRC deck judged 84 of the die's 420 windows. Glitch power is not counted.
The simulated project checks ran at 941.176 ps.
