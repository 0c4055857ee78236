==================================================
r16: Release 2.0, sign-off run 9 as bcc_lp
==================================================

Sign-off run 9 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 486e373, 52.5 minutes on 8 threads with -j 4) built release 1.0
from synthesis to GDS, the ECO of release 1.1 on it, the metal ECO of
release 1.2 and release 2.0's own layout from its synthesis, then signed off
release 2.0 as ``bcc_lp`` and ran every project check. The final DEFs of
releases 1.0, 1.1 and 1.2 are equal byte for byte to those that were signed
off (md5 a6ebbde3, 66ad1fd0 and 3ca2c716), and release 2.0's to that of the
working copy. It passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed   (ports, pins, pin order, outline against release 1.2)
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.1911 %, VSS 0.891 %)
   PASS  rtl          7 of 7 items passed   (9814 of 10934 registers' next states proved)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 18 of 20)
   PASS  goals        7 of 7 items passed
   figures: power_mw=50.455 setup_slack_ns=0.008711 hold_slack_ns=0.003105 synth_cells=58135
   SIGNOFF PASS bcc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks all passed, and each bad case failed as it must:

.. code-block:: text

   TRUNK REPORT PASSED: build/flow/trunk_report.txt
   CHECK reset-xcheck PASS 0/19 unknown
   CHECK scan-shift PASS 10 chains, 10920 flops, 3814 cycles
   CHECK slvt-share PASS 14.54%
   CHECK idle-power PASS idle 15.6% of load, limit 18.0%
   Verdict: EQUIVALENT (exit 0)   (routed netlist against the 2.0 RTL)
   VIEWS CHECK PASSED: abstract models netlist parasitics constraints (build/views/lp)
   LEF PINS PASSED: 837 pins of bcc equal in shape, layer, direction and use
   CHECK sram-clock PASS 13 macros, 20745 cycles each, 326 edges all in accessing cycles (RTL)
   CHECK sram-clock PASS 13 macros, 20745 cycles each, 326 edges all in accessing cycles (routed netlist)
   CHECK sram-clock FAIL u_measure/u_bank_5: 20733 edges without an access   (bad case, gate held open)
   SRAM READ 12 of 12 bench tests pass with the read check
   COMB STAGE 10 of 10 bench tests pass with the stage check
   UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, 1485.8 us

The SRAM gates stop the macros' clocks: in the workload each bank takes
12 edges, the schedule 66 and each codebook 41 in 20,745 core cycles, each
edge at an access, on the RTL and on the routed netlist alike. The trunk
report's SRAM gates at SS lie between 271.5 and 279.8 ps, 7.6 ps below to
0.7 ps above the core_clk mean, with enable slack of 177.5 ps (codebook 1,
whose enable starts in the AXI slave) to 378.9 ps. The multiplier stage
gates run at 46.1% (sample operands) and 92.3% (the rest) of clk_comb's
edges in the workload.

.. table:: Release 2.0 against release 1.2 (sign-off run 8)

   ============================================  ==================  ==================
   Figure                                        Run 8 (1.2)         Run 9 (2.0)
   ============================================  ==================  ==================
   power_mw, whole workload                      88.71               50.45
   Macros, Liberty / with 3 mW each              38.84 / 77.84       1.72 / 40.72
   Standard cells, whole workload                10.88               9.73
   Standard cells at load / idle (mW)            15.05 / 2.41        13.41 / 2.09
   Idle share                                    16.0%               15.6%
   Setup at SS                                   +3.5 ps             +8.7 ps
   Hold at FF                                    +3.2 ps             +3.1 ps
   Static IR drop, VDD / VSS                     2.27% / 1.68%       1.19% / 0.89%
   Cells after synthesis                         60,020              58,135
   Standard-cell area                            10,598 um2          10,318 um2
   Registers                                     10,960              10,920
   Clock gates                                   6                   24
   core_clk insertion at SS, skew                299.8 ps, 30.4 ps   295.2 ps, 28.0 ps
   Gated share of core_clk flops                 93.4%               93.4%
   SLVT share                                    12.89%              14.54%
   Spare cells                                   700 (27 used)       900 (none used)
   Mutant survivors                              4, 18; 115, 116     4, 13; 115, 116
   ============================================  ==================  ==================

The worst path of each mode and corner is listed below (slack in ps).

.. table:: Worst paths of sign-off run 9

   =====  ======  =====  =======  ===================================  ===================================
   Mode   Corner  Check  Slack    From                                 To
   =====  ======  =====  =======  ===================================  ===================================
   func   SS      setup  +8.7     u_sequencer/cw_data[115]             cw_data[115]
   func   SS      hold   +15.6    u_sequencer/cw_data[442]             u_table_access/codebook_stage[15]
   func   FF      setup  +78.3    ser_status[14]                       u_sequencer/ser_status_sample[14]
   func   FF      hold   +3.4     u_sequencer/cw_data[427]             cw_data[427]
   shift  SS      setup  +4375.9  s_axi_wstrb[3]                       u_axi_regs/read_data[0]
   shift  SS      hold   +15.6    u_sequencer/cw_data[442]             u_table_access/codebook_stage[15]
   shift  FF      setup  +4674.3  s_axi_wstrb[3]                       u_axi_regs/read_data[0]
   shift  FF      hold   +3.1     ser_status[9]                        u_sequencer/ser_status_sample[9]
   =====  ======  =====  =======  ===================================  ===================================

Hold moved by 0.1 ps from release 1.2's +3.2 ps. Its worst item is no
longer the cw outputs but the ser_status inputs in shift mode at FF: the
registers sit on the ungated branch, which the balance left about 15 ps
after the core_clk mean, and their shift-mode hold is not repaired by the
flow, which repairs the functional mode. One delay stage on each input took
it from +1.5 to +3.1 ps (r15). A second stage would give it more than
release 1.2's margin at a cost of about 17 ps of the inputs' 78 ps of setup
at FF, and is the fix for the next layout.

The mutants left 4 (the search's settle wait) and 13 in the main set, and
115 and 116 in the control set. Mutant 13 is new: it holds the test enable
of codebook 2's SRAM gate at 1, so the gate stays open and only power
changes, which no testbench run can see. ``make sram-clock-mutant`` replays
it by holding that gate's latch open, and the SRAM clock check fails on it
(``CHECK sram-clock FAIL u_sequencer/u_codebook_2: 20704 edges without an
access``) while the testbench passes. That target was written and run in the
working copy after run 9.

Not checked: glitch power; the macros' power beyond their Liberty and the
3 mW each; the DRC deck's 75,401 stock markers in its sampled windows; a
scan-shift sequence with the SRAM gates in the bench, which has none; the
project's checks of releases 1.0 to 1.2 on this checkout. The sign-off
command alone was run on release 1.2's layout from the working copy during
this work (``signoff run signoff/metal/bcc.toml``) and gave SIGNOFF PASS with
run 8's figures (setup +3.476 ps, hold +3.226 ps, 88.714 mW).
