==========================================
Shuozhou-BCC Design Plan
==========================================

Shuozhou-BCC is the uplink hybrid beam-combiner controller of a
millimeter-wave radio unit, which carries two of them, one for each antenna
panel. Four RF chains deliver 16-bit I/Q samples at 491.52 Msps. The block
combines them into two uplink layers with 2 x 4 complex weights, measures the
receive beams during sweep symbols, searches the best beam pair and its
weights, and sends a 512-bit RF control codeword on every symbol strobe.

The block is one flat ASAP7 design with the top module ``bcc``, 59,601
standard cells and 13 SRAM macros after synthesis of release 1.0 (60,174 for
release 1.1, section 12), clocked at 1.0625 GHz. It
is taken from RTL to GDS with OpenROAD-flow-scripts and the project's own Tcl
hooks, and signed off as one level named ``bcc``, with no partition. The ports
and registers are defined bit for bit in the Interface Specification, and this
plan does not repeat them. The requirement's figure of about 50,000 cells was
an estimate. Section 3.1 gives the measured cells of each unit against the
plan's estimates.

1. Clocks and modes
===================

1.1 Clocks
----------

The three clock pins are on the west edge, with core_clk at the middle of the
edge. The clocks known to timing are listed below.

.. table:: Clocks

   =========  ===========  ===========  ==================  =====================================================
   Clock      Frequency    Period (ps)  Source              Relation
   =========  ===========  ===========  ==================  =====================================================
   core_clk   1062.5 MHz   941.176      port core_clk       Radio PLL. Main domain, trunk with five regional gates
   cfg_clk    531.25 MHz   1,882.353    port cfg_clk        Same PLL divided by 2, rising edges aligned with
                                                            core_clk, timed both ways with core_clk
   adc_clk    491.52 MHz   2,034.505    port adc_clk        Digital front end, asynchronous to both, crossed only
                                                            in the sample FIFO
   ser_vclk   1062.5 MHz   941.176      virtual             RF control serializer, 250 ps source latency
   scan_clk   100 MHz      10,000       all three clock     Scan shift mode only
                                        pins
   =========  ===========  ===========  ==================  =====================================================

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, 28 ps of setup
uncertainty and 8 ps of hold uncertainty, and hold is checked at FF as well.

1.2 Modes
---------

The block has two modes, listed below. There is no scan clock pin and no
clock multiplexer. The tester drives the scan clock into all three clock
pins.

.. table:: Modes

   ======  =======  ======================================  ======================  ==========================
   Mode    scan_en  Clocks                                  Regional gates          SRAM chip enables
   ======  =======  ======================================  ======================  ==========================
   func    0        core_clk, cfg_clk, adc_clk, ser_vclk    By their enable flops   Driven by the units
   shift   1        scan_clk on all three clock pins        All open (test enable   Held low in every wrapper
                                                            is scan_en)
   ======  =======  ======================================  ======================  ==========================

2. Resets
=========

Each domain has its own active-low reset pin (rst_core_n, rst_cfg_n and
rst_adc_n). The pin passes a two-flop synchronizer (``bcc_sync``) in its own
domain, and the synchronizer's output resets that domain's registers
synchronously. Synchronous resets also suit the kit's scan flops, none of
which has an asynchronous reset. SRAM contents are never reset.

A pin must stay low for at least four cycles of its own clock, which is 3.76
ns for rst_core_n, 7.53 ns for rst_cfg_n and 8.14 ns for rst_adc_n. The
synchronizer's first stage then samples the low level on at least three edges
whatever the phase, and the domain's reset is asserted for at least three
cycles. The enable flops of the regional gates are set to 1 at the first of
these edges, all gates are open from the next one, and each gated register
therefore sees at least two edges with reset asserted.

What a reset of one domain alone does at the ports is stated in the Interface
Specification, section 2.2, and the sample FIFO's reset handshake in section
3.2. The reset pins are asynchronous inputs. Their wire to the synchronizers
is bounded to one core period (941 ps) and has no hold check.

3. Units and pipeline
=====================

3.1 Units
---------

The units, their modules and clocks are listed below with the plan's estimates
for four complex multipliers and the cells measured in the synthesis of
sign-off run 6 (record r07), at COMBINER_CMULS 4. That synthesis gives
59,614 cells, which are 59,601 standard cells and the 13 SRAM macros. The macros are
left out of the table, and the top level row holds the cells that synthesis
places in ``bcc`` itself. The measured column is printed by
scripts/unit_cells.py from the hierarchical netlist of the synthesis, with
every cell below an instance counted in the unit of that instance.

.. table:: Units

   ===========================  ================================  ======================  ==========================================  ==========  ======  ===============
   Unit                         Modules                           Clock                   Function                                    Est. cells  Cells   Difference
   ===========================  ================================  ======================  ==========================================  ==========  ======  ===============
   Sample path                  bcc_sample_fifo, bcc_symbol_ctrl  adc_clk write,          8 x 128-bit flop FIFO, Gray pointers,       2,800       3,958   +1,158 (+41%)
                                                                  core_clk read           reset handshake, sample-side symbols
   Combiner                     bcc_combiner, bcc_cmul            core_clk (comb)         COMBINER_CMULS complex 16 x 16              14,000      12,859  -1,141 (-8%)
                                                                                          multipliers, adder tree, round, saturate
   Measurement                  bcc_measure                       core_clk (meas)         Rounding to 8 bits, 4 powers and 6 cross-   9,000       10,051  +1,051 (+12%)
                                                                                          correlations, 16 accumulators, entry write
   Search                       bcc_search                        core_clk (search)       Top 4 beams per subarray, CORDIC, pair      7,000       25,492  +18,492 (+264%)
                                                                                          score, install
   Sequencer                    bcc_sequencer                     core_clk (seq)          Strobe, symbol counter, schedule and        2,500       1,756   -744 (-30%)
                                                                                          codebook reads, 513 east port registers
   Register and table access    bcc_axi_regs, bcc_table_access    cfg_clk, core_clk       AXI4-Lite slave, registers, weight sets,    5,000       3,913   -1,087 (-22%)
                                                                  (table)                 table access with fixed priority
   Clock and reset control      bcc_clock_ctrl                    all three               Regional gates, enable flops, reset         500         38      -462 (-92%)
                                                                                          synchronizers
   Top level                    bcc (own cells)                   core_clk, cfg_clk       Need joins and swept-set clear, cells       -           1,534   +1,534
                                                                                          moved out of the units by synthesis
   Total                                                                                                                              40,800      59,601  +18,801 (+46%)
   ===========================  ================================  ======================  ==========================================  ==========  ======  ===============

The measured cells are split by kind below, as printed by the same script. A
held flop has a data cell that reads the flop's own output. The inverters at
flop outputs are part of the inverters, and the other cells are the remaining
gates, buffers, clock gates and tie cells.

.. table:: Measured cells by kind

   =========================  ======  ==========  =========  ===============  ===========  ======  ======
   Unit                       Flops   Held flops  Inverters  At flop outputs  Adders, XOR  Other   Cells
   =========================  ======  ==========  =========  ===============  ===========  ======  ======
   Sample path                1,254   1,153       1,175      1,106            31           1,498   3,958
   Combiner                   1,626   258         2,477      617              3,080        5,676   12,859
   Measurement                1,370   1,252       2,334      1,166            1,739        4,608   10,051
   Search                     4,907   4,252       4,991      3,816            1,043        14,551  25,492
   Sequencer                  710     616         176        86               2            868     1,756
   Register and table access  1,060   1,015       709        546              0            2,144   3,913
   Clock and reset control    11      0           9          3                0            18      38
   Top level                  0       0           1,173      1,145            4            357     1,534
   Total                      10,938  8,546       13,044     8,485            5,899        29,720  59,601
   =========================  ======  ==========  =========  ===============  ===========  ======  ======

Much of the size comes with the flops. The flops that synthesis may use
(DFFHQNx1 to DFFHQNx3, since DFFHQx4 has no scan twin) have no enable pin and
give only the inverted output. A register that keeps its value in some cycles
therefore has a cell at its data pin that chooses between the new value and
its own output, and most flops have an inverter that restores the true
output. Of the 10,938 flops, 8,546 are held in this way, and 8,485
inverters sit at flop outputs. A stored bit thus takes about 2.6 cells, and
the flops with these cells make 27,969 cells, 47% of the block.

The combiner and the measurement are within 12% of their estimates. The
causes of the larger differences are given below.

The search is 18,492 cells over its estimate. Its two ranked lists
(u_ring_a and u_ring_b) take 17,071 cells. Each list has eight slots of 236
bits (beam, key, gain, the other layer's power and two 64-bit correlations),
and the two lists hold 3,792 flops, where section 7.3 gives the whole search
about 2,000. Each slot bit loads a fresh entry, the slot before it or its own
value, and with the eight 32-bit key comparisons of each list the lists take
about 4.5 cells a flop. The rest of the unit is the multiply-accumulate (3,152
cells), the CORDIC (1,536) and the pair scores and control of bcc_search
itself (3,733).

The sample path is 1,158 cells over its estimate. The eight 128-bit FIFO
entries are 1,024 flops, and an entry is written alone, so every storage flop
is held. In the unit, the data cells of 1,153 held flops and 1,106 inverters
at flop outputs add 2,259 cells to its 1,254 flops. About 290 more cells,
which choose the FIFO's read data, are placed in the top level.

The sequencer is 744 cells under its estimate, because synthesis places most
inverters at its flop outputs in the top level, 512 of them behind the
cw_data registers and 543 in all. Counted with them, the sequencer has 2,299
cells, 8% under its estimate. The register and table access is under its
estimate partly for the same reason, and its 506 inverters in the top level
bring it to 4,419 cells (12% under).

The clock and reset control holds three two-flop reset synchronizers, five
enable flops and five clock gates, 38 cells in all against 500 estimated. The
sample FIFO's own synchronizers and storage gate (113 cells) are counted in
the sample path.

Synthesis optimizes across module borders and places 1,534 cells in ``bcc``
itself, which had no estimate. Of them, 1,145 are inverters at flop outputs
of the units above, about 290 choose the sample FIFO's read data, and 12 are
tie cells.

3.2 Combiner sizing
-------------------

Each vector needs eight complex products (two layers of four chains). A
combiner with COMBINER_CMULS multipliers therefore takes COMBINER_CMULS/8
vectors a cycle. The input brings 491.52 / 1062.5 = 0.4626 vectors a cycle.
Four multipliers take 0.5 vectors a cycle, which is 8% above the input rate,
and eight take one vector a cycle. The combiner must sustain at least 0.47
vectors a cycle with four multipliers. The two layer samples of a vector use
0.925 of the south port's cycles, since the port carries one sample a cycle.

The specification plans four multipliers and accepts four to eight, with the
count set by size. COMBINER_CMULS is a parameter of the top, set to 4 for the
first synthesis. The parameter then takes the value from 4 to 8 whose total
comes nearest 50,000 cells. If the combiner's 14,000 cells scale with its
multipliers (3,500 each), the totals are 47,800 cells at 6 and 51,300 at 7, and
the estimate points to 7. The first synthesis gave 59,330 cells at 4, and
every step up adds cells (68,139 at 5, 70,405 at 8), so COMBINER_CMULS is 4
(run record r01). The RTL works at any value
in the range, and all multipliers serve, because products are started
COMBINER_CMULS a cycle whenever vectors wait.

The sums of the Interface Specification, section 4.1, are kept exact. A
weight and a sample are each at most 2^15 in magnitude. Eight products add
to at most 2^33, and 35 signed bits hold each sum.

3.3 Sample path
---------------

Vectors arrive every 1062.5 / 491.52 = 2.16 core cycles. They are written into
an eight-entry FIFO of 128-bit flops on adc_clk, whose Gray-coded pointers
cross through two-flop synchronizers.

The depth of eight covers the pointer round trip and the longest wait of the
read side. A written vector becomes visible to the read side about three core
cycles later, and a pop becomes visible to the write side about three adc
cycles later. In steady flow the write side therefore sees at most three
entries in use. The longest wait that the boundary rules allow the read side
is 8 cycles (Interface Specification, section 3.3), in which 8 x 0.4626 = 3.7
more vectors arrive. The write side then sees at most seven of the eight
entries in use. One entry is spare, and the depth must not be cut. With four
multipliers, the backlog drains at 0.5 - 0.4626 = 0.037 vectors a cycle, which
takes about 100 cycles for four vectors.

The strobe marks the air-interface symbol boundary, which the codeword must
precede, while the samples of that symbol reach the FIFO output later, after
the RF path, the front end and the crossing. The sample side therefore keeps
its own symbol boundaries. A delayed strobe, exactly SAMPLE_DELAY + 4 cycles
after the strobe (SAMPLE_DELAY is 0 to 4,095), aligns the first symbol of a
burst of samples. Later boundaries are placed by counting vectors against the
symbol length in the schedule word. A boundary taken from the delayed strobe
alone would move by one vector between symbols, because vectors come every
2.16 cycles from an asynchronous clock and no whole SAMPLE_DELAY follows that.
The boundary rules, the consumers of each symbol type and the counting of
disagreeing strobes are in the Interface Specification, section 3.3.
Measurement windows, weight changes and the comb and meas enables all follow
the sample-side boundaries.

3.4 Measurement and entry widths
--------------------------------

Each sample of a sweep symbol is rounded to 8 bits, from -128 to 127. A power
term ri^2 + rq^2 is then at most 2 x 128^2 = 32,768, and a cross-correlation
term is at most 32,768 in magnitude. One symbol holds 4,384 samples (8.92 us
at 491.52 Msps, which is 9,477 core cycles and gives the specification's
9,480). Its sums are at most 4,384 x 32,768 = 143,654,912, below
2^31 = 2,147,483,648. A 32-bit accumulator therefore never saturates within a
symbol, and a counted symbol of the longest length, 8,191 vectors, reaches
only 268,402,688. Saturation acts only in long uncounted symbols.

The sixteen 32-bit sums of a beam make a 512-bit entry, held at one address
across the eight 64-bit banks, and the 256 addresses give one entry for each
beam. Each sweep symbol overwrites its beam's entry, which then holds one
symbol's sums. The one exception, a sweep symbol closed in the cycle after
the vector it waited for, is dropped whole (Interface Specification, section
5.1).

3.5 Search budget
-----------------

A search starts only at an accepted strobe, and its winner must be ready
within 9,480 cycles of that strobe (Interface Specification, sections 5.3 and
5.5). The plan's budget for a serial search is listed below.

.. table:: Search budget (estimate)

   ====================================================  ==================
   Step                                                  Cycles
   ====================================================  ==================
   Delayed strobe after the start strobe                 SAMPLE_DELAY + 4
   Last vectors of the open sweep symbol (4 vectors)     9
   Entry write of that symbol                            16
   Rank scan, one entry a cycle from all eight banks     256
   Phasors of 8 + 8 candidates, 14 CORDIC steps each     240
   Pair scores, 8 x 8 pairs at about 4 cycles each       256
   Gains, control and margin                             about 250
   Total                                                 SAMPLE_DELAY + 1,031
   ====================================================  ==================

Layer 0 candidates need only the phasor from Cre_01 and Cim_01, and layer 1
candidates only the one from Cre_23 and Cim_23. Sixteen CORDIC runs suffice. At
the largest SAMPLE_DELAY of 4,095 the search ends after about 5,130 cycles,
which leaves about 4,350 cycles (46%) of the 9,480. The bench's search_cycles
figure (Interface Specification, section 9) replaces this estimate. The entry
write of a sweep symbol closing during the scan takes the banks first and
delays the scan by a few cycles.

3.6 Strobe pipeline
-------------------

The sequencer has a fixed pipeline, listed below, where edge n is the edge
that samples sym_strobe high and accepts it.

.. table:: Strobe timeline

   ===========================  ===============================================================
   Edge or cycle                Event
   ===========================  ===============================================================
   Edge n                       Strobe sampled and accepted. strobe_accepted is 1 in cycle n,
                                strobe_window in cycles n to n + 6
   Edge n + 1                   Schedule read at the counter or the loaded value.
                                winner_install is 1 in cycle n + 1 when a winner waits
   Edge n + 2                   Schedule word registered, symbol_start in cycle n + 2.
                                Installed beams updated, the winner first and a waiting
                                BEAMS write after it
   Edge n + 3                   Codebook address registers (sweep beam or installed beam)
   Edge n + 4                   Codebooks read
   Edge n + 5                   cw_data and cw_valid registered, cw_valid is 1 in cycle
                                n + 5 only
   Cycle n + SAMPLE_DELAY + 4   Delayed strobe
   ===========================  ===============================================================

The strobe-to-codeword latency is therefore 5 cycles for every strobe, within
the specification's limit of 6. The Interface Specification, section 6.1,
fixes it at 5, so the spare cycle is not used and the path from the codebook
macros to the east port registers gets exactly one period. That path holds the
macro's read access (with the 10% derate of a typical-only view), the wire
across the channel between the codebooks and the setup of the port register.
It is the reason for the codebook placement of section 8.3. A strobe accepted
within five edges of the previous one is ignored and counted.

4. Module boundaries and clock gating rules
===========================================

4.1 Modules
-----------

The modules of the top and their clocks are listed below. Port names between
the modules are fixed, and a new port is agreed by the owners of both sides
before it is added.

.. table:: Modules of bcc

   ================  =================  ============================================  ==============================================
   Instance          Module             Clocks                                        Contents
   ================  =================  ============================================  ==============================================
   u_clock_ctrl      bcc_clock_ctrl     core_clk, cfg_clk, adc_clk (ungated)          Reset synchronizers, five gates (u_gate_comb
                                                                                      and so on, each a bcc_clock_gate), enable flops
   u_sample_fifo     bcc_sample_fifo    adc_clk, core_clk (ungated)                   Storage, pointers, reset handshake, drop
                                                                                      counter and its core-side copy
   u_symbol_ctrl     bcc_symbol_ctrl    core_clk (ungated)                            Delayed strobe, boundary rules, consumer
                                                                                      choice, discard and boundary counters
   u_combiner        bcc_combiner       clk_comb                                      bcc_cmul instances, adder tree, layer outputs
   u_measure         bcc_measure        core_clk (banks, arbitration, swept set),     Banks u_bank_0 to u_bank_7
                                        clk_meas
   u_search          bcc_search         core_clk (request latch, ignored counter),    Lists, CORDIC, scores, winner
                                        clk_search
   u_sequencer       bcc_sequencer      core_clk (strobe, counter, macros,            u_schedule, u_codebook_0 to u_codebook_3,
                                        ser_status), clk_seq                          east port registers
   u_table_access    bcc_table_access   core_clk, clk_table                           Registers, weight sets, codebook staging
   u_axi_regs        bcc_axi_regs       cfg_clk                                       AXI4-Lite slave
   ================  =================  ============================================  ==============================================

Each SRAM sits behind a wrapper (``bcc_sram_256x64``, ``bcc_sram_256x32``
and ``bcc_sram_256x128``, each holding the macro as ``u_ram``), each clock
gate behind ``bcc_clock_gate`` (the kit's ICGx4_ASAP7_75t_R) and each
synchronizer behind ``bcc_sync``. Each vector in the combiner uses the weights
that were active in the cycle it was taken. The top joins the needs
(need_comb is the symbol control's need or the combiner's busy, need_meas the
symbol control's need or the measurement's own) and clears the swept set on a
schedule clear bit at symbol_start or on a register write. scan_out is tied
to 0 in the RTL, and the chains are added by the implementation flow.

4.2 Clock gating rules
----------------------

All units follow these rules.

1. bcc_clock_ctrl has one enable flop for each region on the ungated core_clk,
   loaded with reset_core or need_x. Its output drives the gate's ENA and is
   the unit's enabled_x. The gate's SE is scan_en.
2. need_x high in cycle k makes enabled_x high in cycle k + 1, and the edge
   that ends cycle k + 1 reaches region x. An enable therefore acts at the
   second edge after its need.
3. While reset_core is asserted each enable flop is 1 and all regional gates
   are open, so gated registers see the reset. The gates of release 2.0
   (section 14) open only on an access or a product, since no register behind
   them has a reset.
4. A gated unit keeps its need high while any of its registered pulse outputs
   is high, so that each pulse lasts exactly one cycle, and while it has work.
5. Ungated logic gives a pulse to a gated unit only in a cycle in which that
   unit's enabled_x is high, and holds it until then. The exception is a unit
   that keeps its clock on at that time by these rules, such as the search,
   whose clock runs while a winner waits, so that it sees strobe_accepted.
6. Each SRAM macro is clocked through a gate of its own in its wrapper
   (release 2.0, section 14), whose ENA is the wrapper's enable and whose SE
   is scan_en, so it takes an edge only in a cycle that reads or writes it.
   The gate's clock comes from the ungated core_clk. Read data is used only
   in the cycle after a read, by a register of the reader's region. Releases
   1.0 to 1.2 clock the macros by the ungated core_clk directly.
7. Signals from cfg_clk to core_clk cross synchronously and are stable for
   two core cycles. adc_clk is crossed only in the sample FIFO.
8. The sample FIFO's storage has a gate of its own in adc_clk, u_gate_storage,
   whose ENA is the write side's accept and whose SE is scan_en. The storage
   flops therefore take a clock edge only in a cycle that writes a vector.
   The pointers, flags and drop counter stay on the ungated adc_clk.

5. Memories
===========

All 13 macros are ASAP7 fakeram, each behind a wrapper. The instances are
listed below.

.. table:: SRAM macros

   ===============================  ===============  ================  ============  ==========  ==========================  ==================
   Instances                        Macro            Wrapper           Size (um)     Area (um2)  Owner                       Other users
   ===============================  ===============  ================  ============  ==========  ==========================  ==================
   u_measure/u_bank_0 to _7         fakeram_256x64   bcc_sram_256x64   16.72 x 42.0  702.24      Measurement (entry write)   Search, AXI reads
   u_sequencer/u_schedule           fakeram7_256x32  bcc_sram_256x32   8.36 x 42.0   351.12      Sequencer reads             AXI reads, writes
   u_sequencer/u_codebook_0 to _3   fakeram_256x128  bcc_sram_256x128  16.72 x 84.0  1,404.48    Sequencer reads             AXI reads, writes
   ===============================  ===============  ================  ============  ==========  ==========================  ==================

The macros cover 8 x 702.24 + 351.12 + 4 x 1,404.48 = 11,586.96 um2, which
meets the specification's goal of at least 11,586 um2 for all 13 at full
size.

Each macro port has a fixed priority, listed below. A waiting AXI access is
served within one symbol. Strobes are at least six cycles apart. On the
schedule and the codebooks the sequencer therefore takes one cycle in six at
most, and an AXI access waits one cycle at most. On the banks the search reads
about 270 entries in a search, well under the 9,480 cycles of a symbol. The
outcome of each collision on one address is in the Interface Specification,
section 8.

.. table:: Port priorities

   ==============  =================================  =========================  ==============
   Macro           First                              Second                     Third
   ==============  =================================  =========================  ==============
   Schedule        Sequencer read (edge n + 1)        AXI read or write
   Codebooks       Sequencer read (edge n + 4)        AXI read or row write
   Banks           Measurement entry write            Search read                AXI read
   ==============  =================================  =========================  ==============

The kit's Verilog models of these macros OR each write into the old word,
which makes table rewrites and entry overwrites read back wrong. The testbench
and the sign-off configuration therefore use the project's own models of the
three macros (in tb/macros), with a plain write and read data that is valid
only in the cycle after a read, as on the macro. The RTL captures read data in
that cycle. The macros' Liberty views are typical only. Sign-off derates such
instances by 10%, and the figures that rest on them are estimates.

6. Interfaces
=============

The ports are grouped by edge, with the budgets listed below. The outside
budget is the specification's, and the room inside is what is left of the
period after it and the 28 ps setup uncertainty.

.. table:: Interfaces and budgets

   ======  ===============================================  ====  ==========  ==============================  ==========================
   Edge    Ports                                            Pins  Clock       Outside budget                  Room inside
   ======  ===============================================  ====  ==========  ==============================  ==========================
   West    core_clk, cfg_clk, adc_clk                       3
   West    rst_core_n, rst_cfg_n, rst_adc_n                 3     async       Asynchronous                    941 ps to the synchronizer
   West    rx_valid, rx_data[127:0]                         129   adc_clk     Input 1,017 ps (50%)            989 ps
   East    cw_valid, cw_data[511:0]                         513   ser_vclk    Output 612 ps (65%)             258 to 551 ps after the
                                                                                                              core_clk pin edge
   East    ser_status[15:0]                                 16    ser_vclk    Input 612 ps (65%)              Arrives 250 to 862 ps
                                                                                                              after the pin edge
   South   layer_valid, layer_index, layer_first,           35    core_clk    Output 423 ps (45%)             490 ps
           layer_i[15:0], layer_q[15:0]
   North   s_axi_* (16-bit address, 32-bit data)            114   cfg_clk     Input and output 850 ps (45%)   1,004 ps
   North   sym_strobe                                       1     core_clk    Input 376 ps (40%)              537 ps
   North   scan_en, scan_in[9:0], scan_out[9:0]             21    scan_clk    5,000 ps (50%) in shift
   ======  ===============================================  ====  ==========  ==============================  ==========================

Input minimum delays are 0 against their clock. The budgets count from the
mean clock arrival at the registers, and sign-off holds each port register
close to that mean. The east ports are the exception, because the serializer
by the RFIC pads is clocked 250 ps later than the core_clk pin. Their budgets
count from the core_clk pin, and the port registers' clock latency enters them
directly.

The output budget of 612 ps against a clock 250 ps later than the pin leaves
612 - 250 = 362 ps at the pin. The cw outputs must therefore settle by
941 - 362 - 28 = 551 ps after the core_clk pin edge. The minimum output delay
of -250 ps means that they must not change before 250 + 8 = 258 ps. The port
register's clock latency, its clock-to-output and the wire to the pin all fall
in that window. At the 350 ps insertion limit about 200 ps remain for the
clock-to-output and the wire, and a register clocked well before the mean
would need hold buffers on all 513 outputs. The port registers are therefore
clocked near the mean core_clk arrival and placed in the channel between the
codebooks, close to the east edge. For ser_status, a capture register at a
latency L has L + 51 ps for the wire and its setup (941 + L - 862 - 28), and
needs a shortest path of L - 242 ps for hold (L + 8 - 250). These 16
registers are kept near the mean as well.

7. Clock trunk and regional gates
=================================

7.1 Regions
-----------

The core_clk trunk starts at the mid-west pin. The five regional clock gates
sit within about 15 um of the root buffer. The gated regions are listed below.

.. table:: Gated regions of core_clk

   ======  =============  ===============================================  ======================================================
   Region  Gate           Contents                                         Enabled when
   ======  =============  ===============================================  ======================================================
   comb    u_gate_comb    Combiner datapath and layer output registers     A data symbol is open or waiting, a vector waits for
                                                                           the combiner, or the combiner holds a vector or sample
   meas    u_gate_meas    Rounding, products, accumulators, snapshot and   A sweep symbol is open or waiting, and until the
                          entry write                                      pipeline is drained and the entry written
   search  u_gate_search  Search, except its request latch and ignored     The strobe window, a running search, a waiting winner
                          counter                                          or a waiting request
   seq     u_gate_seq     Codebook address registers, cw_data and          The strobe window (cycles n to n + 6)
                          cw_valid
   table   u_gate_table   Registers, weight sets, codebook staging, table  A pending AXI access, pending weights, a waiting
                          access state                                     winner or the unit's own work
   ======  =============  ===============================================  ======================================================

The ungated branch feeds the sample FIFO's read side, the symbol control, the
strobe and symbol counter, the ser_status registers, the swept set and the
bank arbitration, the search's request latch, the enable flops, the reset
synchronizers and the clock pins of all 13 SRAMs. The FIFO flags need a
free-running clock, which is why the read side stays ungated. In adc_clk the
FIFO storage sits behind its own gate (section 4.2), and the write side's
pointers and flags are ungated.

7.2 Enable flops and enable slack
---------------------------------

Each gate's enable comes from a flop placed beside the gate. The enable flops
are ordinary balanced sinks of the ungated branch, and the need decode is done
before them, between balanced flops. The hop from an enable flop to its gate
then gets the period less the difference between the flop's latency and the
gate's early clock. With the flop at about 300 ps and the gate at about 60 ps,
the hop gets 941 - (300 - 60) = 701 ps. The 28 ps uncertainty, about 20 ps of
derate on the clock paths that are not common and about 110 ps for the flop's
clock-to-output and the gate's enable setup leave about 540 ps of slack at SS.
This is the plan's estimate, and the trunk report gives the measured enable
slack of each region.

7.3 Flop shares
---------------

At least 75% of the core_clk flops must be behind the gates, and the ungated
branch must hold less than 25%. The plan's estimate is listed below. The
trunk report will give the figure from the layout.

.. table:: core_clk flops by branch (estimate)

   =================================================================  =========
   Branch                                                             Flops
   =================================================================  =========
   comb (4 multipliers, pipeline, weight capture, layer outputs)      1,700
   meas (rounded samples, products, 16 accumulators, snapshot)        1,350
   search (lists, phasors, CORDIC, scores)                            2,000
   seq (codebook addresses, 513 port registers)                       550
   table (three weight sets of 256 bits, staging, registers)          1,000
   Gated total                                                        6,600
   Ungated (FIFO read side, symbol control, strobe, swept set,        700
   counters, enable flops, core reset synchronizer)
   Gated share                                                        90%
   =================================================================  =========

7.4 Insertion delay and skew
----------------------------

The core_clk insertion delay must be at most 350 ps to every flop and SRAM,
and the skew at most 80 ps in each domain, gated branches included. The SRAM
clock pins are balanced with the flops of the ungated branch, since flops
capture their read data one cycle later. The cfg_clk and adc_clk trees are
balanced to core_clk's mean arrival. Paths between cfg_clk and core_clk are
timed both ways, and in shift mode scan_clk reaches all three trees, so an
early adc_clk tree would turn the FIFO crossings into hold misses. The trunk
report gives insertion delay, skew and enable slack for each region, clock and
mode, with the gate count and the gated share.

8. Floorplan
============

8.1 Outline
-----------

The outline is taller than wide, about 1:2, at 53% utilization counting
cells, taps and macros. The 59,601 standard cells of the synthesis (section
3.1) cover 8,443 um2, about 0.14 um2 each. With 11,587 um2 of macros the core
needs (8,443 + 11,587) / 0.53 = 37,792 um2, which at 1:2 is 137 x 275 um. The
outline fixed at RTL freeze is a die of 147.96 x 272.16 um with a core of
145.80 x 270.00 um (39,366 um2). The core is about 1,570 um2 larger than that
need, which holds the hold buffers at the macro inputs (section 8.4), and the
layout is at about 56% utilization after routing.

The starting utilization is the area of the standard cells, taps and macros
over the core area on the floorplan, after the scan flops are swapped in and
the taps are placed, and before placement adds buffers. Cell areas are LEF
footprints. The parts are listed below, as measured at the floorplan stage
(2_floorplan) of the layout of sign-off run 6 (record r07).

.. table:: Starting utilization

   =============================  ==========  ==========
   Part                           Area (um2)  Core share
   =============================  ==========  ==========
   13 SRAM macros                 11,587.0    29.43%
   Standard cells of synthesis    8,443.3     21.45%
   Scan flops over plain flops    797.4       2.03%
   5,916 tap cells                172.5       0.44%
   Total                          21,000.2    53.35%
   =============================  ==========  ==========

The macros and taps are fixed with the outline. The core holds exactly 1,000
rows of 0.270 um and 2,700 sites of 0.054 um, so nothing is lost to snapping,
and one row more or less would move the figure by 0.10 point. The cell area
of synthesis is therefore the only part that moves. The two RTL changes since
the freeze moved it by 47 um2 (0.12 point, from 53.23%), and a floorplan
without the scan flop swap would be 2.03 points lower, at 51.32%. The
starting utilization is held to one point either side of 53%. This leaves
0.65 point (256 um2) above the current figure, about five times the drift of
those two changes, and rejects a floorplan without scan flops.

Placement adds buffers at the ports, on scan_en and for timing repair. These
added 1.03 points on the current RTL and 1.32 points on the netlist before
the two changes. The band after placement is the starting band raised by 1.0
to 2.0 points, which leaves about 0.7 point of repair more than was seen.

The core is short of 1:2 because it was widened for the synthesized cells at
a fixed height of 270 um. Height over width is held to 2 within 10% for core
and die. One row changes the ratio by 0.002, and a core widened by a further
4.2 um (3%) fails.

The limits of the floorplan check are listed below with the measured figures.

.. table:: Outline limits

   ===========================  ========  ==============  ===========================
   Figure                       Measured  Limit           Checked on
   ===========================  ========  ==============  ===========================
   Starting utilization         53.35%    52.0% to 54.0%  Floorplan
   Utilization after placement  54.38%    53.0% to 56.0%  Placed design
   Core height / width          1.852     1.80 to 2.20    Floorplan and placed design
   Die height / width           1.839     1.80 to 2.20    Floorplan and placed design
   ===========================  ========  ==============  ===========================

8.2 Pins
--------

The pins of each edge are listed below, with their mean pitch on the die of
section 8.1.

.. table:: Pins by edge

   ======  ====  ===========  ==========  =========================================
   Edge    Pins  Length (um)  Pitch (um)  Groups
   ======  ====  ===========  ==========  =========================================
   West    135   272.16       2.0         Clocks, resets, rx
   East    529   272.16       0.51        cw, ser_status
   South   35    147.96       4.2         Layer outputs, at the middle of the edge
   North   136   147.96       1.09        AXI, sym_strobe, scan
   ======  ====  ===========  ==========  =========================================

8.3 Regions
-----------

The units are placed from the data flow, as listed below.

.. table:: Placement of the units

   ============  ========================================================================
   Area          Contents
   ============  ========================================================================
   West, middle  Clock and reset pins, rx pins, sample FIFO and symbol control, trunk
                 root and regional gates
   South half    Combiner, with the layer pins at the middle of the south edge
   North-west    Measurement and search, with the eight banks in two facing column pairs
                 whose pins face a common channel
   North edge    AXI pins, register and table access, sym_strobe, scan ports
   East          Schedule, sequencer, the four codebooks as a 2 x 2 block whose pins face
                 a common channel, the east port registers in that channel, cw and
                 ser_status pins along the east edge
   ============  ========================================================================

8.4 Macros
----------

Macros use the orientations R0 and MY only. The fakeram signal pins all lie
on the left edge in M4, and the supply rails run across each macro in M4. R0
puts the pins on the west side and MY on the east side, which is all that the
facing columns need. A rotated macro would turn its M4 pins and rails across
the M4 direction, and MX or R180 give no other pin side.

The fakeram inputs need about 50 ps of hold at every corner, which takes room
for about five hold buffers for each input. The 13 macros have 1,186 inputs
besides their clocks (8 x 74 on the banks, 42 on the schedule and 4 x 138 on
the codebooks). About 5,900 hold buffers (about 400 um2) are planned in the
channels. The channels are sized from these pin counts, and the placer is kept
out of them with soft blockages where it would fill them with logic.

8.5 Layers and power grid
-------------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid runs from the
rails up to M9. Straps on M5 cross the macros' M4 rails. Static IR drop must
be at most 3% for each rail (18.9 mV at 0.63 V), with each SRAM taken as
3 mW. The 13 macros alone then draw 39 mW, which is 62 mA at 0.63 V.

9. Power
========

Idle power is the standard-cell power in a downlink TDD slot, with all
uplink regions gated and no samples, and must be at most 18% of the
standard-cell power at full uplink load. In a downlink slot the comb, meas,
search and table gates are shut, and seq opens for 7 cycles in 9,480 (0.07%).
What still runs is the trunk up to the gates, the ungated branch (about a
tenth of the core_clk flops, section 7.3), the cfg_clk tree, the adc_clk tree
up to the FIFO storage gate, and leakage. Without that gate the 1,024 storage
flops kept their clock in the downlink slot, and the idle figure was 22.3% of
full load (run record r05). With the gate it is 16.6% (run record r06). Leakage is the part that the gates do not cut, and it grows with the
share of SLVT cells, which must be at most 25% of all cells.

Both figures are measured by the project's scripts. The idle and load windows
come from the bench's sustained workload, which marks them.

10. Test
========

Scan uses ten chains: eight in core_clk, one in cfg_clk and one in adc_clk.
Flops are replaced by scan flops after the floorplan, so that placed timing
includes them, and the chains are stitched by location after the first global
placement. No chain crosses a domain or ends on the first stage of a
synchronizer. The kit's scan flops give only an inverted output, and each
chain inverts along its length. scan_en gets a buffer tree. The chain lengths
of the routed netlist are listed below.

.. table:: Scan chains

   ========  ======  ====================  ===================================
   Clock     Chains  Flops in each chain   Contents
   ========  ======  ====================  ===================================
   core_clk  8       1,221 or 1,222        Core domain, balanced by location
   cfg_clk   1       87                    AXI slave and its synchronizers
   adc_clk   1       1,081                 FIFO storage, write side, drop counter
   ========  ======  ====================  ===================================

At 100 MHz the longest chain loads in about 12.2 us. A scan shift simulation
of the routed netlist (``make scan-check``) passes a pattern through each
chain and finds every chain at its stitched length.

11. Verification
================

11.1 Testbench
--------------

The self-checking top-level testbench is written from the Interface
Specification, independently of the RTL, with a bit-exact reference model in
model/. It instantiates ``bcc`` with the project's SRAM models. Its runs,
chosen by +test=NAME, are listed below. Each run that strobes prints the
strobe latency, and the figures and their limits are in the Interface
Specification, section 9.

.. table:: Testbench runs

   ============  =========================================================================
   Run           Contents
   ============  =========================================================================
   workload      Sustained traffic through data, sweep and downlink symbols. Every layer
                 sample against the model, layer_msps, idle and full-load windows
   reset_core    core_clk reset alone in mid-traffic at several phases, and an access in
                 the first cycle after it. SLVERR for accepted accesses, FIFO restart,
                 nothing installed from before the reset. From release 1.1, a clear open
                 at the reset and one written during it
   reset_cfg     cfg_clk reset alone, with the held access completed in core_clk
   reset_adc     adc_clk reset alone, with the FIFO flushed through the handshake. From
                 release 1.1, FIFO_DROPS cleared during, among and after the drops, and
                 read back to back across the reset
   collisions    AXI against the sequencer, the entry writes and the search reads. From
                 release 1.1, each counter cleared alone and together, clears moved
                 across counted events, and a clear in a burst of discards
   boundaries    Front-end delay with a matching SAMPLE_DELAY, sweeps of very different
                 power, uplink-downlink-uplink, varying lengths, a disagreeing strobe
   search        Late and ignored requests, last swept beam read first, repeated sweeps,
                 install at the next strobe, search_cycles
   leakage       Four similar subarrays with two users, a = b excluded, LEAK_WEIGHT
                 changing the winner
   schedule      SCHED_LEN of 70 over several wraps, SYM_COUNT load, an early strobe
   tables        Table and weight rewrites, staged codebook rows, reset values, SLVERR,
                 and from release 1.1 the new ID and COUNTER_CLEAR's decode
   ============  =========================================================================

11.2 Targets and checks
-----------------------

The specification's targets and the check that covers each are listed below.
Sign-off is run by ``make signoff`` from a clean checkout, and CI runs the
lock, design and bench checks, the flow through global placement, the
equivalence of its netlist, the early sign-off and the floorplan check. The
figures of these checks are recorded in runs/ and replace the estimates of
this plan.

.. table:: Targets

   ==========================================  ===============================  =====================================
   Target                                      Limit                            Check
   ==========================================  ===============================  =====================================
   Setup and hold, both modes                  1.0625 GHz at SS, hold also at   Sign-off timing at the slow and fast
                                               FF, 5% OCV                       corners, after routing
   Port budgets                                Section 6                        Sign-off timing
   core_clk insertion delay                    At most 350 ps to every flop     Trunk report
                                               and SRAM
   Skew in each domain                         At most 80 ps, gated branches    Trunk report, sign-off clocks
                                               included
   Regional gates                              At least 5, with at least 75%    Trunk report
                                               of core_clk flops behind them
   Idle power                                  At most 18% of full-load         Power script on the workload
                                               standard-cell power              windows
   SLVT share                                  At most 25% of cells             Cell count script
   Static IR drop                              At most 3% per rail, SRAMs at    Sign-off grid and drop
                                               3 mW
   Layer rate, strobe latency, search time     Interface Specification,         Testbench figures
                                               section 9
   Macro area                                  At least 11,586 um2              Sign-off goal
   Starting utilization, placed                Section 8.1                      Floorplan check on the floorplan
   utilization, height over width                                               and the placed design
   Reset                                       No control output unknown        Four-state reset simulation
                                               after reset
   Scan chains                                 Every chain shifts a pattern     Scan shift simulation
   Function on netlists                        Testbench passes                 Sign-off gate-level simulation from
                                                                                random starts and from all ones
   ==========================================  ===============================  =====================================

12. Release 1.1
===============

12.1 Change
-----------

Release 1.1 adds the COUNTER_CLEAR register and reads ID as 0x0BCC0002
(Interface Specification, sections 7.4 and 10). It is made as an ECO on the
routed database of release 1.0, which keeps the block's pins, outline and
placed cells. The RTL, reference model and testbench of release 1.0 stay as
they are, and release 1.1's changes to them are a patch in eco/ that make
applies to a copy under build/eco/source. The registers that the change adds
or alters are listed below.

.. table:: Registers of the change

   ==============================================  =====  ==================  =========================================
   Register                                        Bits   Clock               Change
   ==============================================  =====  ==================  =========================================
   u_table_access/counter_clear                    5      table region        New, a one-cycle clear pulse per counter
   u_sample_fifo/drops_since_clear                 16     core_clk, ungated   New, FIFO_DROPS since the last clear
   u_sample_fifo/drop_clear_waiting                1      core_clk, ungated   New, a clear that waits for the hold
   discard_count, boundary_errors,                 64     core_clk, ungated   Clear input added
   strobes_ignored, ignored_count
   u_table_access/read_data, error                 17     table region        New ID, FIFO_DROPS read, 0x0044 mapped
   ==============================================  =====  ==================  =========================================

Every counter already ran on the ungated core_clk branch, so a clear reaches
it whatever the regional gates do. The clear pulse leaves the table region in
the cycle in which the gate is open for the access. Two choices keep the new
paths within a cycle at the ECO's placement. Each counter takes its events
through the adder as in release 1.0 and the clear selects after it, so the
event's path gains one multiplexer. FIFO_DROPS is kept as its own count in
the read side, which steps with the synchronized copy and is found on the
Gray code, so the register read path is a register as in release 1.0 and no
subtractor sits between the FIFO and the read multiplexer. The count equals
the copy less its value at the clear, because the copy steps by one at most
in a core cycle outside the reset hold (adc_clk runs at less than half of
core_clk).

12.2 ECO flow
-------------

The ECO starts from the routed, filled release 1.0 database, which make
rebuilds from the committed files. Each step is a make stage, listed below.

.. table:: ECO stages

   ===============  ========================================================================
   Stage            Work
   ===============  ========================================================================
   eco-source       Copy of rtl/, model/ and tb/ with the patch applied
   eco-synth        Synthesis of the copy with the same script and constraints
   eco-place        Connectivity of both netlists and of the layout; the patch derived by
                    script; new registers, copied gates and spare cells placed in free rows
                    with every release 1.0 cell locked; dead gates swept; a register by
                    register proof against the new netlist, repeated until it holds
   eco-route        Detailed routing of the changed nets only
   eco-repair       Timing repair on extracted wires of the new cells alone, routing of
                    what it changed, antenna repair and filler cells
   eco              Final database, DEF, netlist, SPEF and GDS of the ECO variant
   ===============  ========================================================================

The patch is derived from the two netlists. Registers keep their names
through synthesis, so every register input, clock gate enable, SRAM input and
output port is compared by simulating its fan-in cone on random patterns,
with registers, ports and SRAM outputs as inputs. Where a cone differs, the
new netlist's cone is copied into the layout. A gate of it whose function the
layout already has is not copied but connected, found by equal structure or
equal simulated value. The layout's own net names cannot be used for this,
since repair has put inverters into nets and moved loads behind them. The
patched layout is then proved equal to the new netlist register by register.
Points that simulation passed but the proof finds different, such as a read
of one register address, are forced into the next round, whose cones are
copied with structural matching only. Gates that drive nothing once the
changed inputs are rewired are swept, with their repair buffers.

New registers are scan flops. Each takes the clock leaf and scan enable of a
nearby flop behind the same clock root as a register that shares its clock
in the new netlist, with at most two new loads on any leaf or enable net, and
goes ahead of that flop in its chain. Repair may size the copied gates and
the new registers and buffer the nets that reach them. Every other cell and
net is held by dont_touch and every other cell is locked in place.

12.3 Spare cells
----------------

The spare cells allow a later logic fix to be made in metal alone. They are
placed in the free rows during the ECO, after the patch, so that no cell of
either release moves. Each cluster holds the cells listed below, enough for
a gated term, a counter bit with its flop, or a select.

.. table:: Spare cluster

   ========================  =====  ==========================================
   Cell                      Count  Use
   ========================  =====  ==========================================
   INVx1_ASAP7_75t_R         2      Inversion, select complement
   INVx2_ASAP7_75t_R         1      Inversion with drive
   BUFx2_ASAP7_75t_R         1      Buffer, delay
   NAND2x1_ASAP7_75t_R       2      Gating terms
   NOR2x1_ASAP7_75t_R        2      Gating terms
   AOI22x1_ASAP7_75t_R       1      AND-OR terms
   OAI22x1_ASAP7_75t_R       1      OR-AND terms
   AO22x1_ASAP7_75t_R        1      2:1 multiplexer with a spare inverter
   XOR2x1_ASAP7_75t_R        1      Counter and compare bits
   DFFHQNx1_ASAP7_75t_R      2      State
   TIELOx1_ASAP7_75t_R       1      Holds every input of the cluster low
   ========================  =====  ==========================================

The kit has no 2:1 multiplexer cell, so AO22 serves with an inverter. The
cells are RVT, because a spare cell is not on a critical path when placed
and RVT adds least leakage and nothing to the SLVT share. Every input, the
flops' clock included, is tied low through the cluster's tie cell, and the
outputs are left open. The spare flops are not scan flops, so the chains and
the scan check are unchanged, and they are dont_touch so that repair does not
use or remove them.

About 1% of the block's 74,300 placed logic cells are spares. The clusters
stand on a regular grid of 6 by 11 points, 24.3 um apart across and 24.5 um
apart up the core, so that every point of the core away from the macros is
within about 25 um, counted along x and y, of a cluster. Grid points within
3 um of a macro are left out, which leaves 34. Four more clusters sit 6 um
from the centre of each block where logic changes are likeliest: the register
block (table access and AXI slave), symbol control, the sequencer and the
search. That is 50 clusters of 14 cells, 700 cells (0.94%), with 50 tie
cells. ``make spare-list`` lists every spare cell with its place.

13. Release 1.2
===============

13.1 Change
-----------

Release 1.2 makes SER_STATUS_STICKY write one to clear and reads ID as
0x0BCC0003 (Interface Specification, sections 7.5 and 10). The base layers of
release 1.1 are taken as ordered, so the change is made in metal and vias
alone, with the spare cells of section 12.3. Its RTL is written for that.
The clear keeps its pulse, u_table_access/ser_sticky_clear, and takes its
mask from the write data register of the AXI slave, u_axi_regs/write_data,
which holds the accepted data from acceptance until the access is done. So
each sticky bit's next state gains one term and the block no register:

    ser_status_sticky <= (ser_status_sticky & ~(ser_sticky_clear ? mask : 0)) | ser_status_sample

The read of ID changes one bit of the register read path. No spare flop is
used, so the clock tree and its report are unchanged. The patch to release
1.1's RTL, model and testbench is eco/release_1_2.patch, applied by make to
a copy under build/metal/source.

13.2 Metal-only ECO flow
------------------------

The ECO starts from the routed, filled release 1.1 database, which make
rebuilds from the committed files, and ends in the routed, filled release
1.2 database. Each step is a make stage, listed below.

.. table:: Metal ECO stages

   ==============  =========================================================================
   Stage           Work
   ==============  =========================================================================
   metal-source    Release 1.1's sources with the patch applied in a copy
   metal-synth     Synthesis of the copy with the same script and constraints
   metal-place     Patch logic derived from the two netlists, mapped onto the spare cells'
                   types, each gate given the nearest free spare of its type, spares wired
                   into the database, and a register by register proof against the new
                   netlist, repeated with its counterexamples until it holds
   metal-route     Routing of the changed nets, with every other net held as it is
   metal           Final database, DEF, netlist, SPEF and GDS of the metal variant
   ==============  =========================================================================

For each point whose function differs, the script first looks for one input
pin in the point's old cone that can take one signal, as it is, inverted, or
ORed or ANDed with the pin's own signal, and so give the point its new
function. The signal is a layout net where one fits, and a cone copied from
the new netlist otherwise. A pin's signal is replaced whole only by a net of
the new cone, and a layout net is taken only if it depends on nothing but
the leaves of the point's old and new cones. These rules matter because the
choice rests on random simulation: for the ID bit, where old and new differ
in few patterns, unrelated read-path nets fitted the patterns until they
were ruled out. The script therefore seeds the simulation with patterns in
which a point's change shows, and with each counterexample of the proof.
For the sticky bits the pin is the clear input of each bit's gate, which
takes the NAND of the clear and the bit's write data. For the ID bit it is
the immediate-value input of the read data multiplexer, which takes the OR
of its old signal and the existing decode of address 0. A point that fits
no pin gets the new netlist's cone, as in release 1.1.

Synthesis maps the patch logic onto the nine spare cell types alone. Gates
are placed by their pins, the scarce types first, and each takes the free
spare of its type nearest its place. An inverter or buffer that feeds spares
in several clusters is copied into each, because one INVx1 driving sixteen
gates across eight clusters gave a 538 ps slew against the limit of 320 ps.
Used spares leave their tie net, and an input that a mapping leaves open is
tied again. No cell is added, removed, moved or resized.

The router rips up and moves neighbouring wires, whatever their wire type.
The changed nets are therefore routed in a scratch session read from the
DEF, in which every other net is made special with its shapes as special
wires, so that the router sees them as obstructions only. The changed nets'
wiring is then spliced into the patched DEF, and every other net keeps its
release 1.1 wiring byte for byte.

13.3 Spares and masks
---------------------

The change takes 27 of the 700 spare cells: 16 NAND2 and 9 inverters for the
sticky bits, and one NOR2 and one inverter for the ID bit. Eight of the
inverters make the clear's true polarity, one in each of the eight clusters
that hold the NAND2 gates, and one inverts a write data bit whose layout net
has the other polarity. Only two NAND2 gates stand in each cluster, so
the sixteen bits reach from cluster 3 to 46, up to about 45 um from their
registers. Setup and hold stay at release 1.1's margins.

Every signal metal and via layer, V1 to M7, is touched, 12 masks. Most new
wires are on M2 to M5, but the changed nets include the write data bits,
which release 1.1 routed on M6 and M7. The router cannot add a branch to a
routed net, so each such net is routed anew and its upper-layer wires are
removed. A next spare plan should hold more gates of the commonest types
(NAND2, inverter) in each cluster, so that a bus-wide change stays within a
few clusters, and a fix that is to stay off the upper masks needs its taps
on nets that are routed below M6, or a router that keeps a net's wires and
adds the branch.

14. Release 2.0
===============

14.1 Change
-----------

Release 2.0 is the next base-layer revision of the block and recovers power.
Its function is release 1.2's, and only ID changes, to 0x0BCC0004
(Interface Specification, section 10). It keeps release 1.0's outline, pins
and macro places and every target of the specification, and it is placed
and routed anew from its own synthesis. Each SRAM macro gets a clock gate of
its own, and the standard cells lose what section 14.3 finds worth taking.
The patch to release 1.2's RTL and reference model is eco/release_2_0.patch,
applied by make to a copy under build/lp/source. The testbench is release
1.2's, unchanged.

14.2 Where the power goes
-------------------------

Sign-off's power figure is the whole sustained workload at the typical
corner, with the macros' Liberty power and the specification's 3 mW added
for each SRAM. Release 1.2 reads 88.71 mW, made up as listed below
(runs/power_breakdown.txt gives the units, branches and macros).

.. table:: Release 1.2 power over the whole workload

   ===================================================  ========
   Part                                                 mW
   ===================================================  ========
   13 macros, 3 mW each added                           39.00
   13 macros, Liberty: clock pin, 1.345 pJ an edge      37.15
   13 macros, Liberty: leakage                          1.68
   Standard cells                                       10.88
   Total                                                88.71
   ===================================================  ========

The macros' Liberty charges 1.345 pJ for each edge of the clock pin, accessed
or not. On the ungated core_clk (section 4.2, rule 6, as it stood in release
1.2) that is 13 x 1.345 pJ x 2 x 1.0625 GHz = 37.2 mW, which the run
confirms. The macros are accessed in few cycles: in the workload each bank
is accessed in 12 of 20,745 core cycles, the schedule in 66 and each
codebook in 41.

Of the standard cells, the combiner takes 5.47 mW and the clock tree and
repair buffers at the top level 3.38 mW. In the load window of the project's
idle-power check (15.05 mW of standard cells), the four complex multipliers
take 7.53 mW, the comb region's clock branch 1.57 mW of leaf buffers, and
all flops 5.46 mW. Leakage of all standard cells is 0.15 mW, 0.12 of it in
SLVT cells. A sample vector arrives in 46% of core cycles, and each takes
two issue cycles on the four multipliers, so the multipliers work in 92.5%
of cycles in a data symbol.

14.3 Power plan
---------------

Each recovery, its expected saving from the breakdown, its cost and its
measure are listed below.

.. table:: Power recoveries

   ==============================  ===============  ==================================  ================================
   Recovery                        Expected saving  Cost                                Measured by
   ==============================  ===============  ==================================  ================================
   A gate for each SRAM            37 mW of the     13 ICGx4 cells, enables timed to    sign-off power, make sram-clock,
                                   whole workload   the gate by its macro, the SRAM     trunk report
                                                    branch balanced at the macro pins
   Multipliers: three products     about 1 mW at    A 17-bit sum ahead of each          make idle-power's load figure,
   in place of four, each stage    load             product; 9 of 321 flops fewer per   make comb-stage
   and the slot clocked only when                   multiplier; five gates under the
   it loads                                         comb gate, whose trees are built
                                                    ahead of the comb branch
   Leakage by threshold            at most 0.12 mW  Slack on the swapped paths, and     not taken
                                                    the east margins (Design Review,
                                                    row 34)
   ==============================  ===============  ==================================  ================================

The five regional gates stay, with the same share of core_clk flops behind
them. Of the register groups that load in few cycles, the largest at load is
the multiplier pipeline, and it works in 92.5% of a data symbol's cycles. Its
weight operands and later stages therefore take their clock on every issue
and tag, and only the sample operands and the slot, which both issues of a
vector share, load at the take alone. A gate keyed to the vector's arrival on
the whole pipeline would give wrong layer samples (Design Review, row 32).
The three-product form is exact in integers: with a, b the sample's parts
and c, d the weight's, re = c(a + b) - b(c + d) and im = c(a + b) + a(d - c).
The weight sums c + d and d - c are formed ahead of the operand registers
from weights that hold still for whole symbols.

The five multiplier and slot gates sit below the comb gate and hold no
register with a reset, so they open only when their stage loads (section
4.2, rule 3). Their nets get trees of their own before the comb branch is
built, so that the branch takes each gate as a sink with its subtree's delay
and the gated flops stay within the branch's skew. The judgement of each
recovery, with the figures of every layout tried, is in run record r15.

14.4 SRAM gates
---------------

Each wrapper holds its gate as u_gate (a bcc_clock_gate). The gate's ENA is
the wrapper's enable, the same signal that with scan_en low is the macro's
chip enable, and its SE is scan_en. An edge reaches the macro exactly at an
edge that reads or writes it, and in scan shift every SRAM gate is open
while the chip enables are held low. Read data is used only in the cycle
after a read (section 4.2, rule 6).

The gates' clock pins hang on the SRAM branch of the core_clk trunk, which
release 1.0 gave the macro pins. Each gate stands beside its macro's clock
pin, so its output net is a few microns long and needs no tree, and its
enable is timed against a clock that arrives with the macro's. The branch is
measured and balanced at the macro pins, so its delay stages absorb the
gate, the macro pins keep their arrival and hold into the macro inputs is
unchanged. The trunk report lists each SRAM gate with its insertion, skew
and enable slack.

14.5 Spares and layout
----------------------

The base layout of release 2.0 places its own spare cells after detailed
placement, in 50 clusters of 18 cells and a tie: four INVx1, one INVx2, one
BUFx2, four NAND2, two NOR2, AOI22, OAI22, AO22, XOR2 and two flip-flops.
Release 1.2's fix took 16 NAND2 and 10 inverters, and with two NAND2 in a
cluster its sixteen bits spread over eight clusters (section 13.3), so each
cluster now holds four of each. The spare flip-flops are not in the scan
chains. A fix that is to stay off the upper masks still needs its taps on
nets routed below M6.

The leakage of the standard cells is 0.15 mW at the typical corner, so no
threshold swap was made. Release 2.0 has no spare clock gate, so a later
gate is a base-layer change.


15. Release 3.0
===============

15.1 Grade
----------

Release 3.0 is the 1.2288 GHz grade of release 2.0, for radio units whose
PLL runs at 2.5 times the 491.52 Msps sample rate. Its function is release
2.0's, and only ID changes, to 0x0BCC0005 (Interface Specification, section
10). It plugs into release 2.0's socket: the same outline, pins, pin order
and macro places. Release 2.0 stays the 1.0625 GHz grade. The patch to
release 2.0's RTL and reference model is eco/release_3_0.patch, applied by
make to a copy under build/hs/source, and the testbench is unchanged.

The clocks of the two grades are listed below. Every port budget keeps its
share of the period, and every other target of the specification holds at
both.

.. table:: Clocks of the two grades

   ==========  ================  ================  ==========================
   Clock       1.0625 GHz grade  1.2288 GHz grade  Relation
   ==========  ================  ================  ==========================
   core_clk    941.176 ps        813.802 ps        Radio PLL
   cfg_clk     1,882.353 ps      1,627.604 ps      core_clk divided by 2
   adc_clk     2,034.505 ps      2,034.505 ps      Asynchronous
   ser_vclk    941.176 ps        813.802 ps        250 ps source latency
   ==========  ================  ================  ==========================

The constraints hold both grades. SPEED_GRADE set to hs selects the 1.2288
GHz periods and budgets in the functional SDC, and the shift SDC is the same
for both. The layout of release 3.0 is the flow variant hs.

15.2 Where the time goes
------------------------

Release 2.0's routed database, rebuilt from its sources, was timed at 813.8
ps in both modes (make path-classes, setup at SS and hold at FF, each mode
and corner in a session of its own). Its failing endpoints are listed below
by class. Every class not listed passes, the closest being sym_strobe at
+4.4 ps, scan_out at +28.2 ps and the regional gates' enables at +53.9 ps.
Hold passes in both modes, at +5.1 ps on the cw outputs (func) and +7.2 ps
on ser_status (shift).

.. table:: Release 2.0's layout at 813.8 ps, failing setup endpoints (func, SS)

   ====================================  ========  =========  ==========
   Class                                 Failing   Endpoints  Worst (ps)
   ====================================  ========  =========  ==========
   Register to register, combiner        367       3,168      -104.1
   Register to register, measurement     461       2,739      -95.2
   Register to register, search          1,105     9,803      -86.2
   Register to register, sample path     2         176        -49.3
   Output cw (east)                      513       513        -40.0
   cfg_clk to core_clk                   10        1,069      -18.6
   Input ser_status (east)               7         16         -16.1
   Register to register, symbol control  2         208        -4.9
   ====================================  ========  =========  ==========

The register classes are the multipliers' product registers, the
accumulators' sums and the search's nibble products, all on logic that
release 2.0's synthesis sized for 941 ps. Synthesis of the same RTL at
813.8 ps meets the period by its own estimate of the layout, with the
latest path in the search's ranking, so no register stage is added and
every latency of the Interface Specification stays as it is. The cfg_clk
paths end in the table access's read data, and the sample path's in a
16-bit drop counter.

15.3 East interface
-------------------

A cw output must not change before 258 ps after the core_clk pin edge at
FF (the serializer's 250 ps latency, its -250 ps hold bound at the pin and
8 ps of uncertainty) and must settle by 813.8 - 279 - 28 = 506.8 ps at SS.
At 941.2 ps the upper bound was 551.2 ps. The path is the clock insertion
to the port register, clock to output, and the output stage, as listed
below for the worst setup and the worst hold output of release 2.0's
layout.

.. table:: East output paths of release 2.0's layout at 813.8 ps

   ====================================  ===============  ===============
   Part of the path                      cw_data[340] SS  cw_data[166] FF
   ====================================  ===============  ===============
   Pin, root buffer                      33.0             15.4
   Two delay stages ahead of seq gate    58.5             25.6
   seq gate (ICGx4, RVT)                 34.0             14.1
   Tree, four levels                     167.5            93.6
   Insertion at the register             293.0            148.7
   Clock to output, inverter             95.6             33.9
   Hold stages and output buffer         158.2            80.5
   Arrival at the pin                    546.8            263.1
   Bound                                 506.8 (max)      258.0 (min)
   ====================================  ===============  ===============

Every part of the path grows by about 2.1 times from FF to SS, so the
whole does too. The window between the bounds allows 506.8 / 258.0 = 1.96
times at zero margin. A shorter insertion alone cannot meet it: 35 ps less
insertion at SS is about 17 ps less at FF, and the hold stages that make it
up at FF cost 35 ps at SS again. The path must instead grow less from FF to
SS. SLVT cells and large cells driving real loads grow least (about 1.5 to
1.7 times in the kit's tables, against 1.8 to 2.3 for lightly loaded RVT
buffers and gates), so the clock path of the port registers is built from
them. With a clock path that grows 1.74 times, a 335 ps insertion at SS
gives 192 ps at FF, and the output stage closes the rest of the window.

15.4 Timing plan
----------------

Each fix, its expected gain, its cost and its measure are listed below.
The gains of the clock fixes come from swapping the cells of release 2.0's
routed database in a timing session at 813.8 ps (worst cw setup and hold
slack, each swap on top of the one before). Together they move the sum of
the worst setup and hold slack from -34.9 to +16.4 ps, which the east hold
stages then share out. Register flops in SLVT x4 were tried the same way
and lost 1.4 ps of setup and 9.7 ps of hold, so the port registers stay as
repair sizes them.

.. table:: Timing fixes of release 3.0

   ==============================  =====================  =============================  ============================
   Fix                             Expected gain          Cost                           Measured by
   ==============================  =====================  =============================  ============================
   Synthesis and repair at 813.8   Register classes met   More and larger cells, more    make path-classes at each
   ps, no added register stage     (worst -104.1 ps)      SLVT                           layout; sign-off slack
   Clock gates in SLVT             cw setup +13.1 ps,     24 gates in SLVT               sign-off slack, trunk report
                                   hold -3.2 ps
   Clock tree buffers in SLVT      cw setup +28.8 ps,     About 620 buffers in SLVT,     trunk report, SLVT share
                                   hold -7.5 ps           their leakage
   Branch delay stages as          cw setup +25.8 ps,     Larger delay cells, about      trunk report
   BUFx12f in SLVT                 hold -5.7 ps           15 ps each at SS
   Hold repair in shift mode by    Shift hold met where   Hold buffers on shift paths,   sign-off slack in shift at FF
   the flow                        it stood on hand-      setup of their functional
                                   placed stages          paths
   East hold stages (unchanged)    Window split between   Stages on the cw outputs       sign-off slack
                                   setup and hold
   ==============================  =====================  =============================  ============================

Release 2.0's ser_status inputs got a hand-placed delay stage for their
hold in shift mode, because the flow repaired hold against the functional
constraints alone. Release 3.0 instead repairs hold against the shift
constraints too, in a session of its own after the clock tree, and the
hand-placed stage is left out. The stages ahead of the reset synchronizers
and the FIFO's synchronizers stay as in release 2.0. Setup in the
functional mode is repaired again at global routing.

The regional gates' enables kept +53.9 ps and the SRAM gates' +95.4 ps on
release 2.0's layout at 813.8 ps, so their placement beside the gates is
unchanged. The trunk report gives insertion, skew and enable slack per
region and per SRAM gate at 813.8 ps.

15.5 Layout
-----------

Only the seq branch needs the low factor, since only the port registers of
the east edge see both bounds. The first layout with every clock cell in
SLVT met the window but took 23.1% of full-load cell power in the idle slot,
because the ungated branches' trees and every delay stage ahead of a gate
switch in every cycle. The layout of release 3.0 (run record r18)
therefore has:

- the seq gate, the seq branch's tree and its nine delay stages (BUFx12f)
  in SLVT, every other gate in RVT and every other tree in LVT, with BUFx2
  delay stages;
- the delay stages of each gated branch below its gate, where they switch
  only while the region works;
- no tree built to end later for hold, so that the branch delay stages do
  all the waiting and the ungated branch keeps fewer buffers;
- hold repaired in shift mode after the tree, and a buffer put back at each
  data input whose buffer repair took out.

The seq branch's clock path grows 1.65 times from FF to SS (1.97 in
release 2.0), with 329.6 ps of insertion at the worst cw register at SS.
The east outputs keep +8.0 ps of setup and +6.7 ps of hold in the flow's
timing, and the idle slot takes 17.9% of full-load cell power.

16. Release 4.0
===============

16.1 Change
-----------

Each radio unit carries two blocks, so release 4.0 makes the block smaller
at its own clocks. It is release 2.0's function at the 1.0625 GHz grade,
with ID 0x0BCC0006 (Interface Specification, section 10), all 13 SRAM
macros at full size and every limit and target of release 2.0, in a die of
at most 34,228 um2 (85% of the 40,268.8 um2 of releases 1.0 to 3.0). Only
the outline and the pin places change. Each port stays on its edge in
release 2.0's order along it. The patch to release 2.0's RTL and reference
model is eco/release_4_0.patch, applied by make to a copy under
build/ar/source, and the testbench is unchanged. The layout is the flow
variant ar, placed and routed anew from its own synthesis.

16.2 Area budget and outline
----------------------------

The budget is taken from release 2.0's routed layout (run 9, rebuilt byte
for byte in run 11), whose standard cells are listed below by kind with the
same count for release 4.0's layout (run 12, record r27). Port buffers are
the buffers at the ports, hold buffers those that hold repair added, most of
them at the macro inputs.

.. table:: Cell area by kind, routed layouts

   ==================================  ======  ==========  ======  ==========
   Kind                                2.0     Area (um2)  4.0     Area (um2)
   ==================================  ======  ==========  ======  ==========
   Logic of synthesis and its repair   51,097  5,358.3     52,033  5,439.2
   Flops, scan flops included          10,920  3,988.8     10,920  3,989.9
   Hold buffers                        6,660   526.0       6,220   488.4
   Taps                                5,916   172.5       5,213   152.0
   Clock tree buffers and gates        599     146.5       634     151.8
   Setup repair buffers                2,126   135.6       1,870   121.6
   Spare cells and ties                950     102.8       836     90.5
   Port buffers                        802     60.1        805     59.3
   Standard cells                      79,070  10,490.5    78,531  10,492.8
   13 SRAM macros                      13      11,587.0    13      11,587.0
   Total                                       22,077.5            22,079.8
   ==================================  ======  ==========  ======  ==========

Release 2.0 ended at 56.1% of its core. At 66% the same cells need a core
of 22,077.5 / 0.66 = 33,451 um2. The macros fix the width (section 16.3),
so the core is as wide as they need and as short as the area allows: 2,512
sites of 0.054 um by 911 rows of 0.270 um, 135.648 x 245.970 um (33,365.3
um2), inside the same 1.08 um margin. The die is 137.808 x 248.130 um,
34,194.3 um2, which is 84.9% of release 2.0's and 33.7 um2 under the goal.
Height over width is 1.813 for the core and 1.801 for the die, inside 1.80
to 2.20. One row more would put the die at 34,231.5 um2, over the goal, so
the outline has no row to spare.

The outline limits of the floorplan check for release 4.0 are listed below
with the figures of run 12. The starting utilization is held to one point
either side of its figure, as in section 8.1, and the band after placement
is the starting band raised by 1.0 to 2.0 points (placement added 1.55
points).

.. table:: Outline limits of release 4.0

   ===========================  ========  ==============  ===========================
   Figure                       Measured  Limit           Checked on
   ===========================  ========  ==============  ===========================
   Starting utilization         62.35%    61.5% to 63.5%  Floorplan
   Utilization after placement  63.90%    62.5% to 65.5%  Placed design
   Core height / width          1.813     1.80 to 2.20    Floorplan and placed design
   Die height / width           1.801     1.80 to 2.20    Floorplan and placed design
   ===========================  ========  ==============  ===========================

The spare plan of release 2.0 (clusters of 18 cells and a tie on a 6 x 11
grid, plus four by the blocks where logic changes are likeliest) gives 44
clusters on this outline, since six more grid points fall on macros: 792
spare cells and 44 ties, 1.24% of the 64,082 logic cells that the spare
step counts (1.41% in release 2.0).

16.3 Macros and channels
------------------------

The macros keep release 2.0's arrangement, which follows the data flow:
the eight measurement banks at the north-west, in two column pairs whose
pins face a common channel, beside the measurement and search logic below
them, and under a 12.96 um strip for the register block at the north edge;
the four codebooks as a 2 x 2 block flush with the east edge, whose columns
face a channel that holds the read registers and the east port registers
between the sequencer and the east pins; and the schedule table above the
codebooks, flush east. The sample FIFO, symbol control and the trunk root
stay at the middle of the west edge, the combiner in the south half, and
the layer pins at the middle of the south edge.

Each channel is sized from the pins of the macros that face it, with room
for about five hold buffers (0.09 um2) at each input and a register (0.36
um2) at each output, at half density, plus 4 um for the pins' escape and
the row halo on both sides. The rule gives 10.8 um for the bank channels and
12.96 um for the codebook channel; snapped to the 0.432 um grid of the macro
origins they come out as listed below. The macro pins enter the channel on
M4, and the signals leave it along the channel on M3, M5 and M7.

.. table:: Channels of release 4.0

   ===============  ======  ======  ================  =================  ==================
   Channel          Width   Height  Macro pins        Cells (um2)        Tracks along it
                    (um)    (um)    facing it         planned            (M3, M5, M7)
   ===============  ======  ======  ================  =================  ==================
   Banks 0 to 3     10.496  86.16   4 x 139 = 556     4 x (33.3 + 23.0)  291, 218, 164
                                                      = 225              = 673
   Banks 4 to 7     10.928  86.16   4 x 139 = 556     as above           303, 227, 170
                                                                         = 700
   Codebooks        13.088  170.16  4 x 267 = 1,068   4 x (62.1 + 46.1)  363, 272, 204
                                    and 513 port                         = 839
                                    registers         plus 513 x 0.36
                                                      = 617
   ===============  ======  ======  ================  =================  ==================

Each bank faces its channel with 74 inputs and 64 outputs (256 outputs for
the four banks of a channel), and each codebook with 138 inputs and 128
outputs. The straps of the power grid take about a fifth of M7 and a
twentieth of M5 along each channel, so each channel keeps more tracks along
it than there are macro pins facing it. The codebook outputs and the 513
east port registers' outputs cross the east codebook column on M4 and M6,
whose tracks over a 42 um macro row number 875 and 656.

The core is 10.152 um narrower than release 2.0's. The bank block (4 x
16.72 + 2 x 10.80 = 88.48 um) and the codebook block (2 x 16.72 + 12.96 =
46.40 um) overlap in height from y = 148.08 to 183.12 um, where the banks'
lower row meets the codebooks' upper row, and together need 134.88 of the
135.648 um. What moved from release 2.0 is therefore:

- the codebook block and the schedule table, 10.368 um closer to the banks:
  the west codebook column's back abuts the east bank column's back (0.128
  um apart), where release 2.0 had a 10.5 um strip of logic between them.
  Both backs carry no pins, so no channel is lost. Below y = 148 um the
  strip is still there, as the logic area west of the codebooks;
- the banks 24 um lower and the codebooks as in release 2.0, each at its
  own edge: the banks under the north strip and the codebooks 12.96 um
  above the south edge;
- the pins of section 16.4.

A taller and narrower outline would have to stack the two blocks, which
takes 86.2 + 12.96 + 10.8 + 170.2 = 280 um of height, more than the 246 um
that the area allows at any width that holds them side by side.

16.4 Pins and port cells
------------------------

The pins keep their edges and their order along each edge. West and east
pins are on M4 and north and south pins on M5, as in release 2.0. On the
shorter edges the pitches are listed below, from runs/socket_4_0.txt (make
socket-pins) beside release 2.0's.

.. table:: Pins by edge, releases 2.0 and 4.0

   ======  ====  =====  ================  ==========  ================  ==========
   Edge    Pins  Layer  Span, 2.0 (um)    Pitch, 2.0  Span, 4.0 (um)    Pitch, 4.0
   ======  ====  =====  ================  ==========  ================  ==========
   West    135   M4     81.47 to 190.72   0.815       69.47 to 145.79   0.570
   East    529   M4     8.22 to 251.63    0.461       8.17 to 192.01    0.348
   South   35    M5     54.54 to 93.42    1.144       49.50 to 88.33    1.142
   North   136   M5     4.52 to 143.53    1.030       4.48 to 133.36    0.955
   ======  ====  =====  ================  ==========  ================  ==========

Release 3.0's timing models read hold up to 9.5 ps optimistic on
scan_in[6] and 5.5 ps on ser_status[0], because each drove a long wire
that a model lumps into pin capacitance (Integration Notes, section 7.5).
In release 4.0 every input drives one buffer and every output is driven by
one, placed at the free site nearest its pin right after placement's
repair, and kept from later repair together with the net between pin and
cell. Release 2.0 ran the upper sample pins beside the banks and the
serializer status behind the schedule table, where no cell can sit at the
pin, so in release 4.0 the upper sample pins end 2.16 um below the banks
and the serializer status lies between the codebooks' top and the schedule
table.

Placement steps a cell inward past any macro or halo in its way. For the
two pins that lie beside a halo but not beside its macro (rx_valid below
the banks, ser_status[15] below the schedule table) that left the cell 19.2
and 12.2 um inside. A scripted stage on the routed database (port_eco.tcl,
before the fill cells) therefore moves every port's cell that lies more
than 5 um farther from its pin than the nearest free site at it, legalizes
it with every other cell locked and routes its nets again. In run 12 it
moved those two cells, the drivers of cw_data[7] to cw_data[13], whose pins
lie below the codebooks, and cfg_clk's first delay stage, which the tree
step had put 21.6 um inside (release 2.0: 6.3 um), to 7.7 um.

``make port-cells`` measures the distance from each pin to its cell on the
final layout and fails a cell more than 5 um beyond the nearest free site
(behind the macros where they stand at the edge, behind the root inset for
a clock). On the final layout of run 12 every data port's cell lies within
3.2 um of its pin but those of the cw outputs behind the east codebook
column. Their
drivers, the east port registers' output buffers, stand in the codebook
channel at the height of their pins, 20.6 to 25.2 um from them (median
21.3 um, release 2.0 20.9 um), since the column and its halo take 20.3 um;
the 14 cw pins below the codebooks have theirs within 4.1 um. The two
constant outputs (s_axi_bresp[0] and s_axi_rresp[0]) are driven by tie
cells 1.0 um from their pins, and the four unread address inputs drive
nothing. core_clk drives the trunk's root 6.7 um inside its pin. adc_clk
drives the first delay stage of each of its two branches, the ungated flops
and the FIFO storage, both about 5 um inside, since the branches are
balanced apart. The models of run 12 match the routed block within 0.7 ps
at every port (Integration Notes, section 7.5).

16.5 Power grid
---------------

The grid keeps release 2.0's layers, widths and pitches: rails on M1 and
M2, straps on M5, M6 and M7 at 5.4 um, and 2.0 um straps on M8 and M9 at
21.6 um, with M5 straps over each macro's M4 rails. The narrower die holds
six VDD and seven VSS straps on M9 (seven of each in release 2.0). The
chip's bump array is release 2.0's. Its two VDD bumps on the strap at x =
137.28 um lie inside the 137.808 um die but beyond the core, which ends at
x = 136.728 um, and the grid ends with the core, so no strap lies under
them. That leaves 15 VDD and 18 VSS bumps on the block's straps.

The block draws the same current as release 2.0 (50.6 mW, 39 mW of it in
the SRAMs at 3 mW each, about 72 mA at the typical 0.70 V) from 15% less
area. The static drop is set by the current that each bump carries and by
the strap length from bump to cell, which the bump pitch fixes, so it
follows the current per bump. VDD carries 13% more per bump (17 bumps to
15) and VSS as much as before. From release 2.0's 1.19% (VDD) and 0.89%
(VSS) in run 9, the estimate is 1.35% and 0.89%, against 3% for each rail
(21.0 mV at 0.70 V, the corner at which sign-off reads the drop). Run 12
measured 1.23% and 0.96%, the worst VDD point at the schedule table, beside
the missing bumps, and the worst VSS point at the bank clock buffers.

16.6 Clock trunk
----------------

The trunk and the branches are release 2.0's: the root 6 um inside the
core_clk pin at the middle of the west edge, the five regional gates and
the SRAM gates in the wrappers, trees built per branch with LVT buffers and
the SRAM clock pins hung on their gates after the tree. The east port
registers lie about 107 um east of the root, 10 um closer than in release
2.0. The targets and release 4.0's figures (trunk report of run 12, slow
corner, functional mode) are listed below.

.. table:: Clock targets of release 4.0

   ======================================  =============  ==================
   Target                                  Limit          Run 12
   ======================================  =============  ==================
   Insertion delay, every flop and SRAM    350 ps at SS   321.9 ps (cfg_clk),
                                                          305.6 ps (core_clk)
   Skew, core_clk with gated branches      80 ps          24.6 ps
   Skew, adc_clk and cfg_clk               80 ps          17.2 and 7.4 ps
   Skew, scan_clk in shift                 80 ps          42.4 ps
   core_clk flops behind regional gates    75%            93.4%
   Enable slack, regional gates            positive       229.6 ps (meas)
   Enable slack, SRAM gates                positive       148.3 ps
   ======================================  =============  ==================

The east port registers launch the cw outputs, which must settle by 551.2
ps after the core_clk pin edge at SS (the block's 35% of the period, from
ser_vclk, less uncertainty; Integration Notes, section 3.2) and change no
earlier than 258 ps at FF. The seq branch, which clocks them, ends at 293.4
ps on average at SS and 172.3 ps at FF, 23.1 and 11.2 ps later than in
release 2.0 (270.3 and 161.1 ps, runs/trunk_report.txt), and grows 1.70
times from FF to SS (1.68 in release 2.0). The flow's post-route step
sizes the output stages to the window that is left: sign-off run 12 gives
the cw outputs +8.0 ps of setup at SS and +2.1 ps of hold at FF (release
2.0: +8.7 and +3.4 ps in run 9).

16.7 Layout
-----------

Release 4.0 has one outline and one placement (run record r26). The
layout was judged at placement (no overflow in the placer's route
estimate, 25.3% of the M2 to M7 resources used, setup met at ideal
clocks) and at global route (no overflow, setup +10.0 ps at SS), then
routed with no violation. A review of this section and of the layout
scripts against the first routed result found the three port cells far
from their pins and the ten scan_out nets not kept from repair (Design
Review, rows 45 to 52). The port ECO of section 16.4 moved the cells on
the routed database, so that the placement and tree stayed as they were.
Sign-off run 12 (record r27) gives +5.2 ps of setup, on ser_status[15]
(whose buffer the port ECO moved to its pin), +8.0 ps on the cw outputs,
and +2.1 ps of hold, on cw_data[193].

Hold is repaired by the flow in both modes: after the tree against the
functional constraints, and in a session of its own against the shift
constraints, which took the reset and FIFO crossing paths from -15.1 ps to
+15.0 ps with 51 buffers. The delay stages that the other layouts place by
hand ahead of the reset synchronizers and the FIFO crossings are left out
(SKIP_HOLD_STAGES). The east outputs' delay stages are still placed by the
flow's post-route step, which sizes them from the extracted slack.


17. Release 5.0
===============

17.1 Change
-----------

Release 5.0 holds each beam's 512-bit measurement entry in two 256x256
macros in place of the eight 256x64 banks of releases 1.0 to 4.0. Its
function, register map, AXI4-Lite behavior and results at the ports are
release 4.0's, and only the ID changes, to 0x0BCC0007 (Interface
Specification, sections 5.2 and 10). It plugs into release 4.0's socket:
the die of 137.808 x 248.130 um, the core from 1.080 to 136.728 um by 1.080
to 247.050 um, every pin where release 4.0's routed layout has it, and the
same clocks. Every limit and target of the block holds, with the macro area
and power bounds of the configuration bcc_wm (at least 11,555 um2 of macros,
at most 34.0 mW).

The RTL change is confined to the measurement unit and its SRAM wrapper.
Bank 0 holds words 0 to 7 of an entry and bank 1 words 8 to 15, each word
of 32 bits at bits 32w + 31 to 32w of its bank's 256-bit word, at the beam's
address. The entry write at the close of a sweep symbol writes both banks,
each with a whole 256-bit word from the 16 sum registers, so the macro
needs no write mask. The search reads both banks in one cycle, 512 bits as
before. A table read over AXI enables only the bank that holds the word
(table_word[3]) and takes the word table_word[2:0] from that bank's 256-bit
read data in the cycle after the read. Each wrapper (bcc_sram_256x256) has
its chip enable low in scan shift and one SRAM clock gate, so the block has
7 SRAM gates (two banks, four codebooks, one schedule table) where release
4.0 has 13.

The sources of release 5.0 are release 4.0's with the patch
eco/release_5_0.patch applied by make to a copy under build/wm/source (make
wm-source). The patch changes the RTL and the reference model, adds the
256x256 wrapper and the macro's simulation model, and removes the 256x64
wrapper. The locked testbench runs unchanged. The layout is the flow
variant wm, placed and routed anew from its own synthesis. In the Interface
Specification only the description of the measurement store and the ID
change.

17.2 Area and utilization
-------------------------

The macros of the two releases are listed below. Release 5.0 has 6 macros
fewer and 31.92 um2 less macro area.

.. table:: Macros of releases 4.0 and 5.0

   ==================  ===============  ===========  ===========  ==========
   Macro               Size (um)        Release 4.0  Release 5.0  Area (um2)
   ==================  ===============  ===========  ===========  ==========
   fakeram_256x64      16.72 x 42.00    8            0            702.24
   fakeram7_256x256    33.25 x 84.00    0            2            2,793.00
   fakeram_256x128     16.72 x 84.00    4            4            1,404.48
   fakeram7_256x32     8.36 x 42.00     1            1            351.12
   Total area (um2)                     11,586.96    11,555.04
   ==================  ===============  ===========  ===========  ==========

The standard cells are planned as release 4.0's (section 16.2, run 12),
10,492.8 um2 after routing, since only the measurement store changes. The
patch removes six SRAM gates (0.31 um2 each) and their chip-enable gates,
and the table read's word select stays a 16 to 1 choice of 32-bit words.
With the macros, release 5.0 is planned at 22,047.8 um2 (66.1% of the core)
against release 4.0's 22,079.8 um2.

The rows are cut 2.16 um around each macro (MACRO_ROWS_HALO_X and Y).
Cutting release 4.0's 911 rows as the flow does, at every row that the
macro and its halo reach, gives exactly release 4.0's 2,083 row segments
and 1,297,668 sites, 18,920.0 um2 of rows. The same cut around the two wide
banks gives 1,739 segments and 1,339,050 sites, 19,523.4 um2 of rows. The
cut area beyond the banks themselves is listed below.

.. table:: Row cut around the measurement store (estimate)

   ===========================  ==========  =========  ===============  ==========
   Store                        Macro area  Rows lost  Cut beyond the   Row
                                (um2)       (um2)      macros (um2)     segments
   ===========================  ==========  =========  ===============  ==========
   Eight 256x64, release 4.0    5,617.92    6,916.6    1,298.7          2,083
   Two 256x256, release 5.0     5,586.00    6,313.3    727.3            1,739
   ===========================  ==========  =========  ===============  ==========

The floorplan check measures the utilization as the area of every cell and
macro, taps included, over the whole core (33,365.3 um2), so the row cut
enters its figure only through the row-end cells. Every row segment has a
tap cell (0.029 um2) at each end, and release 4.0's 5,213 taps are 4,166
row ends and 1,047 taps inside the rows. 344 segments fewer take 688 row
ends (20.1 um2) away, while the taps inside the rows stay at about 1,047.
From release 4.0's 62.35% at the floorplan (20,803.3 um2), the macros take
31.9 um2 and the row ends 20.1 um2 off, so the estimate for release 5.0 is
62.2% at the floorplan. Placement added 1.55 points in release 4.0, so the
estimate after placement is 63.7%. The placer sees more room than the
check's figure shows: the logic's share of the rows falls from 48.7% to
47.1%, because the rows gain 603.4 um2.

The outline limits of the floorplan check for release 5.0 are listed below.
The starting utilization is held to one point either side of its estimate,
and the band after placement is the starting band raised by 1.0 to 2.0
points, as in section 16.2.

.. table:: Outline limits of release 5.0

   ===========================  ========  ==============  ===========================
   Figure                       Estimate  Limit           Checked on
   ===========================  ========  ==============  ===========================
   Starting utilization         62.2%     61.2% to 63.2%  Floorplan
   Utilization after placement  63.7%     62.2% to 65.2%  Placed design
   Core height / width          1.813     1.80 to 2.20    Floorplan and placed design
   Die height / width           1.801     1.80 to 2.20    Floorplan and placed design
   Macros                       7         7               Placed design
   ===========================  ========  ==============  ===========================

The spare plan of section 16.2 should give about 48 clusters on this
floorplan, four more than release 4.0, since four more points of its 6 x 11
grid lie clear of the macros: 864 spare cells and 48 ties, about 8 um2
more.

17.3 Macros and channels
------------------------

The entry is written from the 16 sum registers of the measurement unit and
read by the search, both in the logic below the measurement store, so the
store keeps the north-west corner and its pins face one channel that opens
to that logic. Bank 0 stands at the west edge (x = 1.296 um) turned by MY,
so that its pins face east at x = 34.546 um. Bank 1 stands at x = 56.160
um in R0, its pins at its west edge facing the same channel, and its back
0.446 um from the codebook block, which starts at x = 89.856 um. Both stand
at y = 148.08 um, the lower row of release 4.0's banks, and reach 232.08 um,
which leaves a strip of 14.97 um at the north edge for the register block
(12.81 um in release 4.0). The channel between them is 21.614 um wide and
84.0 um high, and both sets of pins sit on the same M4 tracks.

Bank 1 stands one step of the 0.432 um macro grid west of the place that
touches the codebooks, and the script keeps its back at least 0.1 um from
theirs. In the first layout it stood 0.014 um from them (x = 56.592 um,
channel 22.046 um), and the two macros' obstructions on M1 to M4 broke the
spacing rule along the 35 um where they face each other, four markers that
detailed routing could not clear (run record r29).

The kit's 256x256 carries its 523 signal pins on its west edge on M4,
0.144 um apart (every third M4 track), from the bottom up: the read outputs
from 0.05 to 36.8 um, the write inputs from 39.7 to 76.5 um, the address
from 79.4 to 80.5 um, and we_in, ce_in and clk from 83.4 to 83.7 um. Its
obstruction covers M1 to M4 over the whole macro, so the pins can only be
reached from the channel, and M5 to M7 above the macro stay free but for
the straps of section 17.5.

Release 4.0's rule (section 16.3) gives each input about five hold buffers
(0.09 um2) and each output a register (0.36 um2), at half density, plus 4
um for the pins' escape and the row halo on both sides. A 256x256 faces its
channel with 266 inputs and 256 outputs, and the rule gives the widths
below.

- A channel for each wide bank, faced by one macro, needs (266 x 0.45 +
  256 x 0.36) / 0.5 / 84.0 + 4 + 2 x 2.16 = 13.4 um. Two macros and two
  such channels take 2 x 33.25 + 2 x 13.4 = 93.2 um, where 88.8 um lie
  between the west core edge and the codebook block. Two channels do not
  fit.
- One channel faced by both needs 18.4 um by the same rule over the whole
  84 um edge. The pins are not spread over the edge, however: the 512
  write inputs of both macros lie in the 36.8 um between 39.7 and 76.5 um,
  and their hold buffers must stand beside them. 512 x 5 x 0.09 / 0.5 /
  36.8 + 4 + 2 x 2.16 = 20.84 um is the width at the write inputs, and the
  floorplan script stops when the channel is narrower.
- The 512 read outputs, in the 36.75 um below the write inputs, need 18.4
  um by the same count.

The channel of release 5.0 is listed below in the form of section 16.3.

.. table:: Channel of release 5.0

   ===============  ======  ======  ================  =================  ==================
   Channel          Width   Height  Macro pins        Cells (um2)        Tracks along it
                    (um)    (um)    facing it         planned            (M3, M5, M7)
   ===============  ======  ======  ================  =================  ==================
   Banks 0 and 1    21.614  84.0    2 x 523 = 1,046   2 x (119.7 +       600, 450, 337
                                                      92.2) = 423.7      = 1,387
   ===============  ======  ======  ================  =================  ==================

The channel has 17.29 um of rows between the halos. Beside the write inputs
the hold buffers take 230.4 um2 of the 636.4 um2 of rows there (36%). Most
of the 1,046 signals leave the channel through its south end, toward the
measurement and search logic, so the tracks along the channel are its
budget. The power grid has about four pairs of straps on each of M5 and M7
in the channel (21.614 / 5.4 um). Each 0.544 um M7 strap takes about 10 M7
tracks and each 0.12 um M5 strap about 4 M5 tracks, so about 600 + 418 +
257 = 1,275 tracks are left along the channel for 1,046 signals, 82% of
them.

The M4 tracks of the two pin edges are the same tracks, because both
macros stand at y = 148.08 um and MY keeps each pin's height. A pin's M4
stub therefore cannot cross the channel to the other macro's pin on its
track, and each pin must leave M4 for M3 or M5 within the 10.81 um half of
the channel on its own side. Each half holds 300 M3 and 225 M5 tracks along
it for the 523 pins of its side, and the two M4 tracks between neighbouring
pins stay free across the channel.

What moved from release 4.0 is the measurement store alone: the eight
256x64 banks in two column pairs, with channels of 10.496 and 10.928 um
and rows at 148.08 and 192.24 um, are replaced by the two wide macros and
their one channel. The codebooks keep their 2 x 2 block flush with the east
edge and their channel with the read registers and the east port registers,
and the schedule table keeps its place above them (section 17.4). The
codebook channel is unchanged (section 16.3).

17.4 Pins and the schedule table
--------------------------------

Every pin of release 5.0 is placed where release 4.0's routed layout has it,
on the same layer, read from that layout's DEF by the floorplan script.
``make socket-pins FLOW_VARIANT=wm`` tables release 5.0's routed pins by
edge and holds them line for line against runs/socket_4_0.txt, and the
sign-off configuration keeps the ports, pin shapes, pin order and outline of
release 4.0's routed layout ([frozen]).

The schedule table also takes its place from that DEF, x = 128.304 um and y
= 194.4 um. Release 4.0's floorplan sets the table one bank channel above
the codebooks' top (183.12 um), snapped to 2.16 um, and puts the serializer
status pins between the codebooks and the table. The same rule with the
wide banks' channel would move the table to 203.0 um (20.84 um needed) or
205.2 um (21.614 um built), and the 16 ser_status pins with it, out of
release 4.0's socket.

The wide banks' bottom edge is the bottom of release 4.0's lower bank row
(148.08 um), so their halo starts at 145.92 um and the upper sample pins,
which end at 145.79 um, stay clear of it. The cell that each of those pins
drives can still stand at its pin. No west pin lies beside the banks, and
the north pins lie above the 14.97 um strip. Each port's buffer is placed at
the free site nearest its pin after placement's repair and kept there, and
the port ECO stage of section 16.4 runs on the routed database, as in
release 4.0.

17.5 Power grid and static IR drop
----------------------------------

The grid is release 4.0's (section 16.5). Sign-off takes each SRAM as 3 mW,
so the block is planned at 7 x 3 = 21.0 mW of SRAMs and release 4.0's other
11.63 mW, 32.63 mW in all. The estimates of the current per bump are listed
below, at the typical 0.70 V at which sign-off reads the drop, with 15 VDD
and 18 VSS bumps as in release 4.0.

.. table:: Current per bump (estimate)

   ==============  ============  ==============  ==============
   Release         Block (mA)    Per VDD bump    Per VSS bump
                                 (mA)            (mA)
   ==============  ============  ==============  ==============
   4.0, 50.63 mW   72.3          4.82            4.02
   5.0, 32.63 mW   46.6          3.11            2.59
   ==============  ============  ==============  ==============

The drop follows the current per bump (section 16.5), which falls to 0.645
of release 4.0's on both rails. From run 12's 1.23% on VDD and 0.96% on
VSS, the estimate is 0.79% (5.5 mV) on VDD and 0.62% (4.3 mV) on VSS,
against 3% (21.0 mV) on each rail. Release 4.0's worst VDD point lay at the
schedule table, whose 3 mW and place stay, so the drop there falls by less
if little of it came from the banks. Even with none of the removed current
in it, it would stay at release 4.0's 1.23%.

The M5 straps of the SRAM grid keep their 2.7 um pitch from 1.0 um inside
each macro, so 12 VDD and 12 VSS straps cross each 33.25 um macro, where 6
of each crossed a 16.72 um bank. Each macro still draws 3 mW, so each of
its straps carries half the current of a bank's. The 2.0 um straps above
are listed below, the M8 straps by their height and the M9 straps by their
place across the core.

.. table:: M8 and M9 straps over the measurement store

   =====  ===========  ===============================  ===============================
   Layer  Over         VSS straps at (um)               VDD straps at (um)
   =====  ===========  ===============================  ===============================
   M8     Both banks   y = 156.08, 177.68, 199.28,      y = 159.08, 180.68, 202.28,
                       220.88                           223.88
   M9     Bank 0       x = 4.88, 26.48                  x = 7.88, 29.48
   M9     Channel      x = 48.08                        x = 51.08
   M9     Bank 1       x = 69.68                        x = 72.68
   =====  ===========  ===============================  ===============================

The bump row at y = 186 um has VDD bumps over bank 0 (x = 7.68 um) and the
channel (50.88 um), and VSS bumps over both banks (26.68 and 69.88 um).

17.6 Clock trunk
----------------

The trunk and branches are release 4.0's, with the SRAM branch driving 7
SRAM gates where it drove 13. Both bank clock pins lie at the top of the
channel, 83.7 um up the pin edge (about 231.8 um), where release 4.0's
upper bank row had them at about 233.9 um, so the branch reaches as far.
The targets, with release 4.0's figures (trunk report of run 12, slow
corner, functional mode) as the reference for the estimates, are listed
below.

.. table:: Clock targets of release 5.0

   ======================================  =============  ==================  ====================
   Target                                  Limit          Release 4.0,        Release 5.0,
                                                          run 12              estimate
   ======================================  =============  ==================  ====================
   Insertion delay, every flop and SRAM    350 ps at SS   321.9 ps (cfg_clk)  as release 4.0
   Skew, core_clk with gated branches      80 ps          24.6 ps             as release 4.0
   Regional gates                          at least 5     5                   5
   core_clk flops behind regional gates    75%            93.4%               93.4%, the same
                                                                              flops
   SRAM gates                              one a macro    13                  7
   Enable slack, SRAM gates                positive       148.3 ps            positive
   ======================================  =============  ==================  ====================

The east port registers launch the cw outputs, which must settle by 551.2
ps after the core_clk pin edge at SS (the block's 35% of the period, from
ser_vclk, less uncertainty) and change no earlier than 258 ps at FF. The
registers, the codebooks and the seq branch keep release 4.0's places and
settings, so the branch should end as in run 12, at 293.4 ps at SS and
172.3 ps at FF. That leaves the output path 551.2 - 293.4 = 257.8 ps at SS
and asks at least 258 - 172.3 = 85.7 ps of it at FF. The tree step picks
each branch's count of delay stages by rounding (Design Review, row 54),
and a fourth stage on the seq branch (three in release 4.0) came to 21.1 ps
at SS in release 4.0's trial. That would leave about 237 ps at SS and ask
about 73 ps at FF. The flow's post-route step sizes the output stages to
whatever window is left, so the stage counts are read at the tree step
(section 17.9).

17.7 Ports and models
---------------------

The ports, pins and port cells are release 4.0's (section 16.4). The macros
behind the east pins are release 4.0's, so the cw drivers behind the east
codebook column and the 5 um rule of ``make port-cells`` stay as they are.
The timing models are written by ``make views`` and compared with the
routed block by ``make model-slack FLOW_VARIANT=wm``. Every port group and
every port must agree within 5 ps, as release 4.0's do within 0.7 ps (run
12). Both views count a port's slack from the clock at the port, not from
the mean clock arrival at the registers that sign-off uses, so only the
difference between model and block is compared.

17.8 Power
----------

The sustained workload is estimated at 32.63 mW against the bound of 34.0
mW: 21.0 mW for the 7 SRAMs at 3 mW each and release 4.0's other 11.63 mW
(1.7 mW of the macros' Liberty power and 9.9 mW of standard cells). The
macros' Liberty power is mostly leakage, about 0.13 mW a macro, so six
macros fewer may take about 0.8 mW more off. That is left in the estimate
as margin. In the downlink slot the standard cells are estimated at 16.0%
of their full-load power, as in release 4.0, against 18%, since the regions,
gates and flops are release 4.0's but for six SRAM gates that are closed in
that slot.

Power and IR drop take each SRAM as 3 mW whatever its size, as the
specification does, and the kit's Liberty views give every size the same
power. Release 5.0's lower power therefore comes from the count of macros
under that rule, not from anything measured of a 256x256. The figures
remain estimates until the chip's own memory views are used.

17.9 Layout
-----------

The layout is judged at placement and at global route, before detailed
routing, and goes on to routing only if it passes the gate below.

- The placer's route estimate and the global route show no overflow, above
  all at the 256x256 pin edges, which the congestion map must show
  legibly (make congestion-image).
- Setup is at least +10 ps at SS after global route.
- Hold is positive at FF on the cw outputs and on ser_status.
- The tree step's count of delay stages for each branch is read against
  release 4.0's (three on the seq branch), and the insertion of each
  branch against release 4.0's trunk report (runs/trunk_report_4_0.txt).

The layout is built with THREADS=8, as every committed layout is. The
figures of each attempt at placement and global route are kept in its
layout record beside the sign-off figures of the routed layout.

17.10 Results
-------------

Release 5.0 has one floorplan, laid out three times (run record r29). The
third layout, which sign-off run 13 built again from a clean checkout
(record r30, final DEF md5 f9685e03), is compared with the plan below.

.. table:: Release 5.0's plan against its layout

   ==================================  ====================  ============================
   Figure                              Plan                  Layout, run 13
   ==================================  ====================  ============================
   Wide-bank channel                   at least 20.84 um     21.614 um
   Starting utilization                62.2%                 62.06%
   Utilization after placement         63.7%                 63.59%
   Static IR drop, VDD / VSS           0.79% / 0.62%         1.15% / 0.79%
                                       (bound 1.23%)
   Power, sustained workload           32.63 mW              31.76 mW
   Idle power, downlink slot           about 16.0%           15.6%
   Largest insertion delay, SS         as release 4.0        305.8 ps (release 4.0: 321.9)
   seq branch mean at SS and FF        293.4 and 172.3 ps    287.1 and 169.2 ps
   Setup slack at global route         at least +10 ps       +10.1 ps
   Setup and hold at sign-off          positive              +5.4 and +4.4 ps
   Port models against the block       within 5 ps           within 0.8 ps
   ==================================  ====================  ============================

The gate of section 17.9 held at placement and global route but for the
hold of the cw outputs, which reads -12.1 ps at FF at global route, as it
did in release 4.0 (-14.4 ps), because the flow's east stage sets their
delay stages only on the routed wires. Their setup at global route, +9.1
ps, is the room that stage works in (r29). Two faults found by the first
layouts changed the plan's scripts. Bank 1 first stood 0.014 um from the
codebooks, and the two macros' obstructions broke the spacing rule on M1
to M4, so it now keeps at least 0.1 um (section 17.3). The port ECO moved
the drivers of cw_data[7] to [13] after the east stage had set their
stages, which left cw_data[12] at +2.1 ps of setup, so release 5.0 runs the
east stage once more after the port ECO (Design Review, rows 65 to 67).
