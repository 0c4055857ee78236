=========================================================
r22: Release 3.0, sign-off run 11 as bcc_hs
=========================================================

Sign-off run 11 (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 74a6162, with ``build/`` a new empty folder, 56.6 minutes
on 8 threads with -j 4, cores 8 to 14) is the first whole run of release
3.0 with the corrected testbench plan in ``tb/`` (commit 048d67d; Design
Review, rows 38, 40 and 41). It built releases 1.0, 2.0 and 3.0 from their
sources, signed off release 3.0 as ``bcc_hs`` and ran every project check.
The final DEFs are byte for byte those of run 10 (md5 a6ebbde3 for 1.0,
4a08ce93 for 2.0, a413ad61 for 3.0), so the layout picture
``runs/layout_3_0.png`` stands. The command ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  frozen       4 of 4 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  crossings    5 of 5 items passed, 399 s
   PASS  electrical   13 of 13 items passed, 585 s
   PASS  slack        36 of 36 items passed, 586 s
   PASS  corners      11 of 11 items passed, 586 s
   PASS  routing      6 of 6 items passed, 1032 s
   PASS  clocks       16 of 16 items passed, 1316 s
   PASS  sdc          24 of 24 items passed, 1316 s
   PASS  power        5 of 5 items passed, 1353 s
   PASS  macros       15 of 15 items passed, 1431 s
   PASS  bench        17 of 17 items passed, 1439 s
   PASS  ir           2 of 2 items passed, 1530 s
   PASS  coverage     3 of 3 items passed, 1602 s
   PASS  rtl          7 of 7 items passed, 2252 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  mutants      2 of 2 items passed, 2701 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcc_hs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines for size, grid, structure, parasitics, exceptions and
constrained (all PASS) are left out above. ``signoff/pending`` holds only
the two early-run tool rows of ``bcc_hs``, which this run does not read.

Report excerpts
===============

.. code-block:: text

   slack    output_setup/func/SS  0.00814 ns, u_sequencer/cw_data[439]$_SDFFE_PP0P_/QN to cw_data[439]
   slack    setup/func/SS         0.017346 ns, ser_status[1] to u_sequencer/ser_status_sample[1]$_DFF_P_/D
   slack    output_hold/func/FF   0.00613 ns, u_sequencer/cw_data[178]$_SDFFE_PP0P_/QN to cw_data[178]
   slack    hold/shift/FF         0.006815 ns, scan_in[5] to u_search/u_ring_b/slot[7][42]$_DFFE_PP_/SI
   clocks   port_skew/func/FF/core_clk  0.028925 ns (at most 0.04069), 0 of 597 port registers over
   clocks   slew/func/TT          23.903 ps (at most 60), 0 of 10920 pins over
   power    total                 51.58 mW on the run test=workload, mode func, corner TT
   power    period/core_clk       the workload runs core_clk at 0.8138 ns, and the mode func signs it off at 0.8138 ns
   ir       drop/VDD              1.1873 % (at most 3), 8.31 mV at u_measure/u_bank_0/u_ram
   bench    clock/core_clk        period_ns is 0.813802; the runs applied 0.8138 ns
   coverage lines                 99.778 % (at least 90), 900 of 902 covered
   coverage branches              97.727 % (at least 90), 430 of 440 covered
   mutants  all                   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
   mutants  control               90 % (at least 70), 18 of 20 caught (6 others proved equivalent, 1 set aside)
   rtl      registers             9808 of 10933 registers' next states proved equal to the RTL
   drc      note                  75769 markers lie in 14 rules that stock blocks break too, and are not judged

The survivors are mutants 4 (the search's settle wait) and 13 (the test
enable of codebook 2's SRAM gate held at 1) in the main set, and 115 (the
table read's word select) and 116 (the reset value of the search's stage
flags) in the control set. The command set mutants 15 and 16 (SRAM chip
enables in scan shift) and 91 aside by its rule for RAM idle pins and scan
mode, and drew others in their place. In run 10's stand-in at 941.176 ps
(``make bench-3.0-1g0625``) 15 and 16 were drawn and survived, which gave
26 of 30 there. ``make sram-clock-mutant`` fails on mutant 13 and ``make
sram-shift`` on the faults of 15 and 16, outside the testbench.

Against sign-off run 10
=======================

The 21 recorded figures that ``--record`` wrote are equal to run 10's in
``runs/signoff.csv``, which this run left unchanged. Run 10 ended in
SIGNOFF OPEN because the locked testbench's boundaries run stopped on its
own plan check, and coverage, mutants and both gate-level runs with it.

.. code-block:: text

   figure                          run 10 (r19)            run 11
   verdict                         SIGNOFF OPEN, 25 passed SIGNOFF PASS, 29 passed
   setup slack                     +8.14 ps                +8.14 ps
   hold slack                      +6.13 ps                +6.13 ps
   power_mw                        51.579                  51.579
   synth_cells                     58,889                  58,889
   cell area                       10,249.2 um2            10,249.2 um2
   wire length                     538,829 um              538,829 um
   timed / excepted endpoints      47,281 / 838            47,281 / 838
   bench at 813.8 ps               16 of 17                17 of 17
   bench_search_cycles             1,333                   1,333
   bench_strobe_latency_cycles     5                       5
   bench_layer_msps                491.736                 491.736
   lines / branches                99.78 / 97.73% (941 ps) 99.78 / 97.73%
   mutants (30 / 20)               26, 18 (941 ps)         28, 18
   gatesim                         22 of 24                24 of 24
   IR drop, VDD                    1.19%                   1.19%
   DRC markers not judged          75,769                  75,769

Project checks
==============

Every project check of release 3.0 passed in the same run and each bad
case failed. The simulated checks ran the testbench at 0.813802 ns
(``BENCH_PERIOD_NS`` in ``HS_CHECK_VARS``), and each of their 30 testbench
logs reports that core period. The unit-level bench ran at 0.814 ns (its
half period on the 1 ps grid). sram-shift is a cycle-based test of the SRAM
wrappers without a core period, and late-strobe runs its own bench at both
grades' periods.

.. code-block:: text

   TRUNK REPORT PASSED: build/flow/trunk_report.txt
   CHECK reset-xcheck PASS 0/19 unknown
   CHECK scan-shift PASS 10 chains, 10920 flops, 3814 cycles
   CHECK slvt-share PASS 13.47%
   CHECK idle-power PASS idle 17.9% of load, limit 18.0%
   Verdict: EQUIVALENT (exit 0), registers free, scan_en held at 0
   VIEWS CHECK PASSED: abstract models netlist parasitics constraints (build/views/hs)
   LEF PINS PASSED: 837 pins of bcc equal in shape, layer, direction and use
   SPARE LIST: 950 spare cells in 50 clusters, 0 used
   CHECK sram-clock PASS 13 macros, 23048 cycles each, 326 edges all in accessing cycles (RTL and routed netlist)
   CHECK sram-read PASS in each of the 12 runs
   CHECK comb-stage PASS 4 stages of 4 lanes clocked at exactly their enabled edges (10 runs)
   UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, core period 0.814 ns
   CHECK late-strobe PASS - every delayed strobe up to 5 cycles late opens its symbol (both periods)
   CHECK sram-shift PASS 69 edges, every chip enable low in scan shift

The trunk report equals ``runs/trunk_report_3_0.txt`` but for its title
line. The idle-power windows read 14.300 and 2.559 mW of cell power, as in
run 10.

Timing models
=============

``make model-slack FLOW_VARIANT=hs SPEED_GRADE=hs`` (commit b30f1ef, on
this run's layout and views) compared each timing model with the routed
block, one mode and corner a session. The worst slack of each port group
reads at most 3.7 ps optimistic and 5.4 ps pessimistic in the model. Port
by port the model reads at most 4.8 ps optimistic but on two ports, where
it reads hold up to 9.5 ps optimistic:

.. code-block:: text

   mode   corner side   optimist port                pessim port
   func   slow   hold       +5.2 ser_status[0]         -0.6 cw_data[432]
   func   fast   hold       +4.3 ser_status[0]         -0.4 cw_data[176]
   func   typ    hold       +5.5 ser_status[0]         -0.4 s_axi_awready
   shift  slow   hold       +9.5 scan_in[6]            -0.6 cw_data[432]
   shift  fast   hold       +6.0 scan_in[6]            -0.4 cw_data[188]
   shift  typ    hold       +7.7 scan_in[6]            -0.4 s_axi_awready
   shift  slow   setup      +0.5 s_axi_rdata[13]      -10.8 scan_in[6]

Both ports have a long wire to their first cell (20.7 and 15.4 fF). The
model gives it as pin capacitance, so the driving cell's delay comes out
without the wire's resistive shielding: 30.8 ps against 19.2 ps for
scan_in[6] and 24.0 against 19.1 ps for ser_status[0] in the path reports
of both views at SS. The model's tables start at the pin and cannot give
it back, so the script is unchanged and the Integration Notes (section 7.5)
list the two ports.

Early tool rows
===============

The early run (``make ci-early``, sign-off 1.6d) was made again in the same
checkout on the placed layouts of releases 3.0, 2.0 and 1.0. Each ended in
SIGNOFF PARTIAL with the two sdc items of its pending tool rows open, as
before:

.. code-block:: text

   OPEN  sdc          22 of 24 items passed, 199 s
         fail input_delay/func: ser_status[0], ... [0, 0.529] ns as written at SS (min at most 0.25, max at least 0.779)
         fail output_delay/func: cw_data[0], ... [0, 0.529] ns as written at SS (min at most -0.25, max at least 0.279)
   SIGNOFF PARTIAL bcc_hs (not signed off): 4 passed; open: sdc

Releases 2.0 and 1.0 read 0.612 ns against 0.862 and 0.362 ns in the
same items.

Not checked
===========

The DRC deck judged 84 of the die's 420 windows and left 75,769 markers in
rules that stock blocks also break. The rtl check leaves 1,125 of 34,561
compare points to 20,000 random cycles, in the multipliers, which the
project's routed-netlist equivalence covers. Glitch power is not counted.
Design Review rows 42 to 44 stay open; the sign-off's runs (seed 1) do not
trip them.
