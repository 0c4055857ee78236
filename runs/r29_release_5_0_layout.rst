=========================================================
r29: Release 5.0, layout in release 4.0's socket
=========================================================

Release 5.0 is release 4.0 with each beam's measurement entry in two
256x256 macros (Design Plan, section 17). Its layout keeps release 4.0's
die, pins and schedule table and places the two wide banks in the
north-west corner, facing one channel. ``make wm`` (flow variant wm, 8
threads on cores 0 to 7) builds release 4.0's layout first, since the
floorplan reads the pins and the table's place from its routed DEF, and then
takes release 5.0 from its own synthesis to GDS in about 3.5 minutes. Three
layouts were made. The first closed timing but left four spacing markers
and one port cell too far from its pin, and the third is the one that
sign-off run 13 builds (final DEF md5 f9685e03).

Judged at each stage
====================

Each layout was read at placement and at global route before its detailed
routing was taken further. The figures below are those of the third
layout, from the flow's logs, ``make place-review``, ``make
floorplan-check`` and a timing session of the project's on the global-route
database (the port groups below).

.. table:: Release 5.0's layout by stage (third layout)

   ===============  =========================================================
   Stage            Figures
   ===============  =========================================================
   Floorplan        Starting utilization 62.06% (plan 62.2%, band 61.2% to
                    63.2%); wide-bank channel 21.614 um, 20.842 um needed
   Placement        Utilization 63.59%; route estimate 23.96% of M2 to M7,
                    no overflow, tightest 2.3 um tile 93% at (46.7, 210.9),
                    in the wide-bank channel beside the write inputs; setup
                    met at ideal clocks, hold -8.4 ps before repair
   Tree             Branch target 327.2 ps at SS (release 4.0: 326.0 ps);
                    shift-mode hold -20.5 ps before the flow's repair, +15.0
                    ps after, with 39 buffers
   Global route     No overflow, 24.53% of the resources, tightest tile 94%
                    at (112.9, 90.1), in the codebook channel; setup +10.1
                    ps at SS; cw outputs +9.1 ps of setup at SS and -12.1 ps
                    of hold at FF (cw_valid); ser_status inputs +152.7 ps of
                    setup and +99.3 ps of hold
   Detailed route   No violation; 524,036 um of wire
   Final            Setup +4.6 ps and hold +4.1 ps in the flow's timing,
                    both on cw outputs; 66% utilization
   ===============  =========================================================

The gate before detailed routing was no overflow, above all at the 256x256
pin edges, setup of at least +10 ps at SS, hold positive at FF on the cw
and ser_status ports, and the tree read against release 4.0's trunk report.
Every part of it held but the hold of the cw outputs, which is -12.1 ps at
global route as it was in release 4.0 (-14.4 ps on the same measure). Those
outputs get their hold from the flow's east stage after detailed routing,
which sets each output's delay stages from its extracted slacks, so their
hold cannot be read before it. Their setup at global route (+9.1 ps, release
4.0 +8.3 ps) is the room that stage works in, and it was taken as the gate
for them.

The picture of the placed design shows the wide-bank channel filled
evenly beside the write inputs and a pocket with few cells beside the read
outputs, whose registers sit below the banks with the search logic. The
congestion map of the tree stage (``runs/congestion_5_0.png``, and
``runs/congestion_5_0_channel.png`` for the channel, ``make
congestion-image``) finds no overflow (24.97% in all). The macros show as
full, the channel's middle is the busiest part of the block's west half,
and both pin edges stay below full.

The tree keeps release 4.0's branch stage counts except on adc_clk's
ungated branch, which takes seven delay stages where release 4.0 has six,
and cfg_clk's, which takes six where it has seven. Insertion is at most
305.8 ps at SS (release 4.0: 321.9 ps, on cfg_clk, whose first stage the port
ECO had moved) and core_clk skew 25.5 ps (24.6 ps). The seq branch, which
clocks the east port registers, ends at 287.1 ps on average (293.4 ps).

The three layouts
=================

.. table:: Release 5.0's layouts

   ======  ========================================  ========  =========  ==============  ===============
   Layout  Change                                    GRT       Flow       Sign-off        Left open
                                                     setup     setup /    timing          
                                                               hold       setup / hold    
   ======  ========================================  ========  =========  ==============  ===============
   1       First floorplan, bank 1 0.014 um from     +10.0     +1.0 /     +2.1 / +2.0     4 spacing
           the codebooks (DEF f1b7e979)                        +2.6                       markers,
                                                                                          scan_out[5]
                                                                                          cell 5.68 um
   2       East outputs balanced again after the     +10.0     +1.8 /     +4.1 / +3.0     4 spacing
           port ECO (DEF e1ec10ed); then the port                +3.3                       markers
           ECO's rule for cells near a free site
           (0bf8c348)
   3       Bank 1 0.432 um west (DEF f9685e03)       +10.1     +4.6 /     run 13          none
                                                               +4.1
   ======  ========================================  ========  =========  ==============  ===============

Sign-off timing of the first layout (``signoff run signoff/bcc_wm.toml
--only slack,electrical,clocks``, 16 minutes) passed every item, with +2.1
ps of setup on cw_data[12] and +2.0 ps of hold on cw_data[359]. The worst
setup paths were cw_data[12], [4], [13], [1] and [7], whose pins lie below
the codebooks. The port ECO moves the drivers of cw_data[7] to [13] about
21 um from the codebook channel to their pins, after the flow's east stage
has set their delay stages, so the last stage then drives the long wire:
cw_data[12] went from the east stage's floor of 6 ps to 1.0 ps in the
flow's timing, with 14.6 ps of hold left. The second layout runs the east
stage once more after the port ECO (``flow/east_again.tcl``), which took a
stage off eight outputs and gave one to nine (five and four in the third
layout), and sign-off timing read +4.1 ps of setup and +3.0 ps of hold.

``make port-cells`` failed on the first layout: scan_out[5]'s buffer lay
5.68 um from its pin, where a free site lies 1.31 um from it. The port ECO
moved only cells that gain 5 um or more, so it left this one. It now also
moves a cell whose pin has a free site within 2 um and which lies more than
5 um away, as the check holds. Release 4.0's layout has no such cell and
came out byte for byte (20c00ed5).

Detailed routing of the first two layouts ended with four Metal Spacing
markers, one on each of M1 to M4, along the 35 um where bank 1's back faced
codebook 2's back 0.014 um apart ("pins or wires hemmed in by obstructions
or supply wires"). The macros' obstructions cover M1 to M4 to their edges,
and release 4.0's banks stood 0.128 um from the same backs. The floorplan
script now keeps bank 1 at least 0.1 um from the codebooks, which puts it
one grid step west (x = 56.160 um, 0.446 um apart) and narrows the channel
to 21.614 um, still above the 20.84 um that the write inputs need. The
third layout routes with no violation, and its flow timing is better on
both sides (+4.6 and +4.1 ps).

The third layout moved 27 port cells in the port ECO, where release 4.0
moved 10: besides the same seven cw drivers, rx_valid's and ser_status[15]'s
buffers and cfg_clk's first delay stage, it moved the buffers of the ten
scan ports (9 to 46 um from their pins, at the scan chains' ends) and six
layer outputs and one AXI output (5.7 to 20.5 um).

Checks on the layout
====================

On the third layout ``make socket-pins FLOW_VARIANT=wm`` found every pin
equal to runs/socket_4_0.txt, ``make floorplan-check`` passed (62.06% and
63.59%, 7 macros, 10,920 flops on 10 chains), ``make port-cells`` passed
(farthest cell 24.87 um, cw_data[240], behind the east codebook column),
and ``signoff run signoff/bcc_wm.toml --only frozen`` passed 4 of 4 (ports,
pin order, pins and outline) against release 4.0's routed DEF without its
eight 256x64 banks. Without that reduction the check stopped on the
unknown fakeram_256x64 when it read release 4.0's DEF with release 5.0's
macro views, in the first try of sign-off run 13, which was stopped and
started again (record r30). ``make ci-early FLOW_VARIANT=wm`` failed on the
two ser_vclk items, as for the other configurations, and these have rows
of their own in ``signoff/pending``.

Releases 1.0 to 4.0 were built again after the SDC, grid, floorplan,
make settings and port ECO changed, and came out byte for byte (base
a6ebbde3, 1.1 66ad1fd0, 1.2 3ca2c716, 2.0 4a08ce93, 3.0 a413ad61, 4.0
20c00ed5).
