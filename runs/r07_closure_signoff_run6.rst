==============================================
r07: Closure after RTL freeze, sign-off run 6
==============================================

Three changes reached the layout after sign-off run 5 (r06). The symbol
control now keeps a waiting symbol when a second delayed strobe comes
(commit ad9d483, Interface Specification, section 3.3), which moved
synthesis from 59,548 to 59,601 cells. The limits gained the frozen die
area as a goal. The floorplan check, the plan's size table, the views and
the tests changed as well, but none of them reaches the layout.

The first layout with the new RTL (same flow as run 5) read, in
``signoff run --only slack,electrical``:

.. code-block:: text

   output_setup/func/SS 0.0026 ns, u_sequencer/cw_data[30] to cw_data[30]
   hold/func/FF         0.002254 ns, u_sequencer/cw_data[360]/QN to
                        u_sequencer/cw_data[367]/SI

Both are below run 5 (+4.0 and +2.4 ps). The hold path is a scan hop: the
east ECO takes each cw port register to its SLVT twin, and that register
also launches the scan input of the next register in its chain, whose hold
had been repaired for the slower cell. The setup path is a cw output whose
delay stages were costed at the fixed 4 ps floor on the flow's extraction,
which read it 2 ps better than sign-off's (cw_data[45]: +4.5 ps in the
flow, +2.7 ps at sign-off, on the next layout).

Fix, in flow/east_hold.tcl (commit 24428ae). The second pass on extracted
wires adds a delay stage ahead of every scan input below the hold target.
For the cw outputs it gives back or adds a stage where that raises the
smaller of the output's setup and hold margins, and the targets rise from 4
to 6 ps. A stage costs 17.4 ps of setup at SS for 8.3 ps of hold at FF, so
an output's two margins can only be balanced to within that step. The
layouts were judged on the flow's build folder:

.. table:: Layouts of this closure, sign-off timing

   ==========================================  ==============  =============
   Layout                                      Setup, SS (ps)  Hold, FF (ps)
   ==========================================  ==============  =============
   New RTL, flow of run 5                      +2.6            +2.3
   Targets 6 ps, scan hops before routing      +2.7            +3.6
   Balanced second pass, scan hops after it    +3.6            +3.9
   ==========================================  ==============  =============

Sign-off run 6 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 095cdb0, 50 minutes on 8 threads with -j 4) rebuilt the design from
synthesis to GDS. Its final DEF is equal byte for byte to that of the last
layout above. It passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.2681 %, VSS 1.6781 %)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed   (9645 of 10938 registers' next
                                             states proved; 64 random runs
                                             of 20000 cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.77 %, branches 97.636 %)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   PASS  goals        6 of 6 items passed   (die_area_um2 40269, at most 40269)
   figures: setup_slack_ns=0.003646 hold_slack_ns=0.003909 power_mw=88.666
            cell_area_um2=10466.6 synth_cells=59601 clock_skew_ns=0.029519
   SIGNOFF PASS bcc: 27 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults, record

The lock check is not applicable in a clean checkout, which has no lock to
compare with. ``signoff lock`` in the working copy passed. The project's
checks, run by the same ``make signoff``, passed and their bad cases failed
as expected:

.. code-block:: text

   TRUNK REPORT PASSED
   CHECK reset-xcheck PASS 0/19 unknown
   CHECK scan-shift PASS 10 chains, 10938 flops, 3814 cycles
   CHECK slvt-share PASS 12.86%
   CHECK idle-power PASS idle 15.8% of load, limit 18.0%
   Verdict: EQUIVALENT (exit 0)      (routed netlist against the RTL)
   VIEWS CHECK PASSED: abstract models netlist parasitics constraints
   VIEWS CHECK PASSED: netlist_pg

The figures of runs 5 and 6 are listed below.

.. table:: Sign-off run 5 against sign-off run 6

   ===================================  ==============  ==============
   Figure                               Run 5 (r06)     Run 6 (r07)
   ===================================  ==============  ==============
   Setup slack, SS                      +4.0 ps         +3.6 ps
   Hold slack, FF                       +2.4 ps         +3.9 ps
   Cells after synthesis                59,548          59,601
   Cell area                            10,483.6 um2    10,466.6 um2
   Wire length                          560,371 um      547,644 um
   Power, typical, workload             88.33 mW        88.67 mW
   Static IR drop, VDD / VSS            2.27% / 1.68%   2.27% / 1.68%
   Largest insertion delay              302.1 ps        298.6 ps
   Largest skew in a domain             37.5 ps         31.5 ps
   Idle power of full load              16.6%           15.8%
   SLVT share                           12.81%          12.86%
   Stock DRC markers not judged         74,798          74,852
   ===================================  ==============  ==============

Setup lost 0.4 ps and hold gained 1.5 ps. The worst setup is now a cw output
whose margins are balanced within one delay stage, and the worst hold is the
cw_data[237] output at FF.

Left open. The DRC deck ran on the sign-off command's sample of windows and
did not judge 74,852 markers in rules that stock blocks also break. Of the
mutants, the search's settle wait and the measurement gate's inverted clock
survive in the main set, and the table read's word select and a reset value
of the search's stage flags in the control set. Each was simulated on a
copy of the RTL with every testbench run. The first two shift an event by
two cycles and one cycle within limits that the specification sets, and
the last two change nothing at the ports or registers. In the rtl check,
1,293 registers (the complex multipliers) rest on random runs. The routed
netlist's own equivalence run covers them (README, section 2).
