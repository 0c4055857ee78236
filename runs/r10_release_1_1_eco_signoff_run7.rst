=====================================================
r10: Release 1.1 as an ECO, sign-off run 7
=====================================================

Release 1.1 adds COUNTER_CLEAR and the new ID (r09) as an ECO on the routed
database of release 1.0, which ``make`` rebuilds from the committed files
(Design Plan, section 12). The same synthesis script gave 60,174 standard
cells for the new RTL, against 59,601 for release 1.0, with 22 more
registers (10,960).

Patch. The points whose cones differ came from simulation on random
patterns and from a register-by-register proof of each patched layout
against the new netlist. Three rounds were needed:

.. table:: Rounds of the patch

   =====  ===============  ============  ============  =========================================
   Round  Points rewired   Cells copied  Cells swept   Proof of the patched layout
   =====  ===============  ============  ============  =========================================
   1      88               433           142           16 read_data inputs differ
   2      103              979           651           5 more differ
   3      103              981           657           Equivalent, register by register
   =====  ===============  ============  ============  =========================================

Simulation found the 22 new registers, the 64 counter bits and the two read
bits of the new ID. The proof found what random patterns rarely reach: the
read of FIFO_DROPS, which differs only at its address, and the decode of
0x0044 in ``error``. In those cones the layout's nets are reused only where
their structure is equal, so the read multiplexer is copied whole, which is
most of the 981 cells. The layout kept 1,144 of its nets in the patch.

Closure. The first layouts missed setup on the new paths, each for a cause
that the path showed:

.. table:: ECO layouts, sign-off timing

   =============================================================  ==============  ==============
   Layout                                                         Setup, SS (ps)  Hold, FF (ps)
   =============================================================  ==============  ==============
   Cones as synthesized, no repair, FIFO_DROPS as the copy less   -545            +2.7
   the kept value
   Repair of the ECO's cells alone on extracted wires             -148            +2.7
   Scan enable and clock of new flops spread over neighbours      -89             +2.6
   Counters select the clear after the adder, FIFO_DROPS as a     -18             +3.0
   count stepped on the Gray code, registers at their sources
   Setup margin of 20 ps and a second repair pass                 +3.2            +3.1
   Release 1.0 cells locked before repair                         +3.5            +3.2
   =============================================================  ==============  ==============

The first miss was the subtraction of the kept value in the register read
path, from the FIFO's read side across the die to the read multiplexer.
Repair on extracted wires, with every cell and net of release 1.0 held,
brought the copied decode of COUNTER_CLEAR and the read paths within 148 ps,
but the new flops' scan enables sat on one leaf (slew 0.334 ns against
0.32), mended by giving each new flop the clock leaf and scan enable of its
own neighbour. The strobe counter then missed by 89 ps: with the clear's
multiplexer ahead of the adder, the clear and the strobe stood in front of
the whole carry chain. Both RTL causes were mended in release 1.1 before
its RTL was fixed, without a change at the ports (Design Plan, section
12.1). The copied decode at synthesis sizes was left 18 ps short where the
repair judged further steps too dear; a setup margin of 20 ps and a second
pass mended it. The last change keeps two cells of release 1.0 in place
that repair had shifted by one site, which the frozen check found (commit
1172037).

Sign-off run 7 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 1172037, 62 minutes on 8 threads with -j 4) rebuilt
release 1.0 from synthesis to GDS, the ECO on it, and signed off the result.
Its final DEF is equal byte for byte to that of the working copy. It passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed   (against the synthesized 1.1 netlist)
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.2683 %, VSS 1.6791 %)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed   (9669 of 10961 registers' next
                                             states proved against the 1.1
                                             RTL; 64 random runs of 20000
                                             cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.78 %, branches 97.73 %)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   PASS  goals        6 of 6 items passed   (die_area_um2 40269, at most 40269)
   figures: setup_slack_ns=0.003476 hold_slack_ns=0.003227 power_mw=88.713
            cell_area_um2=10598.3 synth_cells=60174 clock_skew_ns=0.028489
   SIGNOFF PASS bcc: 29 passed; not applicable: antenna, rebuilt, levels,
            faults, record

The frozen check compared the final layout with release 1.0's routed DEF
and kept ports, pin shapes, pin order, outline and placement. Every removed
cell is named in ``signoff/eco/frozen.toml``, which ``scripts/eco_frozen.py``
writes from the ECO's list. Its figures:

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   placement 0 changes (frozen.except allows 657)
   cells_added=1820 cells_removed=657 cells_resized=0 cells_moved=0
   nets_rerouted=3454

The project's checks, run by the same ``make signoff``, passed and their
bad cases failed as expected:

.. code-block:: text

   TRUNK REPORT PASSED
   CHECK reset-xcheck PASS 0/19 unknown
   CHECK scan-shift PASS 10 chains, 10960 flops, 3814 cycles
   CHECK slvt-share PASS 12.89%
   CHECK idle-power PASS idle 16.0% of load, limit 18.0%
   Verdict: EQUIVALENT (exit 0)      (routed netlist against the 1.1 RTL)
   VIEWS CHECK PASSED: abstract models netlist parasitics constraints
   VIEWS CHECK PASSED: netlist_pg
   LEF PINS PASSED: 837 pins of bcc equal in shape, layer, direction and use
   SPARE LIST: 750 spare cells in 50 clusters

The figures of runs 6 and 7 are listed below.

.. table:: Sign-off run 6 (release 1.0) against sign-off run 7 (release 1.1)

   ===================================  ==============  ==============
   Figure                               Run 6 (r07)     Run 7 (r10)
   ===================================  ==============  ==============
   Setup slack, SS                      +3.6 ps         +3.5 ps
   Hold slack, FF                       +3.9 ps         +3.2 ps
   Cells after synthesis                59,601          60,174
   Registers                            10,938          10,960
   Cell area                            10,466.6 um2    10,598.3 um2
   Wire length                          547,644 um      563,754 um
   Power, typical, workload             88.67 mW        88.71 mW
   Static IR drop, VDD / VSS            2.27% / 1.68%   2.27% / 1.68%
   Largest insertion delay              298.6 ps        299.8 ps
   Largest skew in a domain             31.5 ps         30.4 ps
   core_clk flops behind gates          93.6%           93.4%
   Idle power of full load              15.8%           16.0%
   SLVT share                           12.86%          12.89%
   Line and branch coverage             99.77/97.64%    99.78/97.73%
   Stock DRC markers not judged         74,852          75,711
   ===================================  ==============  ==============

Setup moved by -0.1 ps and hold by -0.7 ps, both on the east outputs,
whose paths the ECO did not change. The incremental routing takes up
neighbouring wires where it clears its own markers, and the worst cw outputs,
whose two margins the release 1.0 flow balanced within one delay stage, moved
with their extraction (cw_data[237] at FF: the register's output net read
6.98 fF before and 6.49 fF after). They were left as they are, since a new
balance would change release 1.0's cells on the outputs, and both margins
stay positive. The spare cells broke none of the checks: the frozen check
takes them as added cells, the trunk report counts only clocked flops, scan
and SLVT share pass with them, the IR figure includes them, and both
equivalence proofs take them as unused.

Not checked. The DRC deck ran on the sign-off command's sample of windows
and did not judge 75,711 markers in rules that stock blocks also break.
The mutants that survived are 4 and 18 of the main set and 115 and 116 of
the control set, the same as in run 6, with the analysis of the README; none
is in the changed logic. A counter clear at 0xFFFF and two events at the clear's
edge have no testbench case (r09).
