==========================================
Shuozhou-BCC Integration Notes
==========================================

Shuozhou-BCC is delivered as one flat hard block, ``bcc``, and a radio unit
carries two of them, one for each antenna panel. The outline, fixed at RTL
freeze, is 147.96 um wide and 272.16 um tall. Pins are on all four edges. The block uses all metal layers up
to M9, and no chip wiring can cross it. The ports and registers are defined
in the Interface Specification, and the architecture in the Design Plan.

1. Clocks
=========

The block needs the clocks listed below.

.. table:: Clocks

   =========  ==========  ================================================================
   Clock      Frequency   Needed from the chip
   =========  ==========  ================================================================
   core_clk   1062.5 MHz  From the radio PLL, at the middle of the west edge
   cfg_clk    531.25 MHz  The same PLL divided by 2, with rising edges aligned with
                          core_clk at the pins
   adc_clk    491.52 MHz  From the digital front end, in any phase
   ser_vclk   1062.5 MHz  Not a pin. The serializer's clock, 250 ps later than core_clk
                          at the block's pin
   scan_clk   100 MHz     From the tester, on all three clock pins in scan shift
   =========  ==========  ================================================================

Paths between core_clk and cfg_clk are timed as synchronous in both
directions. The block's constraints take the two pins as edge-aligned. Any
skew between them at the pins must therefore be budgeted by the chip against
those paths. adc_clk is asynchronous and is crossed only inside the block. The
core_clk insertion delay is at most 350 ps, and the Liberty views give the
built figure. The east budgets of section 3 hold only if the serializer's
clock edge reaches the serializer 250 ps after the core_clk edge reaches the
block's pin.

2. Resets
=========

Each domain has its own active-low reset pin, listed below. A pin may be
asserted and released at any time, because it is synchronized inside, and
each domain may be reset alone. The effects of each reset are stated in the
Interface Specification, section 2.2.

.. table:: Reset pins

   ==========  ========  ======================================
   Pin         Clock     Minimum low time
   ==========  ========  ======================================
   rst_core_n  core_clk  4 cycles (3.76 ns)
   rst_cfg_n   cfg_clk   4 cycles (7.53 ns)
   rst_adc_n   adc_clk   4 cycles (8.14 ns)
   ==========  ========  ======================================

3. Ports and budgets
====================

The chip may use the outside budgets listed below. Minimum input delays are 0
against the port's clock. The east budgets count from the core_clk pin, and
the others from the mean clock arrival at the block's registers.

.. table:: Port budgets

   =====  ============================================  ==========  ======================================================
   Edge   Ports                                         Clock       Outside budget
   =====  ============================================  ==========  ======================================================
   West   rx_valid, rx_data[127:0]                      adc_clk     Input 1,017 ps
   East   cw_valid, cw_data[511:0]                      ser_vclk    Output 612 ps. The outputs change between 258 and
                                                                    551 ps after the core_clk edge at the pin
   East   ser_status[15:0]                              ser_vclk    Input 612 ps. The inputs arrive between 250 and
                                                                    862 ps after the core_clk edge at the pin
   South  layer_valid, layer_index, layer_first,        core_clk    Output 423 ps
          layer_i[15:0], layer_q[15:0]
   North  s_axi_*                                       cfg_clk     Input and output 850 ps
   North  sym_strobe                                    core_clk    Input 376 ps
   North  scan_en, scan_in[9:0], scan_out[9:0]          scan_clk    5,000 ps in scan shift
   West   rst_core_n, rst_cfg_n, rst_adc_n              none        Asynchronous
   =====  ============================================  ==========  ======================================================

The block's constraints assume that every input is driven by a
BUFx4_ASAP7_75t_R and that every output drives 4 fF. A weaker driver or a
larger load needs the block's timing to be checked again. The serializer sits
by the RFIC pads across the die, so its 612 ps on each east path must hold the
chip's wire across the die as well as the serializer's own setup or
clock-to-output. sym_strobe is high for one core_clk cycle for each symbol,
and strobes less than six cycles apart are ignored and counted. rx_valid marks
each sample vector, at most one for each adc_clk cycle.

4. Power grid
=============

Signals use M1 to M7. M8 and M9 carry the block's VDD and VSS straps, and the
chip connects to the block at its M9 straps. The pitch and width of the straps
come from the block's power grid script and are shown in its LEF.

The block's static IR drop is at most 3% of the supply for each rail, which
is 18.9 mV at 0.63 V. It is measured from the block's own straps, with each
of the 13 SRAMs taken as 3 mW (39 mW in all). Drops of the levels add, so the
chip's grid must keep its own drop down to the block's straps within the
chip's limit less the block's 3%.

5. Hand-off views
=================

The views are built from the routed database by ``make views`` into
``build/views/``. The target fails if a file is missing or empty, or if a
Liberty view lacks a clock pin, clock-to-output arcs or setup arcs. The files
are listed below.

.. table:: Hand-off views

   =====================  ===========================================================  ============
   File                   Content                                                      Corner, mode
   =====================  ===========================================================  ============
   bcc.gds                Merged layout, with the kit's cells and macros               All
   bcc.lef                Abstract. Outline, signal pins on M4 and M5, VDD and VSS     All
                          pins on the M9 straps, M1 to M9 obstructed over the block
   bcc_func_slow.lib      Timing model                                                 slow, func
   bcc_func_fast.lib      Timing model                                                 fast, func
   bcc.v                  Routed netlist, flat, with the scan chains, without supply   All
                          pins, filler or tap cells
   bcc.spef               Parasitics of the routed block                               slow and fast
   bcc_func.sdc           Constraints of the block as the timer reads them             func
   bcc_shift.sdc          Constraints of the block as the timer reads them             shift
   =====================  ===========================================================  ============

Each timing model is written in a session with its own corner alone, because
with both corners loaded the fast model takes the slow clock-to-output. The
models are written from the func constraints without set_driving_cell, which
would add the clock driver's delay to every arc. Arcs through the SRAMs rest
on typical-only views and are estimates. Each output arc comes twice, and the
group with an sdf_cond holds the early delays.

The kit has a single set of extraction rules, so the one SPEF serves both
corners. The SDC files carry the port budgets as numbers, each against a
reference pin at the block's mean clock arrival. These pins are named inside
the block, so the chip's constraints must put the block's instance path in
front of them.

6. Modes
========

The block has two modes, with the constraints listed below.

.. table:: Modes and their constraints

   =====  ========  ==========================================  ============================================
   Mode   scan_en   Clocks                                      Ports and exceptions
   =====  ========  ==========================================  ============================================
   func   0         core_clk, cfg_clk, adc_clk, ser_vclk        Budgets of section 3. Crossings between
                                                                adc_clk and core_clk and the reset pins are
                                                                bounded to 941 ps with no hold check
   shift  1         scan_clk on core_clk, cfg_clk and adc_clk   Every port 5,000 ps in and out. Every
                                                                regional gate open, SRAM chip enables low
   =====  ========  ==========================================  ============================================

There are no clock groups and no blanket false paths, and every exception
carries its reason in the constraints.

7. Software notes
=================

7.1 Programming order
---------------------

After a core reset the registers hold their reset values and the active
weights are 0, so the layers carry zeros. The tables keep their contents
through every reset. The block is set up in this order:

1. Write the schedule words. Each symbol's length is given in vectors and
   includes its cyclic prefix.
2. Write the codebook rows. Words 0 to 2 of a row are staged and word 3 writes
   the whole row, and the staging register is common to the four codebooks,
   so each row is finished before the next is started.
3. Write the weights to WEIGHT_STAGE, then write WEIGHT_COMMIT. They become
   active at the next symbol opening.
4. Write BEAMS and LEAK_WEIGHT. The reset value of LEAK_WEIGHT, 16, weighs
   leakage like gain.
5. Set SCHED_LEN to a whole number of TDD periods (for example 70 symbols for
   a period of five 14-symbol slots), and write SYM_COUNT to align the counter
   with the air interface. The value is loaded at the next strobe, and
   SYM_COUNT bit 8 shows it pending.
6. Set SAMPLE_DELAY as described below.

A core reset alone returns all registers to their reset values, and this
order is then repeated, apart from the tables. A cfg reset alone changes no
register.

7.2 Choosing SAMPLE_DELAY
-------------------------

Let D be the number of core cycles from the edge that samples a strobe to the
arrival of that symbol's first vector at the FIFO output, through the RF path,
the front end and the crossing. The delayed strobe comes SAMPLE_DELAY + 4
cycles after the strobe, and it must come no more than four vectors (about
8.6 cycles) before the first vector and no more than 8 cycles after it.
SAMPLE_DELAY = D - 4 puts it on the first vector, with about 8 cycles to
spare on either side. SAMPLE_DELAY reaches 4,095, which covers a front-end
delay of up to about 4,099 cycles (3.86 us). A BOUNDARY_ERRORS count that
grows shows that SAMPLE_DELAY or the symbol lengths are wrong.

7.3 Beam search
---------------

A sweep is written into the schedule as sweep symbols, each with its beam,
and the clear bit on the first of them empties the swept set (SEARCH_CTRL
bit 1 does the same at once). The search bit can be set on the strobe right
after the last sweep symbol, because the search waits for that symbol's
entry. A search can also be requested by SEARCH_CTRL bit 0, which waits for
the next strobe. A request during a running search is ignored and counted in
SEARCH_IGNORED.

The winner is ready within 9,480 cycles of the start strobe for any
SAMPLE_DELAY, and SEARCH_STATUS shows it with the beams a and b, or shows that
no pair was found. It is installed at the first strobe after it is ready. Its
beams go into that strobe's codeword and its weights apply from that symbol's
opening. A BEAMS write waiting at the same strobe wins for the beams, and a
WEIGHT_COMMIT after the install replaces the winner's weights.

7.4 Counters
------------

FIFO_DROPS stays at 0 in normal use. FIFO_DISCARDS grows in downlink and
guard symbols. STROBES_IGNORED counts strobes that came too close together,
and SER_STATUS_STICKY holds every serializer status bit seen since it was
last written.

8. Measured figures
===================

The figures that these notes left to later runs were measured on the
layout of sign-off run 5 and are listed below. The run records are in
runs/.

.. table:: Measured figures

   ========================  ===============================================  ======================
   Figure                    Value                                            From
   ========================  ===============================================  ======================
   Outline                   Die 147.96 x 272.16 um, core 145.80 x 270.00 um  Floorplan, RTL freeze
   Cells, COMBINER_CMULS     59,561 cells after synthesis at 4                Synthesis (r01, r06)
   core_clk insertion delay  146.0 to 183.4 ps at FF, 264.6 to 298.8 at SS    Trunk report (r06)
   Straps on M8 and M9       2.0 um wide, 21.6 um pitch for each net          Power grid script, LEF
   Static IR drop            2.27% on VDD, 1.68% on VSS                       Sign-off run 5
   Idle power                16.6% of full load (limit 18%)                   Idle-power check (r06)
   ========================  ===============================================  ======================
