==============================================
r06: FIFO storage gate and sign-off run 5
==============================================

Idle power was 22.3% of full-load standard-cell power after sign-off run 4
(r05), against 18%. A breakdown of the idle window put most of it in clocks
that no gate stops, and the largest single part in the sample FIFO: its
1,024 storage flops took an adc_clk edge every cycle although no vector
arrives in a downlink slot.

Fix. The storage flops are clocked through a gate of their own
(u_sample_fifo/u_gate_storage), enabled by the write side's accept and
opened by scan_en, so the function is unchanged. In the layout the gate
hangs on the adc_clk pin's net beside a root buffer for the other adc_clk
flops, and each branch gets its own tree and balance. The first layout with
the gate showed four faults of its own, each fixed in the flow:

.. table:: Faults found on the layouts with the storage gate

   ===========================================  ========================================  =================================
   Fault                                        Cause                                     Fix
   ===========================================  ========================================  =================================
   adc_clk skew 133.9 ps, shift hold -92 ps     Storage flops on the shared adc_clk tree  Two adc_clk branches, each
                                                came 130 ps after the other flops         balanced alone
   Slew 0.34 ns at 17 scan_en pins (0.32)       scan_en nets on M2 and M3, estimated      Repair estimated on M2
                                                with the average signal wire
   Shift hold -0.6 ps into the FIFO             Ungated adc_clk flops 25 ps ahead of      One delay stage at each
   synchronizers in core_clk                    core_clk's latest flops                   synchronizer input
   scan_out[8] without a port buffer            Ports are buffered before the chains      A buffer at each chain's end
   Slew 0.435 ns after a bank SRAM hold buffer  A routing detour                          Repair once more on extracted
                                                                                          wires in the routed ECO
   ===========================================  ========================================  =================================

Each layout was judged with ``signoff run --only slack,electrical,clocks``
on the worktree's build folder. The layout with all fixes passed all three,
and the idle-power check gave 16.6%.

Sign-off run 5 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of the branch with these commits, 48 minutes on 8 threads with -j 4) rebuilt
the design from synthesis to GDS and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.27 %, VSS 1.68 %)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.77 %, branches 97.64 %)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   figures: setup_slack_ns=0.004015 hold_slack_ns=0.002428 power_mw=88.333
            cell_area_um2=10484 synth_cells=59548 clock_skew_ns=0.036089
   SIGNOFF PASS bcc: 28 passed; not applicable: frozen, antenna, rebuilt,
            levels, faults, record

The one commit made after the run, which connects the supply pins of the
scan output buffers as they are made (the flow gate after global placement
found them open), gave a final DEF equal byte for byte to that of the run.

.. table:: Project checks on the layout of sign-off run 5

   ============  ====================================================================  ======
   Check         Result                                                                Limit
   ============  ====================================================================  ======
   Trunk report  Insertion at most 302.1 ps (adc_storage, SS)                          350 ps
                 Skew 34.1 ps (core_clk), 29.9 ps (adc_clk), 37.5 ps (scan_clk) at SS  80 ps
                 Skew 37.3 ps (core_clk) at FF                                         80 ps
                 Enable slack 240.4 ps at least                                        0
                 6 gates, 9,144 of 9,770 core_clk flops gated (93.6%)                  75%
   Reset from X  0 of 19 control outputs unknown after reset                           0
   Scan shift    10 chains, 10,938 flops, every chain at its length                    -
   SLVT share    12.81% of logic cells                                                 25%
   Idle power    16.6% (2.389 mW idle, 14.414 mW load, typical corner)                 18%
   ============  ====================================================================  ======

Every bad case failed as it should. Synthesis now gives 59,561 cells
(59,548 by the sign-off command's count), 231 more than the first
synthesis of r01, for the gate and a different mapping around it.

Left open. The DRC deck of the sign-off command ran on a sample of the
die's windows, drawn by seed, and did not judge 74,798 markers in rules
that stock blocks also break. Two mutants of the 30 survive: the search's
settle wait, which only starts the bank scan two cycles earlier within a
limit that the specification sets from above, and the measurement gate's
clock inverted, which moves that pipeline by half a cycle within the
specification's limits. In the control set the table read's word select
survives (its address is stable over the whole access) and so does a
stuck bit of the search's pair counter, which was not looked into.
