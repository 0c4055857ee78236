===================================================
r15: Release 2.0, where the power goes and recovery
===================================================

Release 1.2's power was measured first by sign-off's power check alone
(``signoff run signoff/metal/bcc.toml --only power``) on the layout of
sign-off run 8. It read 88.71 mW, the same as run 8.
``runs/power_breakdown.txt`` (written by ``scripts/power_breakdown.py`` from
that run and from sign-off run 9, r16) gives the groups, units, clock
branches and macros of both releases side by side. The macros took 77.84 mW:
39.00 mW of the specification's 3 mW per SRAM, and 38.84 mW of Liberty power,
of which 37.15 mW is the 1.345 pJ charged at each edge of the clock pins
(13 x 1.345 pJ x 2 x 1.0625 GHz = 37.2 mW) and 1.68 mW
leakage. The standard cells took 10.88 mW over the whole workload.

The load window of the idle-power check (15.05 mW of standard cells) was
then read per instance. The four complex multipliers took 7.53 mW, the comb
region's leaf buffers 1.38 mW, the repair buffers 0.86 mW, the sample FIFO
0.92 mW and all flops 5.46 mW. Leakage of all standard cells is 0.15 mW, so
a threshold swap can gain little, and none was made. The multipliers issue
in 92.5% of a data symbol's cycles (two issues a vector, a vector in 46% of
cycles), so a gate keyed to the vector's arrival would gain little there and
gives wrong samples (Design Review, row 32).

Three layouts were judged, each by the whole flow to the routed database
(three to four minutes a layout), with the idle-power check's load and idle
figures and, for the first, sign-off's power check. ``make stage-power``
reads the same workload on a placed or globally routed database: on the
first layout it gave 49.00 mW at placement (clock tree not built), 51.26 mW
at global route and 51.20 mW routed, against sign-off's 50.97 mW.

.. table:: Power recoveries, standard cells in the load window

   ==========================================  ==========  ==========  =======  ===================================
   Layout                                      Load (mW)   Idle (mW)   Idle     Result
   ==========================================  ==========  ==========  =======  ===================================
   Release 1.2 (run 8's layout)                15.05       2.41        16.0%    88.71 mW whole workload
   1: a gate for each SRAM                     13.71       2.07        15.1%    50.97 mW whole workload, 8.9% less
                                                                                cell power at load
   2: and the three-product multiplier with    14.26       2.11        14.8%    comb skew 141.9 ps at SS, trunk
   four stage gates, trees in one pass                                          check failed; 610 hold buffers
   3: trees below the group gates first, and   13.41       2.10        15.6%    10.9% below release 1.2, comb skew
   a gate for the combiner's slot                                               14.0 ps, core_clk 29.9 ps
   ==========================================  ==========  ==========  =======  ===================================

In layout 1 the SRAM gates cut the macros' Liberty power from 38.84 to
1.72 mW, almost all of it leakage, and the SRAM branch's own buffers from
0.44 to 0.10 mW. In layout 2 the tree builder took the stage gates' nets in
one pass with the comb branch and left their flops 120 to 160 ps late, as
the second review had found on the combiner alone. Hold repair then added
buffers worth 0.61 mW, more than the multipliers saved. Building the trees
below the group gates first (flow/clock_trunk.tcl) put the gated flops within
14 ps of the rest of the comb branch, and layout 3 met the target of at most
13.55 mW with 0.14 mW to spare. The multiplier change alone saved about
0.7 mW at load in the block against 1.06 mW measured on the combiner by
itself.

Layout 3 passed sign-off's slack, electrical and clocks checks with setup
+7.6 ps at SS, but hold +1.5 ps at FF in shift mode on the ser_status inputs
and +2.3 ps in func mode on cw_data[436], both below release 1.2's +3.2 ps.
The ser_status registers sit on the ungated branch, which the balance left
about 15 ps after the core_clk mean. The next layout gave each ser_status
input one delay stage ahead of its input buffer, and raised the east
outputs' hold target from 6.0 to 7.5 ps, since their setup had 4 ps to
spare. Sign-off run 9 (r16) is on that layout.

Not checked: glitch power, which neither sign-off nor the project's check
counts; the macros' power beyond what their Liberty states.
