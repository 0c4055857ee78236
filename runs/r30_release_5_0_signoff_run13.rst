=========================================================
r30: Release 5.0, sign-off run 13 as bcc_wm
=========================================================

Sign-off run 13 (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 6dfbb79, with ``build/`` a new empty folder, 55.8
minutes on 8 threads with -j 4, cores 0 to 7) built release 4.0 and release
5.0 from their sources, signed off release 5.0 as ``bcc_wm`` and ran every
project check of release 5.0. The final DEFs are 20c00ed5 (release 4.0,
byte for byte run 12's) and f9685e03 (release 5.0, the third layout of
record r29). The command ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  frozen       4 of 4 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  crossings    5 of 5 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 431 s
   PASS  slack        36 of 36 items passed, 433 s
   PASS  macros       15 of 15 items passed, 1040 s
   PASS  power        5 of 5 items passed, 1304 s
   PASS  clocks       16 of 16 items passed, 1321 s
   PASS  sdc          24 of 24 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  bench        17 of 17 items passed, 1363 s
   PASS  coverage     3 of 3 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  rtl          7 of 7 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 2310 s
   PASS  gatesim      24 of 24 items passed, 2364 s
   PASS  mutants      2 of 2 items passed, 2600 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcc_wm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines for grid, size, structure, parasitics, corners, exceptions and
constrained (all PASS) are left out above. The 21 figures are the
``bcc_wm`` rows of ``runs/signoff.csv``.

Two earlier tries of this run were stopped. The first, on commit d66707c,
stopped on the frozen check, which read release 4.0's routed DEF with
release 5.0's macro views and did not know fakeram_256x64; the start is now
that DEF without the eight banks (``make wm-socket``, Design Review, row
68). The second, on commit a546f37, failed several checks when the
machine's disk ran full and was stopped. Its layout was already byte for
byte this run's.

Report excerpts
===============

.. code-block:: text

   frozen   ports                 0 changes
   frozen   pin_order             0 changes
   frozen   pins                  0 changes
   frozen   outline               0 changes
   goals    macro_area_um2        11555 (at least 11555)
   goals    die_area_um2          34194 (at most 34228)
   goals    power_mw              31.76 (at most 34)
   slack    setup/func/SS         0.038293 ns, u_combiner/g_cmul[2].u_cmul/w_sum[10]$_DFF_P_/QN to .../sum_high[22]$_DFF_P_/D
   slack    output_setup/func/SS  0.005412 ns, u_sequencer/cw_data[5]$_SDFFE_PP0P_/QN to cw_data[5]
   slack    output_hold/func/FF   0.004376 ns, u_sequencer/cw_data[313]$_SDFFE_PP0P_/QN to cw_data[313]
   slack    hold/shift/FF         0.006109 ns, u_sequencer/cw_data[17]$_SDFFE_PP0P_/QN to u_sequencer/cw_data[26]$_SDFFE_PP0P_/SI
   clocks   port_skew/func/SS/core_clk  0.0073847 ns (at most 0.047059), 0 of 598 port registers over
   clocks   slew/func/TT          25.053 ps (at most 60), 0 of 10920 pins over
   power    total                 31.76 mW on the run test=workload, mode func, corner TT
   ir       drop/VDD              1.1474 % (at most 3), 8.03 mV at u_sequencer/u_schedule/u_ram
   ir       drop/VSS              0.78957 % (at most 3), 5.53 mV at u_sequencer/u_schedule/u_ram
   coverage lines                 99.779 % (at least 90), 901 of 903 covered
   coverage branches              97.727 % (at least 90), 430 of 440 covered
   mutants  all                   28 of 30 caught (2 others proved equivalent, 2 set aside)
   mutants  control               18 of 20 caught (5 others proved equivalent, 2 set aside)
   drc      note                  the deck ran on 70 of the die's 350 windows; 63839 markers
                                  lie in 15 rules that stock blocks break too, and are not judged
   rtl      note                  1119 of 34489 compare points rest on 20000 random cycles

The power splits into 21.94 mW of the macros (21.0 mW of them the
specification's 3 mW a macro) and 9.82 mW of standard cells. The worst
point of both rails is the schedule table, whose 3 mW and place are
release 4.0's, so the drop fell less than the plan's scaled estimate (0.79%
on VDD) and stayed under release 4.0's 1.23%, the bound of Design Plan
section 17.5. The surviving mutants are 4 (the search's settle wait) and 12
(the test enable of codebook 2's SRAM gate held at 1, release 4.0's mutant
13) of the 30, and 115 (the table read's word select) and 116 (the reset
value of the search's stage flags) of the control set. Mutants 15 (the
schedule's chip enable in scan shift), 17 (bank 0's chip enable held at 1),
91 (codebook 3's chip enable) and 114 (a bit of the search's pair count)
were set aside by the command's rule for RAM idle pins, unused reads and
scan mode, without proof. ``make sram-clock-mutant`` fails on mutant 12 and
``make bank-read-bad`` on mutant 115. A replay of mutant 17 by hand failed
``make bank-read``, but it is not a committed case. Mutants 4 and 116 have
no test that fails on them, as in release 4.0.

Project checks
==============

Every project check passed and each bad case failed. The figures of the
targets that sign-off does not measure:

.. table:: Project checks of run 13

   ======================  ===================================================================
   Check                   Result
   ======================  ===================================================================
   trunk-report            PASSED; insertion at most 305.8 ps (an SRAM pin, SS), core_clk
                           and scan_clk skew 25.5 ps at SS, 93.4% of core_clk flops gated,
                           enable slack at least 203.7 ps (regions) and 218.7 ps (7 SRAM
                           gates); ``runs/trunk_report_5_0.txt``
   idle-power              PASS idle 15.6% of load, limit 18.0% (2.115 of 13.526 mW)
   slvt-share              PASS 12.64%
   scan-check              PASS 10 chains, 10920 flops, 3814 cycles
   reset-xcheck            PASS 0/19 unknown
   equivalence-final       EQUIVALENT, certificate accepted
   views                   VIEWS CHECK PASSED for every view of build/views/wm
   lef-pins                837 pins equal to release 4.0's abstract in shape, layer,
                           direction and use; a moved pin fails
   floorplan-check         62.06% at the floorplan (61.2% to 63.2%), 63.59% after placement
                           (62.2% to 65.2%), 7 macros, 10 chains; both bad cases failed
   port-cells              PASSED; the bad case failed
   spare-list              912 spare cells in 48 clusters, 0 used
   sram-clock              PASS on the RTL and the routed netlist, 7 macros, 302 edges all in
                           accessing cycles; the mutant replay and the bad case failed
   sram-read, comb-stage   12 of 12 and 10 of 10 bench tests pass with the checks; a table
                           read that reads the other bank too fails
   bank-read               PASS, 2,880 table reads from the bank that holds the word alone,
                           6 search reads from both; mutant 115 fails
   unit-bench              PASS, 5 counters cleared at 0xFFFF and wrapped
   late-strobe             PASS at both grades' periods; 8 cycles late fails
   sram-shift              PASS, 69 edges with every chip enable low
   ======================  ===================================================================

Outside the run, on the same layout (final DEF f9685e03): ``make
socket-pins FLOW_VARIANT=wm`` found the outline and every pin equal to
``runs/socket_4_0.txt``, and ``make model-slack FLOW_VARIANT=wm`` compared
the models with the routed block, every port within +0.2 ps (optimistic)
and -0.8 ps (pessimistic) (``runs/model_slack_5_0.txt``). ``make
testbench-plan`` ran release 5.0's 12 tests at its period beside the
earlier releases' (875 of 876 runs pass, the miss being Design Review row
44, release 3.0's reset_core at seed 2384).

Not run in this run: the release run (record r31) and the early sign-off,
which CI runs. The testbench's figures (layer rate 491.74 Msps, strobe
latency 5 cycles in every run, search at most 5,402 cycles) are those of
its runs at 0.941176 ns.
