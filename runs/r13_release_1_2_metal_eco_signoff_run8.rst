=======================================================
r13: Release 1.2 as a metal-only ECO, sign-off run 8
=======================================================

Release 1.2 makes SER_STATUS_STICKY write one to clear and reads ID as
0x0BCC0003 (r12) as a metal-only ECO on the routed, filled database of
release 1.1, which ``make`` rebuilds from the committed files (Design Plan,
section 13). The same synthesis script gave 60,020 cells (60,174 for release 1.1) for the new RTL,
with the same 10,960 registers.

Patch. Simulation on random patterns found 17 points whose function
differs: the next states of the sixteen sticky bits and of read data bit 0.
Each was mended at one input pin of its old cone. The sixteen sticky gates
take, on the input that read the clear pulse's inverted output, the NAND of
the clear and the bit's write data; the read data multiplexer takes, on its
immediate-value input, the OR of its old signal and the existing decode of
address 0. Synthesis mapped the patch onto 16 NAND2, one NOR2 and two
inverters, and the inverter of the clear was then copied into each of the
eight clusters that hold the NAND2 gates: 27 spares in all.

.. table:: Patch rounds

   ===================================================  =======  ===================================
   Layout                                               Spares   Proof, or sign-off electrical
   ===================================================  =======  ===================================
   Any fitting layout net, by simulation alone          19       Read data bit 0 differs, in four
                                                                 rounds, each with another net
   Full cone of the new netlist for read data bit 0     175      Equivalent
   Fitting nets limited to the point's leaves, seeds    20       Equivalent in round 1; 17 pins over
   where the change shows                                        the slew limit (538 ps, INVx1 on
                                                                 sixteen gates in eight clusters)
   Inverter copied into each cluster                    27       Equivalent; slew met
   ===================================================  =======  ===================================

For the ID bit, old and new differ only at one address, in about 30 of the
4,096 patterns, and nets of unrelated read paths fitted them: the first
rounds rewired to read data bit 25's multiplexer, which carries ID bit 25
(1) on the same read. The proof's counterexample names only the golden
cone's leaves, so a net that depends on others was not pinned by it, and the
same net came back. Taking only nets whose leaves lie in the point's old or
new cone, and seeding the simulation with patterns around those where the
change shows, found the decode of address 0 in the first round.

Routing. The 54 changed nets were routed in a session read from the patched
DEF, with the other 79,585 nets held as special wiring (1,483,585 shapes),
in 10 s with no marker left, and spliced back into the patched DEF. Every
other net keeps its wiring byte for byte.

Sign-off run 8 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 06f1b44, 52 minutes, 49 of them to the verdict, on 8 threads with -j 4) rebuilt release
1.0 from synthesis to GDS, the ECO of release 1.1 on it, the metal ECO of
release 1.2, and signed off the result. Its final DEF is equal byte for byte
to that of the working copy, and so is release 1.1's. It passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed   (base layers against release 1.1)
   PASS  equiv        6 of 6 items passed   (against the synthesized 1.2 netlist)
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.2683 %, VSS 1.6791 %)
   PASS  drc          3 of 3 items passed   (84 of 420 windows; 75713 stock
                                             markers not judged)
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed   (9670 of 10961 registers' next
                                             states proved against the 1.2
                                             RTL; 64 random runs of 20000
                                             cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.78 %, branches 97.73 %)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   PASS  goals        6 of 6 items passed
   figures: setup_slack_ns=0.003476 hold_slack_ns=0.003226 power_mw=88.714
            cell_area_um2=10598 synth_cells=60020 wire_length_um=5.6461e+05
   SIGNOFF PASS bcc: 29 passed; not applicable: antenna, rebuilt, levels,
            faults, record

The survivors of the mutants were 4 (``bcc_search.sv``, line 430) and 18
(``bcc_clock_gate.sv``, line 12) of the main set, and 115 (``bcc_measure.sv``,
line 224) and 116 (``bcc_search.sv``, line 151) of the control set, the same
four as in run 7 and none in the changed logic.

The frozen check compared the final layout with release 1.1's routed DEF
and kept ports, pin shapes, pin order, outline and base layers, with no
except. Its figures:

.. code-block:: text

   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54

``make metal-layers`` states the layers touched against release 1.1
(``runs/metal_layers.txt``):

.. code-block:: text

   layer  shapes_start shapes_final  added  removed  added_um  removed_um
   V1           262872       262900    138      110     0.000       0.000
   M2           315698       315767    304      235   102.345      46.212
   V2           297867       297975    259      151     0.000       0.000
   M3           240451       240581    306      176   298.659     120.789
   V3            99171        99326    244       89     0.000       0.000
   M4            94032        94171    250      111   440.547     101.991
   V4            46582        46669    157       70     0.000       0.000
   M5            63005        63032    149      122   803.936     375.104
   V5            23795        23785     40       50     0.000       0.000
   M6            21000        20984     25       41    98.184     147.836
   V6            13300        13283      8       25     0.000       0.000
   M7             7662         7652      4       14     7.104     100.288
   nets_rerouted 54
   layers_touched V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   masks 12

Every signal metal and via layer is touched: the write data nets that the
sticky gates tap were routed on M6 and M7 in release 1.1, and each is routed
anew, since the router cannot add a branch to a routed net (Design Plan,
section 13.3). Components, pins and supply wiring are equal to release 1.1's.

Spares. 27 used (16 NAND2x1, 1 NOR2x1, 7 INVx1, 3 INVx2) in clusters 3, 12
to 15 and 44 to 46; 673 free, listed with their places in
``runs/spare_cells.txt``. No spare flop is used, so no clock leaf changed.

The project's checks, run by the same ``make signoff``, passed and their
bad cases failed as expected:

.. code-block:: text

   TRUNK REPORT PASSED
   CHECK reset-xcheck PASS 0/19 unknown
   CHECK scan-shift PASS 10 chains, 10960 flops, 3814 cycles
   CHECK slvt-share PASS 12.89%
   CHECK idle-power PASS idle 16.0% of load, limit 18.0%
   Verdict: EQUIVALENT (exit 0)      (routed netlist against the 1.2 RTL)
   VIEWS CHECK PASSED: abstract models netlist parasitics constraints
   VIEWS CHECK PASSED: netlist_pg
   LEF PINS PASSED: 837 pins of bcc equal in shape, layer, direction and use
   SPARE LIST: 750 spare cells in 50 clusters, 27 used
   layers_touched V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, masks 12
   UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, 1485.8 us

The trunk report equals release 1.1's in every latency, skew and gated
share, since no clock net changed. The timing models of release 1.2 were
compared with the routed block by ``make model-slack FLOW_VARIANT=metal``
(Integration Notes, section 7.5) and agree within 1 ps on every output.

.. table:: Sign-off run 7 (release 1.1) against sign-off run 8 (release 1.2)

   ===================================  ==============  ==============
   Figure                               Run 7 (r10)     Run 8 (r13)
   ===================================  ==============  ==============
   Setup slack, SS                      +3.5 ps         +3.5 ps
   Hold slack, FF                       +3.2 ps         +3.2 ps
   Cells after synthesis                60,174          60,020
   Registers                            10,960          10,960
   Cell area                            10,598.3 um2    10,598.3 um2
   Wire length                          563,754 um      564,613 um
   Vias                                 -               743,938
   Power, typical, workload             88.71 mW        88.71 mW
   Static IR drop, VDD / VSS            2.27% / 1.68%   2.27% / 1.68%
   Largest insertion delay              299.8 ps        299.8 ps
   Largest skew in a domain             30.4 ps         30.4 ps
   core_clk flops behind gates          93.4%           93.4%
   Idle power of full load              16.0%           16.0%
   SLVT share                           12.89%          12.89%
   Line and branch coverage             99.78/97.73%    99.78/97.73%
   Spare cells used                     0 of 700        27 of 700
   Cells added, removed, moved          1820, 657, 0    0, 0, 0
   Nets rerouted                        3454            54
   Stock DRC markers not judged         75,711          75,713
   ===================================  ==============  ==============

The cell area is equal because no cell changed. The setup and hold slack
are release 1.1's to the picosecond's tenth: the worst paths are the east
outputs, away from the change, whose wires are held. The wire length grew by
859 um, the new and rerouted wires of the change less the removed ones.

The changed endpoints keep a wide margin, listed below from the sign-off's
timing of run 8 and of a slack-only run on release 1.1's layout, so no
repair by wiring was needed and none was run.

.. table:: Worst slack at the changed endpoints (ps)

   ====================================  ===========  ===========  ==========================
   Endpoint, check                       Release 1.1  Release 1.2  Start of the 1.2 path
   ====================================  ===========  ===========  ==========================
   Sticky bits, setup at SS              +558.3       +358.6       write_data[0]
   Sticky bits, hold at FF               +38.5        +54.8        the bit's own register
   Read data bit 0, setup at SS          +77.3        +42.7        address[15], through the
                                                                   decode of address 0
   ====================================  ===========  ===========  ==========================

Not checked. That setting wins over the clear at the clear's edge (r12).
The stock DRC markers in the sampled windows are not judged, as in run 7.
Timing repair by wiring was not needed, so none was run.
