==========================================
Shuozhou-BCC Integration Notes
==========================================

Shuozhou-BCC is the uplink beam-combiner controller of a millimeter-wave radio
unit. It combines the samples of four RF chains into two uplink layers,
measures and searches the receive beams, and sends a 512-bit RF control
codeword on every symbol strobe. The ports and registers are defined in the
Interface Specification, and the architecture in the Design Plan.

1. Block
========

The block is delivered as one flat hard block, ``bcc``, built in ASAP7. A
radio unit carries two instances, one for each antenna panel, and each
instance needs its own clocks, resets and ports as described in sections 2
and 3. Pins are on all four edges. The block's signals are routed up to M7,
which is obstructed over the whole block, and M8 and M9 carry its supply
straps. Its main figures are listed below. A figure that depends on the
layout names the sign-off run that gave it, and the run records are in
``runs/``.

.. table:: Block summary

   ==================  ============================================================
   Item                Value
   ==================  ============================================================
   Top module          bcc
   Die                 147.96 x 272.16 um (40,268.8 um2)
   Core                145.80 x 270.00 um, inside a margin of 1.08 um
   Release             2.0, ID 0x0BCC0004, the 1.0625 GHz grade, and 3.0, ID 0x0BCC0005,
                       the 1.2288 GHz grade (section 1.1)
   Signal pins         835 (west 135, east 529, south 35, north 136)
   Metal layers        Signals up to M7, supply straps on M8 and M9
   SRAM macros         13, ASAP7 fakeram
   Core clock          1.0625 GHz (release 2.0) or 1.2288 GHz (release 3.0)
   Timing corners      SS (0.63 V, 100 C) with 5% OCV, hold also at FF
   Worst slack         +8.7 ps setup at SS, +3.1 ps hold at FF (release 2.0, sign-off
                       run 9); +8.1 ps and +6.1 ps at 813.8 ps (release 3.0,
                       sign-off run 10)
   Power               50.5 mW (release 2.0) and 51.6 mW (release 3.0), typical
                       corner, sustained workload, SRAMs included, budget 55.0 mW
                       in both grades
   ==================  ============================================================

1.1 Releases
------------

The releases of the block are listed below. Release 1.1 is an ECO on the
routed layout of release 1.0, so its pins, outline and the places of release
1.0's cells are unchanged, and a chip floorplan made for release 1.0 takes it
as it is. Release 1.2 changes only metal and via layers of release 1.1: every
cell, spare and filler keeps its master and place, so release 1.1's base
masks serve it. Release 2.0 is a new layout with a full mask set, on the same
outline, pins and macro places, so a chip floorplan made for release 1.0
takes it as it is, with the same abstract pins and supply straps. Its
function is release 1.2's but for the ID, and it draws about 38 mW less in
the sustained workload, because each SRAM is clocked only in cycles that
access it.

Release 3.0 is the 1.2288 GHz grade of release 2.0 (section 2.1). Its
function is release 2.0's but for the ID, and it plugs into release 2.0's
socket, with the same outline, pins, pin order and abstract pins and the 13
macros at full size, so a chip floorplan made for release 2.0 takes it as it
is. It is a new base layout from its own synthesis at 813.8 ps, with release
2.0's macro places and spare cells placed as in release 2.0. Its clock gates,
tree buffers and branch delay stages are SLVT, so that the east outputs meet
both their setup and their hold bound at the shorter period (Design Plan,
section 15).

Radio units whose PLL runs at 1.0625 GHz take release 2.0, and those whose
PLL runs at 1.2288 GHz take release 3.0. Both plug into the same socket, and
software tells them apart by the ID register (Interface Specification,
section 7.2). Release 2.0 is signed off with the configuration bcc_lp
(``signoff/bcc_lp.toml``) and release 3.0 with bcc_hs
(``signoff/bcc_hs.toml``, with its limits in ``signoff/bcc_hs.limits.toml``).
``make signoff`` builds and signs off release 3.0, and ``make signoff-2.0``
release 2.0.

.. table:: Releases

   =======  ==========  =================================================================
   Release  ID          Change
   =======  ==========  =================================================================
   1.0      0x0BCC0001  First release
   1.1      0x0BCC0002  COUNTER_CLEAR at 0x0044 (Interface Specification, section 7.4),
                        made as an ECO; 50 clusters of spare cells in the free rows
   1.2      0x0BCC0003  SER_STATUS_STICKY written one to clear (Interface
                        Specification, section 7.5), made in metal with 27 spare cells
   2.0      0x0BCC0004  New base layout: a clock gate for each SRAM, multipliers of three
                        products, 50 new clusters of 18 spare cells
   3.0      0x0BCC0005  The 1.2288 GHz grade of release 2.0. New base layout at 813.8 ps
                        with SLVT clock cells, 50 clusters of spare cells as in release 2.0
   =======  ==========  =================================================================

1.2 Spare cells
---------------

Release 2.0 carries 900 spare cells in 50 clusters, so that a later logic fix
can be made in metal alone. Each cluster has four INVx1, one INVx2, a
buffer, four NAND2, two NOR2, AOI22, OAI22, AO22 (a 2:1 multiplexer with an
inverter), XOR2 and two flip-flops, all RVT, with every input tied low
through the cluster's own tie cell and every output open. The clusters
stand on a grid about 24 um apart over the core, with four more at each of
the register block, symbol control, sequencer and search. The mix holds
twice release 1.2's NAND2 and inverters per cluster, because release 1.2's
fix of sixteen bits needed eight clusters (Design Plan, section 14.5).
``make spare-list`` lists each spare cell with its place and whether it is
used, and ``runs/spare_cells.txt`` gives the list of release 2.0, with all
of them free. The spare flip-flops are not in the scan chains, and the block
has no spare clock gate. Release 3.0 carries the same spare cells as release
2.0, in 50 clusters of its own layout.

.. table:: Spare cells of release 2.0

   ======================  =====
   Cell                    Count
   ======================  =====
   INVx1, INVx2            250
   BUFx2                   50
   NAND2x1                 200
   NOR2x1                  100
   AOI22x1                 50
   OAI22x1                 50
   AO22x1                  50
   XOR2x1                  50
   DFFHQNx1                100
   ======================  =====

Releases 1.1 and 1.2 carry release 1.1's 700 spare cells, of which release
1.2 uses 27.

2. Clocks and resets
====================

2.1 Clocks
----------

Each instance needs the clocks listed below, on its west edge, at the
frequencies of its grade. Release 2.0 is the 1.0625 GHz grade and release
3.0 the 1.2288 GHz grade, which is 2.5 times the 491.52 Msps sample rate
(1.0625 GHz is about 2.16 times). The core_clk pin is at the middle of the
edge, with cfg_clk and adc_clk just below it.

.. table:: Clock inputs

   ========  ========================  ========================  ===============================  ========================
   Clock     1.0625 GHz grade          1.2288 GHz grade          Source                           Relation
   ========  ========================  ========================  ===============================  ========================
   core_clk  1062.5 MHz, 941.176 ps    1228.8 MHz, 813.802 ps    Radio PLL                        Main clock
   cfg_clk   531.25 MHz, 1,882.353 ps  614.4 MHz, 1,627.604 ps   Radio PLL divided by 2           Synchronous to core_clk,
                                                                                                  rising edges aligned
   adc_clk   491.52 MHz, 2,034.505 ps  491.52 MHz, 2,034.505 ps  Digital front end                Asynchronous to both
   scan_clk  100 MHz, 10,000 ps        100 MHz, 10,000 ps        Tester, on all three clock pins  Scan shift only
   ========  ========================  ========================  ===============================  ========================

Paths between core_clk and cfg_clk are timed as synchronous in both
directions, with the two pins taken as edge-aligned. Any skew between the two
edges at the pins must therefore be budgeted by the chip against those paths.
adc_clk may come in any phase, because it is crossed only inside the block,
in the sample FIFO. Both grades are timed with 28 ps of setup and 8 ps of
hold uncertainty on every clock, and release 2.0 was closed with them.

2.2 Serializer clock
--------------------

The serializer that takes cw_data and drives ser_status is outside the block,
placed by the RFIC pads, and the cw and ser_status pins are on the block's
east edge. Its clock is modeled in the block's constraints as ser_vclk, a
virtual clock at the core_clk frequency of the grade (1062.5 MHz, 941.176 ps,
or 1228.8 MHz, 813.802 ps) with a source latency of 250 ps in both grades.
The east budgets of section 3.2 hold only if the serializer's clock edge
comes 250 ps after the core_clk edge at the block's pin.

2.3 Clock tree
--------------

The block's clock trees were measured on the layout of sign-off run 9
(release 2.0), with the results listed below. The timing models of section 7
include them. Each SRAM is clocked through a gate of its own beside its clock
pin, and the SRAM branch is balanced at the macro pins, so the macros are
clocked with the registers. The multipliers' register stages sit behind five
gates below the comb region's gate, whose trees are built first. Release
3.0's tree is held to the same limits, with the seq branch's gate, tree and
delay stages in SLVT: insertion at most 323.6 ps at SS and skew at most 44.6
ps (``runs/trunk_report_3_0.txt``).

.. table:: Clock tree

   ===================================  ==============================  ======
   Figure                               Sign-off run 9                  Limit
   ===================================  ==============================  ======
   core_clk insertion delay, SS         267.2 to 295.2 ps               350 ps
   core_clk insertion delay, FF         153.9 to 174.0 ps               350 ps
   SRAM clock pins, SS                  271.5 to 279.8 ps               350 ps
   Largest insertion delay, any clock   295.8 ps (adc_clk, SS)          350 ps
   core_clk skew                        28.0 ps at SS, 20.1 ps at FF    80 ps
   adc_clk skew, SS                     16.9 ps                         80 ps
   scan_clk skew in shift               28.6 ps at SS, 23.2 ps at FF    80 ps
   Clock gates                          24 (5 regions, FIFO storage,    at least 5
                                        13 SRAMs, 5 in the combiner)
   ===================================  ==============================  ======

2.4 Resets
----------

Each domain has its own active-low reset pin, listed below. The pin passes a
two-flop synchronizer in its own domain, and the domain's registers are reset
synchronously, so the pin's clock must run while the pin is low. A pin may be
asserted and released at any time, and the pins may be released in any order.

.. table:: Reset pins

   ==========  ========  ================  =============  =============
   Pin         Clock     Minimum low time  At 1.0625 GHz  At 1.2288 GHz
   ==========  ========  ================  =============  =============
   rst_core_n  core_clk  4 cycles          3.76 ns        3.26 ns
   rst_cfg_n   cfg_clk   4 cycles          7.53 ns        6.51 ns
   rst_adc_n   adc_clk   4 cycles          8.14 ns        8.14 ns
   ==========  ========  ================  =============  =============

The reset pins are asynchronous inputs. Inside the block their wires to the
synchronizers are bounded to one core period (941 ps at 1.0625 GHz, 813.8 ps
at 1.2288 GHz) and have no hold check, so the chip needs no timing on them.
The SRAM contents are never reset.

2.5 Reset of one domain
-----------------------

Each domain can be reset alone, with the effects listed below. The full rules
are in the Interface Specification, section 2.2.

.. table:: Reset of one domain alone

   ==========  ====================================================================
   Domain      Effect
   ==========  ====================================================================
   adc_clk     The FIFO write side stops taking samples, and the FIFO is flushed
               through the reset handshake. FIFO_DROPS returns to 0. The core
               side goes on.
   cfg_clk     The AXI slave returns to idle and gives no response to an access
               that it had accepted. An access already passed to core_clk is
               completed there. No register changes.
   core_clk    Every core register returns to its reset value, the FIFO is
               flushed, the search stops and the swept set is emptied. cw_valid,
               cw_data and the layer outputs are 0 from the third core edge
               after rst_core_n falls. An accepted AXI access is answered with
               SLVERR.
   ==========  ====================================================================

The sample FIFO is flushed by a handshake between its two sides (Interface
Specification, section 3.2). After a reset of either side, whatever the order
or the length of the resets, both sides hold their pointers at zero at a
common time, and the FIFO restarts empty. Vectors held in the FIFO at that
time are lost, and samples offered while the write side is held are dropped.
The AXI slave holds AWREADY, WREADY and ARREADY low while the cfg_clk or the
core_clk logic is in reset, and a strobe is taken only when the core_clk logic
is out of reset.

3. Port budgets
===============

The budgets of the specification are given for each edge below, as the delay
outside the block in ps and as a share of the clock period. Each budget keeps
its share of the period in both grades, so the tables give the budget of the
1.0625 GHz grade and of the 1.2288 GHz grade side by side. They count from
the mean arrival of the clock at the block's registers, except on the east
edge, where they count from ser_vclk. The minimum input delay is 0 for every
input, so the block meets hold with an input that changes at its reference
edge or later. Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and
every output to drive 4 fF. A weaker driver or a larger load needs the block's
timing to be checked again.

3.1 West edge
-------------

The west edge has 135 pins, listed below.

.. table:: West edge budgets

   ================================  ====  ===  =======  =====  ==========  ==========  ========  ==========================
   Ports                             Pins  Dir  Clock    Share  Max (ps),   Max (ps),   Min (ps)  Reference
                                                                1.0625 GHz  1.2288 GHz
   ================================  ====  ===  =======  =====  ==========  ==========  ========  ==========================
   core_clk, cfg_clk, adc_clk        3     in                                                     Clock pins (section 2.1)
   rst_core_n, rst_cfg_n, rst_adc_n  3     in   none                                              Asynchronous (section 2.4)
   rx_valid, rx_data[127:0]          129   in   adc_clk  50%    1,017       1,017       0         Mean adc_clk arrival
   ================================  ====  ===  =======  =====  ==========  ==========  ========  ==========================

rx_valid marks each sample vector, at most one for each adc_clk cycle.

3.2 East edge
-------------

The east edge has 529 pins, timed against ser_vclk as listed below. Because
ser_vclk comes 250 ps after the core_clk edge at the pin, an output delay of
612 ps against ser_vclk is 362 ps against the pin edge, and an input that
comes up to 612 ps after a ser_vclk edge comes up to 862 ps after the pin
edge. In the 1.2288 GHz grade the budget is 529 ps against ser_vclk, which is
279 ps at the pin for the outputs and 779 ps for the inputs. The outputs'
minimum is -250 ps at the pin in both grades.

.. table:: East edge budgets

   ========================  ====  ===  ========  =====  ==========  ==========  ========  =====================
   Ports                     Pins  Dir  Clock     Share  Max (ps),   Max (ps),   Min (ps)  At the core_clk pin
                                                         1.0625 GHz  1.2288 GHz
   ========================  ====  ===  ========  =====  ==========  ==========  ========  =====================
   cw_valid, cw_data[511:0]  513   out  ser_vclk  65%    612         529         0         Output delay 362 ps
                                                                                           or 279 ps, minimum
                                                                                           -250 ps
   ser_status[15:0]          16    in   ser_vclk  65%    612         529         0         Arrives 250 to 862 ps
                                                                                           or 250 to 779 ps
                                                                                           after the edge
   ========================  ====  ===  ========  =====  ==========  ==========  ========  =====================

With the uncertainties of section 2.1, the cw outputs change no earlier than
258 ps after the core_clk edge at the pin in both grades, and settle no later
than 551 ps after it at 1.0625 GHz and 506.8 ps at 1.2288 GHz. The 612 ps
(529 ps) of each east path must hold the chip's wire from the east edge to
the serializer as well as the serializer's own setup or clock-to-output.

3.3 South edge
--------------

The south edge has 35 pins, at the middle of the edge, listed below.

.. table:: South edge budgets

   =====================================  ====  ===  ========  =====  ==========  ==========  ========  =====================
   Ports                                  Pins  Dir  Clock     Share  Max (ps),   Max (ps),   Min (ps)  Reference
                                                                      1.0625 GHz  1.2288 GHz
   =====================================  ====  ===  ========  =====  ==========  ==========  ========  =====================
   layer_valid, layer_index, layer_first  3     out  core_clk  45%    423         367         0         Mean core_clk arrival
   layer_i[15:0], layer_q[15:0]           32    out  core_clk  45%    423         367         0         Mean core_clk arrival
   =====================================  ====  ===  ========  =====  ==========  ==========  ========  =====================

3.4 North edge
--------------

The north edge has 136 pins, listed below. The scan ports have a budget in
scan shift only and carry no data in functional use.

.. table:: North edge budgets

   ====================================  ====  =======  ========  =====  ==========  ==========  ========  ======================
   Ports                                 Pins  Dir      Clock     Share  Max (ps),   Max (ps),   Min (ps)  Reference
                                                                         1.0625 GHz  1.2288 GHz
   ====================================  ====  =======  ========  =====  ==========  ==========  ========  ======================
   s_axi_*, 16-bit address, 32-bit data  114   in, out  cfg_clk   45%    850         733         0         Mean cfg_clk arrival
   sym_strobe                            1     in       core_clk  40%    376         326         0         Mean core_clk arrival
   scan_en, scan_in[9:0], scan_out[9:0]  21    in, out  scan_clk  50%    5,000       5,000       0         Mean scan_clk arrival,
                                                                                                           shift only
   ====================================  ====  =======  ========  =====  ==========  ==========  ========  ======================

sym_strobe is high for one core_clk cycle for each symbol. Strobes less than
six cycles apart are ignored and counted.

4. Supply
=========

4.1 Straps and pins
-------------------

The block's grid runs from the cell rails up to M9. M8 and M9 carry only VDD
and VSS straps, and the chip connects to the straps on M9. Their sizes are
listed below, with the offset of the first strap from the core edge.

.. table:: Supply straps on M8 and M9

   =====  ==========  ============  ==========  ===========
   Layer  Width (um)  Spacing (um)  Pitch (um)  Offset (um)
   =====  ==========  ============  ==========  ===========
   M8     2.0         1.0           21.6        3.8
   M9     2.0         1.0           21.6        3.8
   =====  ==========  ============  ==========  ===========

The pitch holds for each net, and each VSS strap has a VDD strap beside it
across the 1.0 um spacing. The M9 straps run across the whole core, seven for
each net, and the LEF gives their exact rectangles.

4.2 Connection from the chip
----------------------------

The chip feeds each rail from above, onto the block's M9 straps. The IR drop
of section 4.3 was found with bumps on the straps in a staggered array, each
rail's bumps about 50 um apart in rows 50 um apart, on every second strap of
the rail. Each bump was taken as three points along its strap, 6 um apart,
under a 16 um pad. The bump centers are listed below in the block's
coordinates.

.. table:: Bump centers of the IR drop analysis

   =====================  ===============================  ===============================
   Rows at y (um)         VDD straps at x (um)             VSS straps at x (um)
   =====================  ===============================  ===============================
   36, 136, 236           29.28, 72.48, 115.68             5.08, 48.28, 91.48, 134.68
   86, 186                7.68, 50.88, 94.08, 137.28       26.68, 69.88, 113.08
   =====================  ===============================  ===============================

This gives 17 bumps on VDD and 18 on VSS. The figures of section 4.3 hold
for this feed.

4.3 Static IR drop
------------------

The specification limits the static IR drop to 3% of the supply on each rail.
The drops of the chip's grid and of the block's grid add, so the limit is
split between them. The block's drop is measured by the sign-off command at
the typical corner (0.70 V, where 3% is 21 mV) with the power of the
sustained workload, from the bump points of section 4.2, with each of the 13
SRAMs taken as 3 mW (39 mW in all). The share left for the chip's grid down
to the block's straps is listed below.

.. table:: Static IR drop for each rail

   ====  ===============  =======================  =======================
   Rail  Limit            Block, sign-off run 9    Left for the chip
   ====  ===============  =======================  =======================
   VDD   3% (21.0 mV)     1.19% (8.3 mV)           1.81% (12.7 mV)
   VSS   3% (21.0 mV)     0.89% (6.2 mV)           2.11% (14.8 mV)
   ====  ===============  =======================  =======================

These are release 2.0's figures. Release 3.0, with the same feed and SRAM
power, reads 1.19% on its worst rail (sign-off run 10).

4.4 Power
---------

Release 2.0 draws 50.5 mW at the typical corner in the sustained workload,
with each SRAM taken as 3 mW (sign-off run 9), against 88.7 mW for releases
1.0 to 1.2. Of it, 39.0 mW is the 3 mW per SRAM, 1.7 mW the SRAMs' Liberty
power (almost all leakage, since each SRAM is clocked only when accessed)
and 9.7 mW the standard cells. A radio unit with two blocks of release 2.0
draws about 101 mW. In a downlink slot the uplink regions are gated, and the
standard-cell power is 15.6% of that at full uplink load (2.093 mW against
13.406 mW, trunk report of sign-off run 9). ``runs/power_breakdown.txt``
gives the parts of both releases.

The budget of the sustained workload is 55.0 mW for a block in both grades,
and the standard-cell power of a downlink slot may be at most 18% of that at
full uplink load. Release 3.0 draws 51.6 mW (sign-off run 10), and its
downlink slot 17.9% of full load (2.559 mW against 14.300 mW at 1.2288 GHz),
close to the limit (run record r18). ``runs/power_breakdown_3_0.txt`` gives
the parts of releases 2.0 and 3.0.

5. Scan
=======

The block has ten scan chains, added by the layout flow. Chain k runs from
scan_in[k] to scan_out[k], within one clock domain. The chains are stitched
by placed location, and no chain ends on the first stage of a synchronizer.
They hold 10,920 flops in all in release 2.0 (sign-off run 9), as listed
below.

.. table:: Scan chains, sign-off run 9

   ======  ========  =====  ================
   Chain   Clock     Flops  Data at scan_out
   ======  ========  =====  ================
   0 to 7  core_clk  1,219  Inverted
   8       cfg_clk   87     Inverted
   9       adc_clk   1,081  Inverted
   ======  ========  =====  ================

The kit's scan flops have only an inverted output, so every stage of a chain
inverts. A chain of even length therefore returns scan_in true at scan_out,
and a chain of odd length returns it inverted. A chain of L flops shows a bit
at scan_out L shift cycles after it enters, and at 100 MHz the longest chain
loads in about 12.2 us.

In scan shift, scan_en is 1 and the tester drives scan_clk into all three
clock pins. scan_en is also the test enable of every clock gate, the SRAM
gates and the combiner's stage gates included, so all gates are open, and
every SRAM chip enable is held low. The SRAMs therefore take the scan clock
with their chip enables low, keep their contents, and give unknown read data
until their next read in functional mode. The reset pins
have no effect on shifting, because every reset acts through the flops' data
inputs. In functional use scan_en must be held at 0.

6. Modes
========

The block has two modes, each with its own constraints, as listed below.

.. table:: Modes and their constraints

   =====  ========  ==========================================  ============================================
   Mode   scan_en   Clocks                                      Ports and exceptions
   =====  ========  ==========================================  ============================================
   func   0         core_clk, cfg_clk, adc_clk, ser_vclk        Budgets of section 3. Crossings between
                                                                adc_clk and core_clk and the reset pins are
                                                                bounded to one core period (941 ps or
                                                                813.8 ps) with no hold check
   shift  1         scan_clk on core_clk, cfg_clk and adc_clk   Every port 5,000 ps in and out. Every
                                                                regional gate open, SRAM chip enables low
   =====  ========  ==========================================  ============================================

There are no clock groups and no blanket false paths, and every exception
carries its reason in the constraints.

7. Hand-off views
=================

7.1 Files
---------

The views of release 1.2 are built from its routed database by ``make views
FLOW_VARIANT=metal`` into ``build/views/metal/``, those of release 1.1 with
``FLOW_VARIANT=eco`` and those of release 1.0 by ``make views`` into
``build/views/base/``. The views of release 2.0 are built with
``FLOW_VARIANT=lp`` into ``build/views/lp/``, and those of release 3.0 with
``FLOW_VARIANT=hs`` into ``build/views/hs/``, by the same targets and under
the same file names, with a timing model for each mode and corner. Release
3.0's constraints and models are those of the 1.2288 GHz grade. The
abstracts of releases 1.1 and 1.2 have release 1.0's pins exactly, which
``make lef-pins`` checks. The target fails if a file is missing or empty, or
if the check of the files finds a fault in one of them. The files are listed
below.

.. table:: Hand-off views

   ==================  ================================================  ==============  ===========================
   File                Content                                           Corner, mode    Use
   ==================  ================================================  ==============  ===========================
   bcc.gds             Merged layout, with the kit's cells and the SRAM  All             Chip assembly and physical
                       macros                                                            checks
   bcc.lef             Abstract with pins and obstructions               All             Chip floorplan and routing
   bcc_func_slow.lib   Timing model                                      SS, func        Chip timing, setup
   bcc_func_fast.lib   Timing model                                      FF, func        Chip timing, hold
   bcc_func_typ.lib    Timing model                                      Typical, func   Chip timing, typical corner
   bcc_shift_slow.lib  Timing model                                      SS, shift       Chip timing of scan shift
   bcc_shift_fast.lib  Timing model                                      FF, shift       Chip timing of scan shift
   bcc_shift_typ.lib   Timing model                                      Typical, shift  Chip timing of scan shift
   bcc.v               Routed netlist, flat, with the scan chains        All             Simulation and flat timing
   bcc_pg.v            Routed netlist with supply pins                   All             Chip LVS
   bcc_slow.spef       Parasitics of the routed block                    SS              Flat timing with bcc.v
   bcc_fast.spef       Parasitics of the routed block                    FF              Flat timing with bcc.v
   bcc_typ.spef        Parasitics of the routed block                    Typical         Flat timing with bcc.v
   bcc_func.sdc        Block constraints as the timer reads them         func            Flat timing
   bcc_shift.sdc       Block constraints as the timer reads them         shift           Flat timing in scan shift
   ==================  ================================================  ==============  ===========================

7.2 Layout and abstract
-----------------------

The LEF has the signal pins on M4 on the west and east edges and on M5 on the
north and south edges. M1 to M7 are obstructed over the whole block. M8 and
M9 carry only the supply straps of section 4.1, which the LEF gives as the
VDD and VSS pins, and are otherwise left open.

7.3 Timing models
-----------------

There is a timing model for each mode at each corner. Each model is written
in a session with its own mode and corner alone, because with several corners
loaded the fast model takes the slow clock-to-output. The models are written
from the mode's constraints without set_driving_cell, which would add the
clock driver's delay to every arc. Each output arc comes twice, and the group
with an sdf_cond holds the early delays. The SRAMs have typical views only,
so arcs through them rest on those views with a 10% derate at every corner,
and are estimates.

7.4 Netlists, parasitics and constraints
----------------------------------------

The netlist bcc.v leaves out filler and tap cells and has no supply pins,
and bcc_pg.v keeps every cell of the layout with its supply pins. The kit has a single set of
extraction rules, so the SPEF files of the three corners come from the same
extraction. The SDC files carry the port budgets of section 3 as numbers,
each against a reference register of the block whose clock arrival is
closest to the mean. These registers are named inside the block, so the
chip's constraints must put the block's instance path in front of them.

7.5 Model accuracy
------------------

Each timing model of release 1.2 was compared with its routed block (the
layout of sign-off run 8) by ``make model-slack FLOW_VARIANT=metal``, one mode
and corner a session. Release 2.0's models were built and read back by
sign-off run 9's view check, but not compared with its routed block in this
way, so the figures below are release 1.2's. The routed block was
read with the SPEF of that corner, and the model as the one cell of a
wrapper with the block's ports, both with the same mode constraints,
driving cells and loads. The models have no clock tree on which a reference
register can be named, so in both views the port budgets count from the
clock at the port and not from the mean tree arrival. The slacks below are
therefore lower than sign-off's by about the tree's insertion delay, and
inputs with a minimum delay of 0 show negative hold. Only the difference
between the two views is meant.

The worst slack of each port group is listed below in ps, with the model's
difference from the routed block. In shift mode the functional port groups
differ by the same amounts as in func mode.

.. table:: Port slack of the timing models against the routed block

   =====  ======  ==========  =======  =======  =====  =======  =======  =====
   Mode   Corner  Group         Setup    Model   Diff     Hold    Model   Diff
   =====  ======  ==========  =======  =======  =====  =======  =======  =====
   func   SS      rx_data       813.2    813.0   -0.2   -229.7   -229.4   +0.3
   func   SS      sym_strobe    363.5    362.9   -0.6   -187.7   -187.1   +0.6
   func   SS      ser_status     36.8     36.9   +0.1     45.4     45.2   -0.2
   func   SS      s_axi_in      746.4    746.3   -0.1   -246.8   -242.7   +4.1
   func   SS      s_axi_out     406.6    406.2   -0.4    424.3    424.0   -0.3
   func   SS      cw_data         3.1      2.8   -0.3    186.5    186.1   -0.4
   func   SS      layer         -86.1    -86.8   -0.7    406.7    406.6   -0.1
   func   FF      rx_data       911.2    911.0   -0.2   -136.8   -136.6   +0.2
   func   FF      sym_strobe    454.9    454.3   -0.6   -126.0   -125.1   +0.9
   func   FF      ser_status     78.7     78.8   +0.1    108.9    108.8   -0.1
   func   FF      s_axi_in      891.9    891.9   +0.0   -148.2   -144.6   +3.6
   func   FF      s_axi_out     691.4    691.2   -0.2    230.1    229.9   -0.2
   func   FF      cw_data       232.7    232.3   -0.4      3.4      3.3   -0.1
   func   FF      layer         190.7    190.4   -0.3    212.4    212.4   +0.0
   func   TT      rx_data       876.3    876.1   -0.2   -170.8   -170.5   +0.3
   func   TT      sym_strobe    426.2    425.6   -0.6   -148.1   -147.2   +0.9
   func   TT      ser_status     69.1     69.1   +0.0     86.3     86.2   -0.1
   func   TT      s_axi_in      838.5    838.5   +0.0   -185.6   -181.8   +3.8
   func   TT      s_axi_out     587.9    587.7   -0.2    301.5    301.3   -0.2
   func   TT      cw_data       149.8    149.6   -0.2     69.5     69.6   +0.1
   func   TT      layer          90.6     90.2   -0.4    282.4    282.5   +0.1
   shift  SS      scan_in      4969.4   4957.8  -11.6   -243.8   -240.9   +2.9
   shift  SS      scan_out     4387.1   4386.8   -0.3    416.8    416.7   -0.1
   shift  FF      scan_in      4981.3   4974.2   -7.1   -143.4   -140.5   +2.9
   shift  FF      scan_out     4628.0   4627.8   -0.2    219.8    219.8   +0.0
   shift  TT      scan_in      4976.2   4966.4   -9.8   -178.1   -175.2   +2.9
   shift  TT      scan_out     4541.1   4540.9   -0.2    291.7    291.6   -0.1
   =====  ======  ==========  =======  =======  =====  =======  =======  =====

The models agree with the routed block within 1 ps on every output and
within 4.1 ps on every functional input. The scan inputs read up to 11.6 ps
of setup slack less in the model, which errs on the safe side. The models are
estimates in the following respects:

- The SRAM views are typical only. Each fakeram Liberty file has one
  operating condition (0.70 V, 25 C), and the same file serves every corner,
  with the block's 10% derate on the SRAM cells.
- The models are written with propagated clocks, so every arc counts from
  the clock pin and holds the block's clock tree (section 2.3). The chip's
  tree must not add the block's tree again.
- The delay arcs are written without the constraints' derates of 0.95 early
  and 1.05 late, which the chip must apply, or the outputs read optimistic.
- In shift mode the shift clock enters on all three clock pins, and each pin
  is modelled as a clock of its own with the same edges, so the chip must
  drive the three pins from one clock.
- The router leaves path exceptions with -through or -to out of the models.

8. Software notes
=================

8.1 Programming order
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

8.2 Choosing SAMPLE_DELAY
-------------------------

Let D be the number of core cycles from the edge that samples a strobe to the
arrival of that symbol's first vector at the FIFO output, through the RF path,
the front end and the crossing. The delayed strobe comes SAMPLE_DELAY + 4
cycles after the strobe, and it must come no more than four vectors (about
8.6 cycles at 1.0625 GHz, 10 cycles at 1.2288 GHz) before the first vector
and no more than 8 cycles after it. SAMPLE_DELAY = D - 4 puts it on the first
vector, with at least 8 cycles to spare on either side. SAMPLE_DELAY reaches
4,095 cycles, 3.85 us at 1.0625 GHz and 3.33 us at 1.2288 GHz, which covers
a front-end delay of up to about 4,099 cycles (3.86 us and 3.34 us). A
BOUNDARY_ERRORS count that grows shows that SAMPLE_DELAY or the symbol
lengths are wrong.

D and SAMPLE_DELAY count core cycles of the block's own grade, which
software can tell from the ID register (section 1.1). A value found for one
grade does not suit the other, because a delay that is fixed in time takes
about 1.16 times as many cycles at 1.2288 GHz as at 1.0625 GHz.

8.3 Beam search
---------------

A sweep is written into the schedule as sweep symbols, each with its beam,
and the clear bit on the first of them empties the swept set (SEARCH_CTRL
bit 1 does the same at once). The search bit can be set on the strobe right
after the last sweep symbol, because the search waits for that symbol's
entry. A search can also be requested by SEARCH_CTRL bit 0, which waits for
the next strobe. A request during a running search is ignored and counted in
SEARCH_IGNORED.

The winner is ready within 9,480 cycles of the start strobe for any
SAMPLE_DELAY, in both grades. The bound counts core cycles, so it is a
shorter time at 1.2288 GHz, where a symbol is about 10,960 core cycles
against about 9,480 at 1.0625 GHz. SEARCH_STATUS shows the winner with the
beams a and b, or shows that no pair was found. It is installed at the first
strobe after it is ready. Its beams go into that strobe's codeword and its
weights apply from that symbol's opening. A BEAMS write waiting at the same
strobe wins for the beams, and a WEIGHT_COMMIT after the install replaces the
winner's weights.

8.4 Counters
------------

FIFO_DROPS stays at 0 in normal use. FIFO_DISCARDS grows in downlink and
guard symbols. STROBES_IGNORED counts strobes that came too close together,
and SER_STATUS_STICKY holds every serializer status bit seen since it was
last cleared. From release 1.2 a write clears only the bits written as 1, so
software clears exactly the bits that it has read and no status bit that
rises in between is lost. A bit that the serializer holds high stays 1 after
its clear (Interface Specification, section 7.5). In releases 1.0 and 1.1 any
write cleared all sixteen bits.

From release 1.1, a write to COUNTER_CLEAR (0x0044) clears each counter
whose bit is set, and software can read ID to tell the releases apart. A
clear written right after a core_clk reset is kept for FIFO_DROPS until the
FIFO's reset handshake ends, so the usual clear of all five counters after
a reset works without waiting. FIFO_DROPS may still count a drop from the
few cycles before the clear (Interface Specification, section 7.4).

9. Open items
=============

The items below are not met or not checked in full.

- The early sign-off in CI reads the east port delays as written, without the
  250 ps source latency of ser_vclk, and so fails two budgets that the whole
  sign-off passes. The whole run's timing checks stand in for them.
- The DRC deck of the sign-off command ran on a sample of the die's windows,
  drawn by seed, and did not judge 75,401 markers in rules that stock blocks
  also break (sign-off run 9).
- In the sign-off command's RTL check, the next states of 1,120 of the
  10,934 registers, in the complex multipliers, rest on 64 random runs of
  20,000 cycles (sign-off run 9). The project's equivalence run proves the
  routed netlist's outputs and SRAM inputs equal to the RTL with the
  registers left free, which covers the multipliers' function but not their
  registers one by one.
- Two of the 30 mutants survive the testbench (the search's settle wait, and
  the test enable of one SRAM gate held at 1, which only costs power and
  which the SRAM clock check catches), and two of the 20 in the control set
  (sign-off run 9). Which mutants survive varies between runs. None changes
  what the specification fixes at the ports and registers.
- Hold at FF is +3.1 ps, 0.1 ps below release 1.2's, on the ser_status
  inputs in shift mode (sign-off run 9).
- Release 2.0's timing models were not compared with its routed block
  (section 7.5).
- A COUNTER_CLEAR with a counter at 0xFFFF and two BOUNDARY_ERRORS events at
  the clear's own edge are tested only in the unit-level bench, which drives
  the clear inputs of the units that hold the counters. The path through AXI
  and the register block is not part of those cases.
- That a status bit set at the clear's edge wins over the clear of
  SER_STATUS_STICKY cannot be seen at the ports, since that edge lies inside
  the window of section 7.5 of the Interface Specification. The bench checks
  the window, and the logic was read and proved equal to its RTL, but no test
  would fail if the clear won.
- The power figures come from simulations without cell delays, so glitch
  power is not counted, and the SRAMs' power is what their Liberty states
  plus the specification's 3 mW each.
