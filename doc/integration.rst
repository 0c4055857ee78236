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
   Die                 147.96 x 272.16 um (40,268.8 um2); release 4.0 137.808 x
                       248.130 um (34,194.3 um2, section 1.3)
   Core                145.80 x 270.00 um, inside a margin of 1.08 um; release 4.0
                       135.648 x 245.970 um
   Release             2.0, ID 0x0BCC0004, the 1.0625 GHz grade, 3.0, ID 0x0BCC0005,
                       the 1.2288 GHz grade, and 4.0, ID 0x0BCC0006, release 2.0
                       in a smaller outline (section 1.1)
   Signal pins         835 (west 135, east 529, south 35, north 136)
   Metal layers        Signals up to M7, supply straps on M8 and M9
   SRAM macros         13, ASAP7 fakeram
   Core clock          1.0625 GHz (releases 2.0 and 4.0) or 1.2288 GHz (release 3.0)
   Timing corners      SS (0.63 V, 100 C) with 5% OCV, hold also at FF
   Worst slack         +8.7 ps setup at SS, +3.1 ps hold at FF (release 2.0, sign-off
                       run 9); +8.1 ps and +6.1 ps at 813.8 ps (release 3.0,
                       sign-off run 11); +5.2 ps and +2.1 ps (release 4.0,
                       sign-off run 12)
   Power               50.46 mW (release 2.0, sign-off run 9), 51.58 mW (release
                       3.0, sign-off run 11) and 50.63 mW (release 4.0, sign-off
                       run 12), typical corner, sustained workload, SRAMs
                       included, budget 55.0 mW in both grades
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
2.0's macro places and spare cells placed as in release 2.0. The gate, tree
buffers and delay stages of its seq clock branch are SLVT, so that the east
outputs meet both their setup and their hold bound at the shorter period
(Design Plan, section 15).

Release 4.0 is release 2.0 in an outline 15% smaller, for radio units at
1.0625 GHz whose chip floorplan is laid out anew: its die is 137.808 x
248.130 um (34,194.3 um2, 84.9% of release 2.0's), and it keeps release
2.0's function but for the ID, every limit and target of release 2.0, the
13 macros at full size, and each port on release 2.0's edge in release
2.0's order along it. Its pin places, abstract and supply straps are new
(section 1.3), so it does not plug into release 2.0's socket. It is a new
base layout from its own synthesis, with release 2.0's macro arrangement
drawn closer together (Design Plan, section 16).

Release 5.0 is release 4.0 with each beam's measurement entry in two
256x256 macros in place of eight 256x64 banks, so the block has 7 SRAM
macros where it had 13 (Design Plan, section 17). Its function, register map
and results at the ports are release 4.0's but for the ID, and it plugs into
release 4.0's socket: the same die, every pin in the same place on the same
layer, and the same abstract pins (section 1.4), so a chip floorplan made for
release 4.0 takes it as it is.

Radio units whose PLL runs at 1.0625 GHz take release 2.0, or release 4.0
or 5.0 where the chip is floorplanned for the smaller socket, and those
whose PLL runs at 1.2288 GHz take release 3.0. Releases 2.0 and 3.0 plug into the
same socket, and software tells the releases apart by the ID register
(Interface Specification, section 7.2). Release 2.0 is signed off with the configuration bcc_lp
(``signoff/bcc_lp.toml``) by sign-off run 9, and release 3.0 with bcc_hs
(``signoff/bcc_hs.toml``, with its limits in ``signoff/bcc_hs.limits.toml``)
by sign-off run 11, release 4.0 with bcc_ar (``signoff/bcc_ar.toml``,
with its limits in ``signoff/bcc_ar.limits.toml``) by sign-off run 12, and
release 5.0 with bcc_wm (``signoff/bcc_wm.toml``, with its limits in
``signoff/bcc_wm.limits.toml``) by sign-off run 13. ``make signoff`` builds
and signs off release 5.0, ``make signoff-4.0`` release 4.0, ``make
signoff-3.0`` release 3.0 and ``make signoff-2.0`` release 2.0. Sign-off run 11 ran ``make
signoff`` on a clean checkout of commit 74a6162 and ended in SIGNOFF PASS
bcc_hs with 29 checks passed. Its layout is byte for byte that of sign-off
run 10 (final DEF md5 a413ad61), and its figures equal run 10's. Sign-off
run 12 ran ``make signoff`` on a clean checkout of commit a8d6298 (final
DEF md5 20c00ed5) and ended in SIGNOFF PASS bcc_ar with 29 checks passed.
Sign-off run 13 ran ``make signoff`` on a clean checkout of commit 6dfbb79
(final DEF md5 f9685e03) and ended in SIGNOFF PASS bcc_wm with 29 checks
passed.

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
   4.0      0x0BCC0006  Release 2.0 in a die 15% smaller, with new pin places. New base
                        layout, a cell at each port's pin, 44 clusters of spare cells
   5.0      0x0BCC0007  Release 4.0 with the measurement store in two 256x256 macros,
                        7 SRAMs in all, in release 4.0's socket. New base layout,
                        48 clusters of spare cells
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
1.2 uses 27. Release 4.0 carries 792 spare cells of release 2.0's mix in 44
clusters, each with its tie cell, since six of release 2.0's grid points
fall on macros in the smaller core.

1.3 Socket of release 4.0
-------------------------

Release 4.0's die is 137.808 x 248.130 um, with a core of 135.648 x
245.970 um inside the same 1.08 um margin. Every port lies on release 2.0's
edge and in release 2.0's order along it, with the pins on the same layers
(M4 west and east, M5 north and south). The pin places by edge are listed
below. ``runs/socket_4_0.txt`` (``make socket-pins``) gives the outline and
every pin's layer and coordinates, edge by edge, from the final layout of
sign-off run 12, and the LEF of ``make views FLOW_VARIANT=ar`` the pin
shapes.

.. table:: Pins of release 4.0 by edge

   ======  ====  =====  =========================  ===========  ================================
   Edge    Pins  Layer  Span along the edge (um)   Mean pitch   Groups, in order along the edge
   ======  ====  =====  =========================  ===========  ================================
   West    135   M4     69.47 to 145.79 (y)        0.570 um     rx (lower part), cfg_clk,
                                                                adc_clk, core_clk at y = 124.09,
                                                                resets, rx (upper part)
   East    529   M4     8.17 to 192.01 (y)         0.348 um     cw_valid and cw_data, then
                                                                ser_status
   South   35    M5     49.50 to 88.33 (x)         1.142 um     Layer outputs
   North   136   M5     4.48 to 133.36 (x)         0.955 um     AXI, sym_strobe and scan_en,
                                                                scan ports
   ======  ====  =====  =========================  ===========  ================================

Every input drives a single buffer at its pin, and every output is driven
by a single buffer at its pin, so that the timing models match the block at
each port (section 7.5). ``make port-cells`` measures it on the final
layout: every data port's cell lies within 3.2 um of its pin, but the
drivers of the cw outputs whose pins lie behind the east codebook column,
which stand in the codebook channel at their pins' height, 20.6 to 25.2 um
inside (the column and its halo take 20.3 um). core_clk and cfg_clk drive
one cell each, 6.7 and 7.7 um inside, and adc_clk the first delay stage of
each of its two branches, about 5 um inside. The port budgets of section 3,
in the 1.0625 GHz column, hold for release 4.0 unchanged, with the same
driver and load.

1.4 Release 5.0 in release 4.0's socket
---------------------------------------

Release 5.0 is a drop-in for release 4.0. Its die, core, pins, pin layers
and pin order are release 4.0's, which the sign-off configuration holds
against release 4.0's routed layout ([frozen], 0 changes in sign-off run
13), and ``make socket-pins FLOW_VARIANT=wm`` finds every pin equal to
``runs/socket_4_0.txt``. The abstract's outline and pins are release 4.0's,
which ``make lef-pins`` checks, and its M8 and M9 straps are the same. The
clocks, port budgets, register map and software notes do not change, and
software tells the releases apart by the ID register (0x0BCC0007).

What changes for the chip is listed below, with release 4.0's figures
beside release 5.0's.

.. table:: Release 5.0 against release 4.0

   ===============================  =======================  =======================
   Figure                           Release 4.0, run 12      Release 5.0, run 13
   ===============================  =======================  =======================
   SRAM macros                      13 (8 x 256x64,          7 (2 x 256x256,
                                    4 x 256x128, 256x32)     4 x 256x128, 256x32)
   Macro area                       11,587.0 um2             11,555.0 um2
   Power, sustained workload        50.63 mW                 31.76 mW
   SRAMs at 3 mW each               39.0 mW                  21.0 mW
   Standard cells, downlink slot    16.0% of full load       15.6% of full load
   Static IR drop, VDD / VSS        1.23% / 0.96%            1.15% / 0.79%
   Bumps used, VDD / VSS            15 / 18                  15 / 18
   Setup and hold slack             +5.2 and +2.1 ps         +5.4 and +4.4 ps
   Largest insertion delay, SS      321.9 ps (cfg_clk)       305.8 ps (an SRAM)
   Timing models against block      within 0.7 ps            within 0.8 ps
   Spare cells                      792 in 44 clusters       912 in 48 clusters
   ===============================  =======================  =======================

Power and IR drop take each SRAM as 3 mW whatever its size, as the
specification does, and the kit's Liberty views give every size the same
power. The lower power of release 5.0 therefore comes from the count of
macros under that rule, and stays an estimate until the chip's own memory
views are used. The block draws less current through the same bumps, so
the chip's grid may keep release 4.0's share of the drop (section 4.3).

1.5 Releases 5.0 and 3.0 after their mends
-------------------------------------------

Releases 5.0 of commit acfd2a1 and 3.0 of commit 8833e44, and later, carry
the four mends of the sample side, the AXI slave and the sample FIFO
around bursts, pauses and resets (Interface Specification, sections 2.2,
3.2, 3.3, 7.4 and 10), and each has a new layout in its own socket with
the same die, pins, clocks, port budgets and register map. Their IDs are
unchanged, so the chip tells a mended block from an earlier layout of the
same release only by its commit or final DEF md5 (release 5.0: 328c3dee,
release 3.0: 122f8894). The layouts of commits 0a6e811 and 639d0f1
(514fe3ff, 82b05158) carry the first three mends, those of commit a210297
(66d7982b, 22eed12a) the first two, and those of commit 065d77b (5f07f7dd,
517addd9) the first alone. The figures of these notes that name sign-off
runs 13 and 11 are those of the earlier layouts. The mended layouts'
figures are listed below.

.. table:: Releases 5.0 and 3.0 after their mends

   ===============================  =======================  =======================
   Figure                           Release 5.0, run 22      Release 3.0, run 21
   ===============================  =======================  =======================
   Setup and hold slack             +4.3 and +1.7 ps         +8.9 and +6.7 ps
   Power, sustained workload        32.23 mW                 51.60 mW
   Static IR drop, worst rail       1.15%                    1.26%
   Largest insertion delay, SS      319.8 ps (adc_clk)       328.0 ps (scan_clk)
   Standard cells, downlink slot,   17.6% of full load       17.5% of full load
   typical corner
   Standard cells, downlink slot,   24.1% of full load       24.1% of full load
   SS, 0.63 V, 100 C
   Timing models against block      within 0.8 ps            6.2 ps pessimistic in
                                                             setup, 5.5 ps optimistic
                                                             in hold (ser_status[1])
   ===============================  =======================  =======================

Two points change what the chip sees. core_clk logic enters reset one
core_clk edge later than before, at the third edge after rst_core_n is
first sampled low, while cw_valid, cw_data and the layer outputs are still
0 from the third core edge after the pin falls. The idle slot misses the
limit of 18% at SS, where leakage makes about 40% of the idle cell power,
so a chip power budget for the downlink slot must take these figures.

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

Each SRAM is clocked through a gate of its own beside its clock pin, and the
SRAM branch is balanced at the macro pins, so the macros are clocked with the
registers. The multipliers' register stages sit behind five gates below the
comb region's gate, whose trees are built first. Release 3.0's tree is held
to the same limits as release 2.0's, with the seq branch's gate, tree and
delay stages in SLVT. The trees were measured on the layout of sign-off run
9 for release 2.0 and on that of sign-off run 11 for release 3.0, each in
the trunk report of its run (``runs/trunk_report.txt`` and
``runs/trunk_report_3_0.txt``). The timing models of section 7 include
them. The main figures are listed below.

.. table:: Clock tree

   ===================================  ============================  ============================  ============
   Figure                               Release 2.0, sign-off run 9   Release 3.0, sign-off run 11  Limit
   ===================================  ============================  ============================  ============
   core_clk insertion delay, SS         267.2 to 295.2 ps             295.3 to 323.6 ps             350 ps
   core_clk insertion delay, FF         153.9 to 174.0 ps             171.4 to 215.0 ps             350 ps
   SRAM clock pins, SS                  271.5 to 279.8 ps             301.4 to 310.0 ps             350 ps
   Largest insertion delay, any clock   295.8 ps (adc_clk, SS)        323.6 ps (core_clk, SS)       350 ps
   core_clk skew                        28.0 ps at SS, 20.1 ps at FF  28.3 ps at SS, 43.5 ps at FF  80 ps
   adc_clk skew, SS                     16.9 ps                       17.5 ps                       80 ps
   scan_clk skew in shift               28.6 ps at SS, 23.2 ps at FF  28.3 ps at SS, 44.6 ps at FF  80 ps
   Clock gates                          24 (5 regions, FIFO storage,  24, as in release 2.0         at least 5
                                        13 SRAMs, 5 in the combiner)
   Gated core_clk flops                 9,109 of 9,752 (93.4%)        9,109 of 9,752 (93.4%)        at least 75%
   ===================================  ============================  ============================  ============

The insertion delay of each branch at SS is listed below in ps, as the
earliest and the latest arrival at its sinks and the skew between them. The
branches comb, meas, search, seq and table are the five gated regions of
core_clk, free holds its ungated registers, sram the 13 SRAM clock pins and
adc_storage the gated FIFO storage. The scan_clk row is measured in shift
mode, where every other branch reads as in func mode.

.. table:: Insertion delay and skew of each branch at SS

   ================  ======  ======  ======  ======  ======  ======  ======
   Branch            Sinks   Min,    Max,    Skew,   Min,    Max,    Skew,
                             run 9   run 9   run 9   run 11  run 11  run 11
   ================  ======  ======  ======  ======  ======  ======  ======
   comb              1,586   268.0   281.7   13.7    295.5   308.1   12.6
   meas              1,110   271.8   277.2   5.5     295.3   301.4   6.0
   search            4,888   276.9   286.0   9.1     315.7   323.6   7.8
   seq               545     267.2   273.2   6.0     306.0   314.7   8.8
   table             980     270.4   275.1   4.7     308.5   316.0   7.5
   free              643     291.5   295.2   3.7     314.7   320.6   6.0
   sram              13      271.5   279.8   8.3     301.4   310.0   8.6
   core_clk          9,765   267.2   295.2   28.0    295.3   323.6   28.3
   cfg_clk           87      286.7   291.0   4.3     311.1   321.3   10.3
   adc_free          57      278.9   280.1   1.1     305.7   306.9   1.2
   adc_storage       1,024   293.0   295.8   2.8     320.5   323.2   2.7
   adc_clk           1,081   278.9   295.8   16.9    305.7   323.2   17.5
   scan_clk, shift   10,933  267.2   295.8   28.6    295.3   323.6   28.3
   ================  ======  ======  ======  ======  ======  ======  ======

The same figures at FF are listed below. Release 3.0's seq branch, whose
cells are SLVT, is the latest branch at FF but not at SS, so core_clk's
skew at FF grows to 43.5 ps in that release.

.. table:: Insertion delay and skew of each branch at FF

   ================  ======  ======  ======  ======  ======  ======  ======
   Branch            Sinks   Min,    Max,    Skew,   Min,    Max,    Skew,
                             run 9   run 9   run 9   run 11  run 11  run 11
   ================  ======  ======  ======  ======  ======  ======  ======
   comb              1,586   155.4   171.5   16.1    179.2   195.7   16.5
   meas              1,110   162.7   167.8   5.1     177.7   182.2   4.5
   search            4,888   160.4   169.8   9.3     181.9   190.4   8.5
   seq               545     159.5   162.9   3.4     207.2   215.0   7.8
   table             980     153.9   159.2   5.3     176.0   182.9   6.9
   free              643     169.3   174.0   4.7     172.6   181.9   9.3
   sram              13      154.2   163.1   8.9     171.4   180.1   8.7
   core_clk          9,765   153.9   174.0   20.1    171.4   215.0   43.5
   cfg_clk           87      160.1   163.5   3.5     174.7   182.2   7.5
   adc_free          57      150.8   154.7   3.8     170.4   172.2   1.8
   adc_storage       1,024   156.5   159.5   2.9     171.7   175.2   3.5
   adc_clk           1,081   150.8   159.5   8.6     170.4   175.2   4.8
   scan_clk, shift   10,933  150.8   174.0   23.2    170.4   215.0   44.6
   ================  ======  ======  ======  ======  ======  ======  ======

The setup slack of each regional gate's enable in func mode is listed below
in ps. In shift mode scan_en holds every gate open, so no enable is timed.

.. table:: Enable slack of the regional gates

   ======  =========  =========  ==========  ==========
   Region  SS, run 9  FF, run 9  SS, run 11  FF, run 11
   ======  =========  =========  ==========  ==========
   comb    210.0      523.2      154.2       440.7
   meas    223.8      544.5      194.7       464.1
   search  181.3      511.2      205.4       462.6
   seq     231.8      537.1      172.9       438.7
   table   228.3      535.9      203.4       461.6
   ======  =========  =========  ==========  ==========

The SRAM gates are listed below in ps, as the range over the 13 gates in
func mode. The offset is the arrival at the SRAM clock pin less the mean
core_clk arrival, and may be at most 80 ps either way. The tightest enable
is u_sequencer/u_codebook_1's at SS in both releases.

.. table:: SRAM clock gates, range over the 13 gates

   ===================================  ==============  ==============  ==============  ==============
   Figure                               SS, run 9       FF, run 9       SS, run 11      FF, run 11
   ===================================  ==============  ==============  ==============  ==============
   Arrival at the SRAM clock pin        271.5 to 279.8  154.2 to 163.1  301.4 to 310.0  171.4 to 180.1
   Offset from the core_clk mean        -7.6 to +0.7    -10.6 to -1.7   -11.4 to -2.7   -14.4 to -5.7
   Enable slack                         177.5 to 378.9  542.2 to 641.5  78.7 to 190.2   434.1 to 484.1
   ===================================  ==============  ==============  ==============  ==============

Release 4.0's tree is held to the same limits, with release 2.0's trunk,
gates and branch settings in the smaller core. It was measured on the
layout of sign-off run 12 by its trunk report (``runs/trunk_report_4_0.txt``).
Its branches are listed below at SS and FF beside release 2.0's. Each
branch ends 1 to 31 ps later than in release 2.0 at SS, the latest being
cfg_clk at 321.9 ps against the limit of 350 ps, whose first delay stage
the port ECO moved to its pin (Design Plan, section 16.4), and core_clk's
skew is 24.6 ps at SS against 28.0 ps. In shift mode, where scan_clk
drives all three trees, the skew is 42.4 ps at SS, since cfg_clk's branch
ends 16 ps after core_clk's latest.

.. table:: Insertion delay and skew of each branch, releases 2.0 and 4.0 at SS

   ================  ======  ======  ======  ======  ======  ======  ======
   Branch            Sinks   Min,    Max,    Skew,   Min,    Max,    Skew,
                             run 9   run 9   run 9   run 12  run 12  run 12
   ================  ======  ======  ======  ======  ======  ======  ======
   comb              1,586   268.0   281.7   13.7    287.5   300.2   12.7
   meas              1,110   271.8   277.2   5.5     283.0   292.5   9.5
   search            4,888   276.9   286.0   9.1     280.9   288.2   7.3
   seq               545     267.2   273.2   6.0     290.4   297.8   7.3
   table             980     270.4   275.1   4.7     292.5   297.8   5.3
   free              643     291.5   295.2   3.7     297.8   305.6   7.7
   sram              13      271.5   279.8   8.3     299.2   305.1   5.8
   core_clk          9,765   267.2   295.2   28.0    280.9   305.6   24.6
   cfg_clk           87      286.7   291.0   4.3     314.5   321.9   7.4
   adc_free          57      278.9   280.1   1.1     279.4   281.7   2.2
   adc_storage       1,024   293.0   295.8   2.8     293.1   296.6   3.5
   adc_clk           1,081   278.9   295.8   16.9    279.4   296.6   17.2
   scan_clk, shift   10,933  267.2   295.8   28.6    279.4   321.9   42.4
   ================  ======  ======  ======  ======  ======  ======  ======

The same figures at FF are listed below.

.. table:: Insertion delay and skew of each branch, releases 2.0 and 4.0 at FF

   ================  ======  ======  ======  ======  ======  ======  ======
   Branch            Sinks   Min,    Max,    Skew,   Min,    Max,    Skew,
                             run 9   run 9   run 9   run 12  run 12  run 12
   ================  ======  ======  ======  ======  ======  ======  ======
   comb              1,586   155.4   171.5   16.1    163.9   181.2   17.4
   meas              1,110   162.7   167.8   5.1     164.4   173.9   9.5
   search            4,888   160.4   169.8   9.3     166.5   174.3   7.7
   seq               545     159.5   162.9   3.4     169.2   175.3   6.1
   table             980     153.9   159.2   5.3     161.7   167.5   5.8
   free              643     169.3   174.0   4.7     169.6   180.1   10.5
   sram              13      154.2   163.1   8.9     168.9   174.3   5.3
   core_clk          9,765   153.9   174.0   20.1    161.7   181.2   19.5
   cfg_clk           87      160.1   163.5   3.5     171.9   179.2   7.3
   adc_free          57      150.8   154.7   3.8     156.3   160.3   4.0
   adc_storage       1,024   156.5   159.5   2.9     155.9   159.1   3.2
   adc_clk           1,081   150.8   159.5   8.6     155.9   160.3   4.4
   scan_clk, shift   10,933  150.8   174.0   23.2    155.9   181.2   25.3
   ================  ======  ======  ======  ======  ======  ======  ======

The enable slack of the regional gates and the SRAM gates of release 4.0
are listed below in ps beside release 2.0's. 9,109 of the 9,752 core_clk
flops (93.4%) are behind the regional gates, as in release 2.0, and the
tightest SRAM gate enable is again u_sequencer/u_codebook_1's at SS.

.. table:: Enable slack of the gates, releases 2.0 and 4.0

   ==========================  ==============  ==============  ==============  ==============
   Gate                        SS, run 9       FF, run 9       SS, run 12      FF, run 12
   ==========================  ==============  ==============  ==============  ==============
   comb                        210.0           523.2           324.0           592.9
   meas                        223.8           544.5           229.6           538.0
   search                      181.3           511.2           255.0           538.9
   seq                         231.8           537.1           332.4           579.4
   table                       228.3           535.9           352.0           589.5
   13 SRAM gates, range        177.5 to 378.9  542.2 to 641.5  148.3 to 319.8  530.9 to 607.8
   SRAM clock pin, range       271.5 to 279.8  154.2 to 163.1  299.2 to 305.1  168.9 to 174.3
   ==========================  ==============  ==============  ==============  ==============

Release 5.0's tree is release 4.0's with 7 SRAM gates in place of 13. It
was measured on the layout of sign-off run 13 by its trunk report
(``runs/trunk_report_5_0.txt``), and its branches are listed below at SS
and FF. The latest sink is an SRAM clock pin at 305.8 ps at SS, 16.1 ps
earlier than release 4.0's latest (cfg_clk), and core_clk's skew is 25.5
ps at SS against 24.6 ps. The tree step gave adc_clk's ungated branch
seven delay stages and cfg_clk's six, where release 4.0 has six and seven,
and kept the other branches' counts (run record r29).

.. table:: Insertion delay and skew of each branch, release 5.0 (run 13)

   ================  ======  ======  ======  ======  ======  ======  ======
   Branch            Sinks   Min,    Max,    Skew,   Min,    Max,    Skew,
                             SS      SS      SS      FF      FF      FF
   ================  ======  ======  ======  ======  ======  ======  ======
   comb              1,586   280.3   292.3   12.0    163.8   178.2   14.4
   meas              1,110   294.6   298.5   3.8     172.5   176.6   4.1
   search            4,888   283.5   292.8   9.3     171.1   179.9   8.9
   seq               545     284.6   288.9   4.3     167.2   171.7   4.5
   table             980     296.3   302.5   6.2     161.2   168.6   7.3
   free              643     285.9   290.5   4.6     169.4   174.7   5.2
   sram              7       301.6   305.8   4.2     172.8   175.1   2.3
   core_clk          9,759   280.3   305.8   25.5    161.2   179.9   18.7
   cfg_clk           87      296.6   298.3   1.6     166.3   168.7   2.4
   adc_free          57      295.2   298.9   3.7     165.6   167.2   1.6
   adc_storage       1,024   293.7   297.8   4.2     156.5   160.3   3.7
   adc_clk           1,081   293.7   298.9   5.2     156.5   167.2   10.7
   scan_clk, shift   10,927  280.3   305.8   25.5    156.5   179.9   23.4
   ================  ======  ======  ======  ======  ======  ======  ======

The enable slack of release 5.0's gates is listed below in ps. 9,109 of
the 9,752 core_clk flops (93.4%) are behind the regional gates, as in
release 4.0. The tightest SRAM gate enable is again
u_sequencer/u_codebook_1's at SS.

.. table:: Enable slack of the gates, release 5.0 (run 13)

   ==========================  ==============  ==============
   Gate                        SS              FF
   ==========================  ==============  ==============
   comb                        355.1           586.4
   meas                        288.4           567.2
   search                      203.7           521.0
   seq                         267.8           554.6
   table                       314.9           580.8
   7 SRAM gates, range         218.7 to 408.0  575.2 to 663.1
   SRAM clock pin, range       301.6 to 305.8  172.8 to 175.1
   ==========================  ==============  ==============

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
each net, and the LEF gives their exact rectangles. Release 4.0's grid has
the same layers, widths, pitches and offset, and its narrower core holds six
VDD and seven VSS straps on M9, from x = 4.88 um (VSS) and 7.88 um (VDD) to
134.48 um (VSS) and 115.88 um (VDD), at centers.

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
for this feed. Release 4.0 was analysed with the same array, less the two
VDD bumps on the strap at x = 137.28 um. That place is inside release 4.0's
die (137.808 um wide) but beyond its core, which ends at x = 136.728 um, and
the grid ends with the core, so 15 bumps feed VDD and 18 feed VSS.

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
power, reads 1.19% (8.3 mV) on its worst rail (sign-off run 11), so at least
1.81% (12.7 mV) is left for the chip's grid on either rail in both grades.
Release 4.0 reads 1.23% (8.6 mV, at the schedule table) on VDD and 0.96%
(6.7 mV) on VSS (sign-off run 12), so 1.77% (12.4 mV) and 2.04% (14.3 mV)
are left for the chip's grid. Release 5.0, with 7 SRAMs at 3 mW (21 mW)
on the same bumps, reads 1.15% on VDD and 0.79% on VSS (sign-off
run 13), so a chip grid that leaves release 4.0 its share leaves release
5.0 at least as much.

4.4 Power
---------

The power of each grade at the typical corner in the sustained workload is
listed below, with each SRAM taken as 3 mW. The budget is 55.0 mW for a
block in both grades. In a downlink slot the uplink regions are gated, and
the standard-cell power may then be at most 18.0% of that at full uplink
load. Releases 1.0 to 1.2 drew 88.7 mW.

.. table:: Power in the sustained workload, typical corner

   ===============================  =====================  =====================  =====================  =======
   Figure                           Release 2.0,           Release 3.0,           Release 4.0,           Budget
                                    sign-off run 9         sign-off run 11        sign-off run 12
   ===============================  =====================  =====================  =====================  =======
   Block                            50.46 mW               51.58 mW               50.63 mW               55.0 mW
   SRAMs at 3 mW each               39.0 mW                39.0 mW                39.0 mW
   SRAMs, Liberty power             1.7 mW                 1.7 mW                 1.7 mW
   Standard cells                   9.7 mW                 10.9 mW                9.9 mW
   Standard cells, downlink slot    2.093 mW, 15.6% of     2.559 mW, 17.9% of     2.180 mW, 16.0% of     18.0%
                                    13.406 mW at load      14.300 mW at load      13.618 mW at load
   Two blocks of a radio unit       about 101 mW           about 103 mW           about 101 mW
   ===============================  =====================  =====================  =====================  =======

The SRAMs' Liberty power is almost all leakage, since each SRAM is clocked
only when accessed. Release 3.0's standard cells draw 1.1 mW more than
release 2.0's, mostly in the combiner (5.24 mW against 4.86 mW) and in the
top level's tree and repair cells (3.36 mW against 2.86 mW). Of the clock
branches, the ungated part of core_clk rises most (1.63 mW against 1.30 mW).
Release 3.0's downlink slot is 0.1 points below the limit. The downlink
figures are those of the trunk report of sign-off run 9 and of ``make
idle-power`` in sign-off run 11, which ran the workload at 813.8 ps.
``runs/power_breakdown.txt`` gives the parts of releases 1.2 and 2.0, and
``runs/power_breakdown_3_0.txt`` those of releases 2.0 and 3.0. The latter's
release 3.0 column comes from the power run of sign-off run 10, on the
layout that run 11 repeated byte for byte. Release 4.0's standard cells
draw 0.2 mW more than release 2.0's with about the same cell area. Its
power was not broken down by unit. Its downlink figures come from the
trunk report of sign-off run 12.

Release 5.0 draws 31.76 mW in the sustained workload (sign-off run 13),
against a bound of 34.0 mW, of which 21.0 mW are its 7 SRAMs at 3 mW each.
Its standard cells draw 2.115 mW in the downlink slot, 15.6% of the
13.526 mW at full load (trunk report of run 13). Power and IR drop take
each SRAM as 3 mW whatever its size, as the specification does, and the
kit's Liberty views give the 256x256 the same power as the 256x64, so the
lower figure comes from the count of macros under that rule and stays an
estimate until the chip's own memory views are used.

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
``FLOW_VARIANT=hs`` into ``build/views/hs/``, and those of release 4.0 with
``FLOW_VARIANT=ar`` into ``build/views/ar/``, by the same targets and under
the same file names, with a timing model for each mode and corner. Release
3.0's constraints and models are those of the 1.2288 GHz grade. Release
4.0's abstract has its own outline and pin places (section 1.3). The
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

Each timing model of release 3.0 was compared with its routed block, on the
layout and views of sign-off run 11, by ``make model-slack FLOW_VARIANT=hs
SPEED_GRADE=hs``, one mode and corner a session. The routed block was read
with the SPEF of that corner, and the model as the one cell of a wrapper
with the block's ports, both with the same mode constraints, driving cells
and loads. The models have no clock tree on which a reference register can
be named, so in both views the port budgets count from the clock at the
port and not from the mean tree arrival. The slacks below are therefore
lower than sign-off's by about the tree's insertion delay, and inputs with a
minimum delay of 0 show negative hold. Only the difference between the two
views is meant.

Release 2.0's models were built and read back by sign-off run 9's view
check, but not compared with its routed block in this way. Release 1.2's
models, compared on the layout of sign-off run 8, agreed within 1 ps on
every output and within 4.1 ps on every functional input. That comparison
is superseded by release 3.0's.

The worst slack of each port group is listed below in ps, with the model's
slack less the routed block's, so that a positive difference is
optimistic. In shift mode the port groups that func mode also compares
differ by the same amounts as in func mode, so only the scan ports are
listed for it.

.. table:: Port slack of release 3.0's timing models against the routed block

   =====  ======  ==========  =======  =======  =====  =======  =======  =====
   Mode   Corner  Group         Setup    Model   Diff     Hold    Model   Diff
   =====  ======  ==========  =======  =======  =====  =======  =======  =====
   func   SS      rx_data       906.1    905.8   -0.3   -264.1   -264.3   -0.2
   func   SS      sym_strobe    403.9    403.9   +0.0   -219.2   -219.2   +0.0
   func   SS      ser_status     15.2     15.3   +0.1     36.1     37.1   +1.0
   func   SS      s_axi_in      720.8    720.9   +0.1   -244.4   -244.2   +0.2
   func   SS      s_axi_out     205.5    205.0   -0.5    443.0    442.7   -0.3
   func   SS      cw_data         8.0      7.4   -0.6    145.9    146.0   +0.1
   func   SS      layer        -117.0   -117.3   -0.3    410.3    410.0   -0.3
   func   FF      rx_data       942.4    942.1   -0.3   -150.1   -150.2   -0.1
   func   FF      sym_strobe    422.7    422.6   -0.1   -123.5   -123.6   -0.1
   func   FF      ser_status     34.3     30.4   -3.9    113.4    114.5   +1.1
   func   FF      s_axi_in      806.9    806.9   +0.0   -150.5   -150.4   +0.1
   func   FF      s_axi_out     528.6    528.3   -0.3    232.4    232.4   +0.0
   func   FF      cw_data       188.6    188.2   -0.4      6.7      6.5   -0.2
   func   FF      layer         126.7    126.5   -0.2    227.2    227.1   -0.1
   func   TT      rx_data       931.5    931.2   -0.3   -192.9   -193.0   -0.1
   func   TT      sym_strobe    417.7    417.7   +0.0   -155.7   -155.8   -0.1
   func   TT      ser_status     28.4     28.1   -0.3     84.0     85.1   +1.1
   func   TT      s_axi_in      777.2    777.2   +0.0   -187.1   -186.9   +0.2
   func   TT      s_axi_out     411.8    411.5   -0.3    310.1    310.0   -0.1
   func   TT      cw_data       125.5    125.0   -0.5     55.1     55.2   +0.1
   func   TT      layer          39.3     39.1   -0.2    293.3    293.3   +0.0
   shift  SS      scan_in      5010.6   5005.5   -5.1   -273.1   -269.4   +3.7
   shift  SS      scan_out     4230.3   4229.8   -0.5    442.0    441.9   -0.1
   shift  FF      scan_in      5001.0   4996.5   -4.5   -163.7   -160.3   +3.4
   shift  FF      scan_out     4595.8   4595.5   -0.3    231.9    231.8   -0.1
   shift  TT      scan_in      5004.9   4999.5   -5.4   -202.6   -199.1   +3.5
   shift  TT      scan_out     4464.6   4464.2   -0.4    308.4    308.3   -0.1
   =====  ======  ==========  =======  =======  =====  =======  =======  =====

Every group agrees within 0.6 ps but ser_status, which reads up to 3.9 ps
pessimistic for setup and 1.1 ps optimistic for hold, and scan_in, which
reads up to 5.4 ps pessimistic for setup and 3.7 ps optimistic for hold. A
group's row compares the worst port of each view and can hide a larger
difference at a single port, so ``make model-slack`` also compares every
port. The port at which the model reads most optimistic and most
pessimistic is listed below for each mode, corner and check, with its
difference in ps.

.. table:: Largest differences at single ports, release 3.0's models

   =====  ======  =====  ================  =====  ================  =====
   Mode   Corner  Check  Most optimistic    Diff  Most pessimistic   Diff
   =====  ======  =====  ================  =====  ================  =====
   func   SS      Setup  s_axi_rdata[13]    +0.4  s_axi_rready       -5.4
   func   SS      Hold   ser_status[0]      +5.2  cw_data[432]       -0.6
   func   FF      Setup  rx_data[9]         +0.1  ser_status[0]      -4.7
   func   FF      Hold   ser_status[0]      +4.3  cw_data[176]       -0.4
   func   TT      Setup  s_axi_rdata[29]    +0.2  ser_status[0]      -6.1
   func   TT      Hold   ser_status[0]      +5.5  s_axi_awready      -0.4
   shift  SS      Setup  s_axi_rdata[13]    +0.5  scan_in[6]        -10.8
   shift  SS      Hold   scan_in[6]         +9.5  cw_data[432]       -0.6
   shift  FF      Setup  scan_in[7]         +0.1  scan_in[6]         -6.8
   shift  FF      Hold   scan_in[6]         +6.0  cw_data[188]       -0.4
   shift  TT      Setup  s_axi_rdata[29]    +0.2  scan_in[6]         -8.5
   shift  TT      Hold   scan_in[6]         +7.7  s_axi_awready      -0.4
   =====  ======  =====  ================  =====  ================  =====

Two ports stand out, scan_in[6] in shift mode and ser_status[0] in func
mode, whose hold reads up to 9.5 ps and 5.5 ps optimistic in the model and
whose setup reads pessimistic by about as much. Every other port reads
within 4.8 ps optimistic and within 5.4 ps pessimistic (setup on
s_axi_rready at SS and on scan_in[9] at TT).

Path reports of both views at SS in shift mode trace the two ports to the
wire inside the block from the port to its first cell. scan_in[6] has
20.7 fF at the port, on a long wire to a slew buffer, and ser_status[0] has
15.4 fF, on a long wire to the first of its hold buffers. The model gives
that wire as lumped pin capacitance, so the driving cell at the port sees
the whole capacitance without the wire's resistance to shield it, and its
delay is longer than with the block's RC net (30.8 ps against 19.2 ps on
scan_in[6], 24.0 ps against 19.1 ps on ser_status[0]). The later arrival
makes hold read optimistic and setup pessimistic by about that amount, and
the model's tables cannot give it back because they start at the pin. A
Liberty pin has a single capacitance, so the models are left as they are.
The chip must time hold on scan_in[6] and ser_status[0] flat, with bcc.v and
the block's SPEF, or keep 10 ps of hold margin on these two ports.

Release 4.0's models were compared with its routed block in the same way,
on the layout of sign-off run 12 (``make model-slack FLOW_VARIANT=ar``,
``runs/model_slack_4_0.txt``). Each of its ports drives or is driven by a
single cell at its pin (section 1.3), so no port has a long wire to lump.
Every port group agrees within 0.7 ps in every mode and corner, and the
largest differences at single ports are listed below.

.. table:: Largest differences at single ports, release 4.0's models

   =====  ======  =====  ================  =====  ================  =====
   Mode   Corner  Check  Most optimistic    Diff  Most pessimistic   Diff
   =====  ======  =====  ================  =====  ================  =====
   func   SS      Setup  s_axi_wvalid       +0.2  cw_data[260]       -0.7
   func   SS      Hold   s_axi_rvalid       +0.1  cw_data[48]        -0.6
   func   FF      Setup  rx_data[7]         +0.2  cw_data[101]       -0.5
   func   FF      Hold   s_axi_rresp[1]     +0.0  cw_data[101]       -0.3
   func   TT      Setup  sym_strobe         +0.2  cw_data[265]       -0.6
   func   TT      Hold   layer_q[9]         +0.2  ser_status[15]     -0.3
   shift  SS      Setup  scan_in[9]         +0.2  cw_data[263]       -0.7
   shift  SS      Hold   s_axi_rvalid       +0.1  cw_data[154]       -0.6
   shift  FF      Setup  scan_in[7]         +0.2  cw_data[105]       -0.5
   shift  FF      Hold   s_axi_rresp[1]     +0.0  cw_data[102]       -0.3
   shift  TT      Setup  rx_data[5]         +0.2  cw_valid           -0.6
   shift  TT      Hold   scan_out[5]        +0.2  cw_data[113]       -0.2
   =====  ======  =====  ================  =====  ================  =====

Every port of release 4.0 reads within 0.2 ps optimistic and 0.7 ps
pessimistic, scan_in[6] and ser_status[0] included, so the 10 ps hold
margin that release 3.0's two ports need does not apply to release 4.0.
Its models are estimates in the other respects listed below for release
3.0.

Release 5.0's models were compared in the same way on the layout of
sign-off run 13 (``make model-slack FLOW_VARIANT=wm``,
``runs/model_slack_5_0.txt``), with the same port cells as release 4.0.
Every port reads within 0.2 ps optimistic (sym_strobe, scan_in[9] and
others) and 0.8 ps pessimistic (cw_data[263] at SS), so the same holds for
it.

Release 3.0's models are estimates in the following respects:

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
- The wire from a port to its first cell is given as pin capacitance
  without its resistance, so hold reads optimistic at a port with a long
  wire (scan_in[6] and ser_status[0] above).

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
and no more than 5 cycles after it. SAMPLE_DELAY = D - 4 puts it on the first
vector, with four vectors to spare before it and 5 cycles after it.
SAMPLE_DELAY reaches 4,095 cycles, 3.85 us at 1.0625 GHz and 3.33 us at
1.2288 GHz, which covers a front-end delay of up to about 4,099 cycles
(3.86 us and 3.34 us). A BOUNDARY_ERRORS count that grows while the stream
runs without pauses between symbols shows that SAMPLE_DELAY or the symbol
lengths are wrong; a pause of the stream before a symbol that outlasts the
read side's 8-cycle wait counts one as well (Interface Specification,
section 3.3).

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
  drawn by seed, and did not judge 75,401 markers of release 2.0 (sign-off
  run 9) and 75,769 of release 3.0 (sign-off run 11), in rules that stock
  blocks also break.
- In the sign-off command's RTL check, the next states of 1,120 of the
  10,934 registers, in the complex multipliers, rest on 64 random runs of
  20,000 cycles (sign-off run 9). In release 3.0 the same check leaves 1,125
  of 34,561 compare points, in the multipliers, to random cycles (sign-off
  run 11). The project's equivalence run proves the routed netlist's outputs
  and SRAM inputs equal to the RTL with the registers left free, which
  covers the multipliers' function but not their registers one by one.
- Two of the 30 mutants survive the testbench, 4 (the search's settle wait)
  and 13 (the test enable of one SRAM gate held at 1, which only costs power
  and which the SRAM clock check catches), and two of the 20 in the control
  set, 115 and 116. The same mutants survive in release 2.0 (sign-off run 9)
  and in release 3.0 (sign-off run 11), whose testbench covers 99.78% of
  lines and 97.73% of branches. In run 11 the sign-off command's rule also
  set aside mutants 15 and 16, which change idle pins of the SRAMs in scan
  mode. Which mutants survive varies between runs. None changes what the
  specification fixes at the ports and registers.
- Release 2.0's hold at FF is +3.1 ps, 0.1 ps below release 1.2's, on the
  ser_status inputs in shift mode (sign-off run 9). Release 3.0's worst hold
  is +6.1 ps (sign-off run 11).
- Release 3.0's downlink slot draws 17.9% of the standard-cell power at full
  load, against a limit of 18.0% (sign-off run 11, section 4.4).
- Release 2.0's timing models were not compared with its routed block
  (section 7.5). Release 3.0's were, and read hold up to 9.5 ps optimistic
  on scan_in[6] and 5.5 ps on ser_status[0]. The chip must time hold on
  these two ports flat, with the block's SPEF, or keep 10 ps of hold margin
  on them. Release 4.0's agree within 0.7 ps at every port.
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
- Release 4.0 (sign-off run 12) holds the cw outputs at +2.1 ps of hold at
  FF, its thinnest margin, and +3.4 ps of hold in shift mode on
  s_axi_wdata[0]. Its early sign-off fails the same two ser_vclk budgets as
  the other configurations. The DRC deck ran on 70 of the die's 350
  windows and did not judge 64,925 markers in 15 rules that stock blocks
  also break. The rtl check leaves 1,121 of 34,564 compare points, in the
  multipliers, to random cycles. Mutants 4 and 13 of the 30 and 115 and 116
  of the control set survive, as in releases 2.0 and 3.0, and mutants 15,
  16 and 91 were set aside by the command's rule.
- Release 5.0 (sign-off run 13) holds the cw outputs at +5.4 ps of setup
  and +4.4 ps of hold, its thinnest margins. Its early sign-off fails the
  same two ser_vclk budgets as the other configurations. The DRC deck ran
  on 70 of the die's 350 windows and did not judge 63,839 markers in 15
  rules that stock blocks also break. The rtl check leaves 1,119 of 34,489
  compare points, in the multipliers, to random cycles. Mutants 4 and 12
  of the 30 and 115 and 116 of the control set survive, and mutants 15, 17,
  91 and 114 were set aside by the command's rule. Its power and IR drop
  are estimates that take each SRAM as 3 mW (section 1.4), and adc_clk
  drives two cells as in release 4.0.
- adc_clk of release 4.0 drives two cells, the first delay stage of each of
  its two branches, about 5 um inside its pin, where every other port
  drives or is driven by one cell (section 1.3). Its ports' models agree
  with the block within 0.7 ps.
