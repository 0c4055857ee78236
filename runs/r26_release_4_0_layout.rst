=========================================================
r26: Release 4.0, outline and layout
=========================================================

Release 4.0 is release 2.0 in a die at most 85% of release 2.0's (Design
Plan, section 16). Its outline, 137.808 x 248.130 um (34,194.3 um2, 84.9%),
was derived from release 2.0's routed cell area before any run, and the
first layout in it closed. ``make ar`` (flow variant ar, 8 threads on cores
0 to 7) took it from its own synthesis to GDS in 1 minute 49 seconds (final
DEF md5 38d98966). No second outline was tried, since the goal was met with
every other target of release 2.0 on this one. A review of that layout
found three port cells far from their pins (Design Review, rows 45 to 47),
which a scripted ECO stage on the routed database then moved (commit
a8d6298, final DEF md5 20c00ed5). Sign-off run 12 (record r27) built that
layout again from a clean checkout, byte for byte.

The first try of the flow stopped in placement's repair, because the
resize stage no longer holds the floorplan's halo variable that the port
cell step read ("can't read ::env(MACRO_ROWS_HALO_X)"). The step now takes
the halo as a number, with a comment that points at the setting.

Judged at each stage
====================

The layout was read at placement and at global route before it was routed.
The figures below come from the flow's logs and from ``make
place-review``, ``make floorplan-check`` and ``make path-classes`` on it.

.. table:: Release 4.0's layout by stage

   ===============  =========================================================
   Stage            Figures
   ===============  =========================================================
   Floorplan        Starting utilization 62.35%; core 135.65 x 245.97 um,
                    height over width 1.813 (die 1.801)
   Placement        Utilization 63.90%; route estimate 25.26% of M2 to M7,
                    no overflow, tightest 2.3 um tile 99% at (116.3, 134.5),
                    in the codebook channel; setup met at ideal
                    clocks, hold -4.5 ps before repair; 826 port cells at
                    their pins, 3 of them new buffers (scan_en, scan_in[7],
                    scan_in[8])
   Tree             Branch target 326.0 ps at SS; shift-mode hold -15.1 ps
                    before the flow's repair (rst_core_n into
                    u_clock_ctrl/u_sync_core/stage_1), +15.0 ps after, with
                    51 buffers
   Global route     No overflow, 25.96% of the resources, tightest tile
                    101% at (115.1, 133.4); setup +10.0 ps at SS, hold
                    -14.5 ps before repair
   Detailed route   No violation after the fifth iteration (148 at the
                    second); 554,411 um of wire
   Final            Setup +3.9 ps and hold +4.1 ps in the flow's timing,
                    both on cw outputs; 66.18% utilization
   ===============  =========================================================

The picture of the placed design showed the logic west of the codebooks
and below the banks filled evenly and no cells in the 0.128 um gap
between the banks' and the codebooks' backs.
``runs/congestion_4_0.png`` (``make congestion-image``) is the congestion
of the tree stage, drawn by the viewer's global router from that stage's
DEF with the flow's layer settings, since the layout tool draws no picture.
It also found no overflow (36.98% of M2, 47.50% of M3, 26.42% in all). The
macros show as full, and the channels are the busiest areas, as in release
2.0.

Sign-off timing before the whole run
====================================

``signoff run signoff/bcc_ar.toml --only`` with the timing, layout and
logic checks on the first layout (38d98966) passed every check it ran (13
minutes). Its
goals check could not judge the testbench's figures, which that run did
not make:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 257 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  power        5 of 5 items passed, 525 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  clocks       16 of 16 items passed, 768 s
   PASS  sdc          24 of 24 items passed, 769 s
   figures: die_area_um2=34194 core_area_um2=33365 cell_area_um2=10341
   wire_length_um=5.5441e+05 power_mw=50.627 period_ns=0.94118
   setup_slack_ns=0.007953 hold_slack_ns=0.002073

Checks of the port cells and the trunk
======================================

On the first layout, ``make views model-slack FLOW_VARIANT=ar`` compared
every port's model with the routed block: every group within 0.9 ps and every port within
+0.4 ps (optimistic) and -0.9 ps (pessimistic), where release 3.0 had 9.5
ps on scan_in[6]. ``make trunk-report`` passed, with insertion at most
305.6 ps, core_clk skew 24.6 ps, 93.4% of core_clk flops gated and the
downlink slot at 16.0% of full-load cell power. ``make ci-early`` failed on
the two ser_vclk items of the other configurations, which now stand in
``signoff/pending`` for bcc_ar with the same reason.

Releases 2.0 and 3.0 were built again after the flow scripts changed
(floorplan, placement repair and tree hooks, each change guarded by a
setting of the ar variant) and came out byte for byte (4a08ce93 and
a413ad61).

Port cells and the trial that was not taken
===========================================

The first routed layout left rx_valid's buffer 19.2 um and ser_status[15]'s
12.2 um from their pins, both just below a macro's halo, and cfg_clk's first
delay stage 21.6 um inside. A layout with the port step changed to pass a
halo along the edge already at placement was tried: it moved those cells
to their pins but changed the clock tree (the seq branch took a fourth
delay stage, 336.6 ps against 315.5 ps at SS, with the branch target 328.5
ps against 326.0 ps), and global route's hold repair put four more buffers
on each ser_status input, so that the flow's final setup was -0.8 ps on two
ser_status inputs (313 ps of path at SS against a 312 ps window). A third
trial with the seq branch in SLVT gave the cw outputs +6.0 ps of setup and
+6.6 ps of hold, but ser_status still failed by 0.8 ps. Both were dropped
(Design Review, row 54). The first layout's placement and tree were kept,
and ``flow/port_eco.tcl`` moves the cells on the routed database, before
the fill cells:

.. code-block:: text

   [WARNING FLW-0991] port adc_clk drives 2 cells, left as routed
   [INFO FLW-0992] port cfg_clk: clock_delay_cfg_clk9043 from 21.57 to 7.04 um of its pin
   [INFO FLW-0992] port cw_data[7]: output929 from 21.87 to 1.35 um of its pin
   [INFO FLW-0992] port rx_valid: input353 from 19.17 to 1.18 um of its pin
   [INFO FLW-0992] port ser_status[15]: input429 from 12.20 to 1.35 um of its pin
   [INFO FLW-0994] port ECO: 10 cells moved, 20 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The other six cells are the drivers of cw_data[8] to cw_data[13], whose
pins lie below the codebooks. Sign-off's timing checks on the result
(``--only slack,electrical,clocks,routing``) passed: cw outputs +8.0 ps
setup and +2.1 ps hold, ser_status setup +5.2 ps (ser_status[15]), shift
hold +3.4 ps (s_axi_wdata[0], which the moved cfg_clk stage took from
+11.6 ps in the flow's timing to +3.7 ps). ``make port-cells`` on it: every
data port's cell within 3.2 um of its pin but the cw drivers behind the
codebooks (20.6 to 25.2 um, against the 20.3 um of the column and its
halo); its bad case, rx_valid's cell 20 um inside, fails.

Not done: no other outline or macro arrangement was laid out, so the
figures of section 16 are those of one placement. The congestion map is
the viewer's router's estimate, not the flow's own. adc_clk still drives
two cells, the first delay stage of each of its branches, 5 um inside.
