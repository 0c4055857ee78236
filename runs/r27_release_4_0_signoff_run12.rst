=========================================================
r27: Release 4.0, sign-off run 12 as bcc_ar
=========================================================

Sign-off run 12 (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit a8d6298, with ``build/`` a new empty folder, 48.8
minutes on 8 threads with -j 4, cores 0 to 7) built release 2.0 and release
4.0 from their sources, signed off release 4.0 as ``bcc_ar`` and ran every
project check of release 4.0. The final DEFs are 4a08ce93 (release 2.0,
byte for byte run 9's) and 20c00ed5 (release 4.0, the layout of record r26
after the port ECO). The command ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  frozen       2 of 2 items passed, 149 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  crossings    5 of 5 items passed, 314 s
   PASS  electrical   13 of 13 items passed, 648 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  corners      11 of 11 items passed, 652 s
   PASS  coverage     3 of 3 items passed, 1112 s
   PASS  clocks       16 of 16 items passed, 1153 s
   PASS  sdc          24 of 24 items passed, 1154 s
   PASS  power        5 of 5 items passed, 1253 s
   PASS  rtl          7 of 7 items passed, 1324 s
   PASS  macros       15 of 15 items passed, 1369 s
   PASS  routing      6 of 6 items passed, 1402 s
   PASS  bench        17 of 17 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  gatesim      24 of 24 items passed, 2103 s
   PASS  mutants      2 of 2 items passed, 2319 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcc_ar: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines for grid, size, structure, parasitics, exceptions and
constrained (all PASS) are left out above. The 21 figures are the
``bcc_ar`` rows of ``runs/signoff.csv``.

Report excerpts
===============

.. code-block:: text

   frozen   ports                 0 changes
   frozen   pin_order             0 changes
   goals    die_area_um2          34194 (at most 34228)
   goals    power_mw              50.628 (at most 55)
   slack    setup/func/SS         0.005187 ns, ser_status[15] to u_sequencer/ser_status_sample[15]$_DFF_P_/D
   slack    output_setup/func/SS  0.007962 ns, u_sequencer/cw_data[112]$_SDFFE_PP0P_/QN to cw_data[112]
   slack    output_hold/func/FF   0.002069 ns, u_sequencer/cw_data[193]$_SDFFE_PP0P_/QN to cw_data[193]
   slack    hold/shift/FF         0.003408 ns, s_axi_wdata[0] to u_axi_regs/write_data[0]$_DFFE_PP_/D
   clocks   port_skew/func/SS/core_clk  0.014327 ns (at most 0.047059), 0 of 598 port registers over
   clocks   slew/func/TT          26.977 ps (at most 60), 0 of 10920 pins over
   power    total                 50.63 mW on the run test=workload, mode func, corner TT
   ir       drop/VDD              1.2264 % (at most 3), 8.58 mV at u_sequencer/u_schedule/u_ram
   ir       drop/VSS              0.96229 % (at most 3), 6.74 mV at clkbuf_leaf_0_core_clk_sram
   coverage lines                 99.778 % (at least 90), 900 of 902 covered
   coverage branches              97.727 % (at least 90), 430 of 440 covered
   mutants  all                   28 of 30 caught (2 others proved equivalent, 2 set aside)
   mutants  control               18 of 20 caught (6 others proved equivalent, 1 set aside)
   drc      note                  the deck ran on 70 of the die's 350 windows; 64925 markers
                                  lie in 15 rules that stock blocks break too, and are not judged
   rtl      note                  1121 of 34564 compare points rest on 20000 random cycles

The surviving mutants are 4 (the search's settle wait) and 13 (the test
enable of codebook 2's SRAM gate held at 1) of the 30, and 115 and 116 of
the control set, as in releases 2.0 and 3.0. Mutants 15, 16 and 91 were set
aside by the command's rule for RAM idle pins and scan mode.

Project checks
==============

Every project check passed and each bad case failed. The figures of the
targets that sign-off does not measure:

.. table:: Project checks of run 12

   ======================  ===================================================================
   Check                   Result
   ======================  ===================================================================
   trunk-report            PASSED; insertion at most 321.9 ps (cfg_clk, SS), core_clk skew
                           24.6 ps, scan_clk 42.4 ps in shift at SS, 93.4% of core_clk flops
                           gated, enable slack at least 229.6 ps (regions) and 148.3 ps
                           (SRAM gates); ``runs/trunk_report_4_0.txt``
   idle-power              PASS idle 16.0% of load, limit 18.0% (2.180 of 13.618 mW)
   slvt-share              PASS 13.29%
   scan-check              PASS 10 chains, 10920 flops, 3814 cycles
   reset-xcheck            PASS 0/19 unknown
   equivalence-final       EQUIVALENT, certificate accepted
   views                   VIEWS CHECK PASSED for every view of build/views/ar
   floorplan-check         62.35% at the floorplan (61.5% to 63.5%), 63.90% after placement
                           (62.5% to 65.5%), core 1.813 and die 1.801 high over wide, 10
                           chains; both bad cases failed on aspect and utilization
   spare-list              836 spare cells in 44 clusters, 0 used
   sram-clock              PASS on the RTL and the routed netlist, 13 macros; the mutant
                           replay and the bad case failed
   sram-read, comb-stage   12 of 12 and 10 of 10 bench tests pass with the checks
   unit-bench              PASS, 5 counters cleared at 0xFFFF and wrapped
   late-strobe             PASS at both grades' periods; 8 cycles late fails
   sram-shift              PASS, 69 edges with every chip enable low
   ======================  ===================================================================

``make port-cells`` was added after this run's checkout (commit 632a321).
Run on the same layout (final DEF 20c00ed5) it passed: every data port's
cell within 3.2 um of its pin but the cw drivers behind the east codebook
column (at most 25.2 um, against 25.3 um allowed), and its bad case failed.
``make model-slack FLOW_VARIANT=ar`` in the run's checkout compared the
models with the routed block: every port group within 0.7 ps, every port
within +0.2 ps (optimistic) and -0.7 ps (pessimistic)
(``runs/model_slack_4_0.txt``).

Not run in this run: the release run (record r28) and the early sign-off,
which CI runs. The testbench's figures (layer rate 491.74 Msps, strobe
latency 5 cycles, search at most 5,402 cycles) are those of its runs at
0.941176 ns.
