==================================================
r18: Release 3.0 at 813.8 ps, the layouts judged
==================================================

Release 3.0 is the 1.2288 GHz grade of release 2.0 (Design Plan, section
15). This record gives the timing of release 2.0's layout at 813.8 ps, the
arithmetic of the east outputs, the layouts tried for release 3.0 with what
decided each next one, and the final layout's trunk, threshold mix and
idle power. The sign-off run of the final layout is r19.

Release 2.0 at 813.8 ps
=======================

Release 2.0's routed layout was rebuilt from its sources in a clean
checkout (final DEF md5 4a08ce93, the same from the commits before and
after release 3.0's flow changes) and timed at 813.8 ps with ``make
path-classes`` (setup at SS, hold at FF, each mode and corner in a session
of its own, extracted wires). ``runs/path_classes_2_0_at_813ps.txt`` holds
every class. The failing ones:

.. code-block:: text

   # setup, mode func, corner slow, 6_final.odb: 2467 of 24063 endpoints fail
   core_clk register to register (u_combiner)    3168   367  -104.1  u_combiner/g_cmul[0].u_cmul/product_im[31]
   core_clk register to register (u_measure)     2739   461   -95.2  u_measure/sum[5][14]
   core_clk register to register (u_search)      9803  1105   -86.2  u_search/u_mac/nibble_product[3][38]
   core_clk register to register (u_sample_fifo)  176     2   -49.3  u_sample_fifo/drops_since_clear[15]
   output cw                                      513   513   -40.0  cw_data[340]
   cfg_clk to core_clk                           1069    10   -18.6  u_table_access/read_data[2]
   input ser                                       16     7   -16.1  u_sequencer/ser_status_sample[14]
   core_clk register to register (u_symbol_ctrl)  208     2    -4.9  u_symbol_ctrl/delay_count[9]

Hold passed in both modes (+5.1 ps on the cw outputs, +7.2 ps on ser_status
in shift). Synthesis of the same RTL against 813.8 ps met the period by its
own estimate with 0 ps to spare, so the register classes were left to
synthesis and repair, and no register stage was added.

The east outputs
================

A cw output must arrive between 258 ps after the core_clk pin edge at FF
and 506.8 ps at SS. On release 2.0's layout the worst setup output took
546.8 ps at SS (insertion 293.0 ps) and the worst hold output 263.1 ps at
FF (insertion 148.7 ps): the path grows about 2.1 times from FF to SS, and
the window allows 1.96. Swapping cells of that routed database in a timing
session gave the cw outputs the changes below, each on top of the one
before.

.. code-block:: text

   swap                              cw setup  cw hold   sum
   none                               -40.0     +5.1    -34.9
   24 clock gates to SLVT             -26.9     +1.9    -25.0
   clock tree and root to SLVT         +1.9     -5.6     -3.7
   branch delay stages to BUFx12f SL  +27.7    -11.3    +16.4
   port flops to SDFHx4 SL            +26.3    -21.0     +5.3

On release 3.0's final layout the same two kinds of output read as below
(flow extraction): the insertion grows 1.65 times from FF to SS, against
1.97 before.

.. code-block:: text

   part                              cw_data[439] SS  cw_data[1] FF
   pin and root buffer (LVT)               34.5           15.9
   seq gate (SLVT)                         23.9           12.9
   9 delay stages, BUFx12f SLVT           128.8           75.6
   seq tree, 4 levels, SLVT               142.4           95.3
   insertion at the register              329.6          199.7
   clock to output and inverter            66.1           31.1
   hold stages and output buffer          103.1           33.9
   arrival at the pin                     498.8          264.7   (bounds 506.8 max, 258.0 min)

Layouts judged
==============

Each layout was built to GDS by ``make hs`` (about 2.5 minutes on 8
threads) and judged by ``make path-classes``, the idle-power check and, for
the first two, a sign-off timing run. The idle figures of layouts 1 to 6
came from a workload simulated at 941.176 ps against constraints at 813.8
ps. From layout 7 on the idle-power check runs the workload at the grade's
period (``POWER_PERIOD_NS``); layout 6 read 18.5% before and 18.2% after
that change.

.. code-block:: text

   layout  change                                         cw setup  cw hold  shift hold  idle
   1       every clock cell SLVT, BUFx12f SL stages         +7.6     +6.2      -2.2      -
   2       + hold repair in shift mode (shift_hold.tcl)     +6.4     +6.3      +7.9     23.1%
   3       BUFx2 RVT stages but on the seq branch           +6.1     +5.7      +3.0     20.3%
   4       gated branches' stages below their gates           -        -         -      19.7%
   5       only seq gate, root and seq tree SLVT            +8.5     +6.6      +6.3     19.2%
   6       + leaf clusters of 32 within 80 um                 -        -         -      18.5% / 18.2%
   7       clusters of 48 within 120 um                       -        -         -      20.4%
   8       root LVT, gates RVT but seq, clusters 32/110       -        -         -      19.6%
   9       as 8 with clusters 32/80                           -        -         -      19.7%
   10      as 8 without clusters, no tree built late        +8.2     +6.1      +8.1     17.9%
   11      as 10, port buffers put back (final)             +8.0     +6.7      +7.8     17.9%

Layout 2 passed sign-off's slack, electrical and clocks checks (setup
+5.6 ps, hold +7.1 ps) and its power check (52.62 mW), but its idle power
was 23.1% of load. In the idle slot the ungated branches' trees and every
delay stage ahead of a gate switch in every cycle, and all of them had
become SLVT and large: at the typical corner the idle clock group read 2.06
mW against 0.83 mW in release 2.0. Layouts 3 to 5 put back small RVT
stages and LVT trees wherever the east outputs do not need them, and moved
the gated branches' stages below their gates. The rest of the gap was the
ungated branch's tree: 49 buffers (0.79 mW idle) against 35 (0.48 mW) in
release 2.0, because the tree builder built it to end later for hold. Leaf
cluster limits moved its count between 37 and 68 buffers from one layout to
the next and were not kept. With ``-no_tree_balance`` the branch delay
stages do all the waiting and the idle figure fell to 17.9%. The thin
margin (0.1 points) and its spread over layouts 5 to 10 are an open item.

Sign-off's first full run of layout 10 failed its electrical check on
sym_strobe, whose input buffer placement's repair had taken out for the 326
ps strobe budget. Layout 11 puts a buffer back ahead of each data input
whose net reaches logic directly (seven inputs), kept from repair.

Final layout
============

The trunk report of layout 11 is ``runs/trunk_report_3_0.txt``: insertion
at most 323.6 ps (SS), core_clk skew 28.3 ps at SS and 43.5 ps at FF,
scan_clk 44.6 ps, regional gates' enable slack at least 154.2 ps (comb) and
the SRAM gates' at least 78.7 ps (codebook 1) at SS, 93.4% of core_clk
flops gated, idle 17.9% (2.559 of 14.300 mW). ``make slvt-share`` gives the
threshold mix of the logic cells below.

.. code-block:: text

   release  cells    RVT             LVT             SLVT
   2.0      73,154   47,086 64.37%   15,433 21.10%   10,635 14.54%
   3.0      71,973   46,402 64.47%   15,877 22.06%    9,694 13.47%

The layout picture is ``runs/layout_3_0.png``, and ``runs/trunk_3_0.png``
(``make trunk-image``) shows the core_clk path from the west root through
the seq gate to the east port registers (cw and ser_status registers in
yellow). ``runs/path_classes_3_0.txt`` gives every class at 813.8 ps.

Not checked
===========

The swaps of the second table were judged in a timing session only, not
placed or routed. The idle figures of layouts 1 to 6 mix a workload at
941.176 ps with clocks at 813.8 ps. Layouts 3, 4 and 6 to 9 were not timed.
