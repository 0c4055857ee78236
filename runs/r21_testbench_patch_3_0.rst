=====================================================================
r21: Proposed testbench patch of release 3.0, on a scratch copy
=====================================================================

Release 3.0 could not sign off because the locked testbench's run
+test=boundaries stops on its own plan check at 0.813802 ns (Design Review,
row 38). This record gives the review of the testbench's whole plan, the
proposed patch ``eco/testbench_3_0.patch`` (md5 adee4e44), the runs of the
patched testbench on every release, and a sign-off of release 3.0 made on a
scratch copy of the project whose testbench and locked testbench both held
the patch. The runs of the scratch copy used the proposed testbench and are
not a sign-off. In the repository, ``tb/`` stays equal to the locked
testbench, and the four bench items of release 3.0 stay in
``signoff/pending``.

Review of the plan
==================

The plan functions of the testbench package and every plan call and plan
check of the tests were read as release 3.0 runs them. Each use was worked
over every adc phase from 0 to 2 ns in 1 ps steps at 0.813802 and 0.941176
ns and over core periods from 0.8 to 1.0 ns, and each failing use was shown
in simulation. About 5,000 runs of the locked testbench were made for it,
with a monitor of the symbol control beside it. The findings are Design
Review rows 38 and 40 to 44.

.. code-block:: text

   row  use                                   fails at                         patch
   38   boundaries, uncounted sweep           every phase at 0.813802 ns,      hunk 4
                                              298 of 2,001 at 0.941176 ns
   40   first core edge after an adc edge     0.025% of adc edges (813.8 ps),  hunk 1
        on exact times, not the 1 ps grid     0.053% (941.2 ps); seed 538
   41   reset_adc marks lost samples after    4 of 72 phases at 0.941176 ns,   hunks 2, 3
        its fork, which waits for AXI         none at 0.813802 ns
   42   reset_adc clear meant while the pin   no check fails; 22 of 51 runs    none (release
        is low, timed in core cycles          at 1.0 ns accepted after rise    1.1's change)
   43   late strobe counted as an error only  no run plans 4 to 12 cycles      none
        beyond 12 cycles
   44   reset_core bound on an OKAY answer    seed 668 (813.8 ps), 2384        none (the
        counts from the testbench's BREADY    (941.2 ps)                       check's bound)

The sample FIFO's fill (6 of 8 words at most), the delayed strobe's window
of the Interface Specification, section 3.3, and the sweep waits hold at
both ratios.

The patch
=========

The patch applies with ``patch -p1`` to the locked testbench, and the test
changes of releases 1.1 and 1.2 then apply on top of it with offsets only.
It changes planning only. Every port comparison, expected value, count,
register check, plan check, run, seed and time-out is unchanged.

- Hunk 1 finds the first core edge after an adc edge on the simulator's
  1 ps grid, where a core edge in the same step as an adc edge does not see
  it. With hunk 4 alone, seeds 538, 1185 and 2042 failed on port values at
  0.813802 ns.
- Hunks 2 and 3 mark the samples of vectors sent from 12 adc edges before
  the fall of rst_adc_n to 40 after its rise as loose when the pin rises.
  The reset_adc run marks the same window again after its fork.
- Hunk 4 places the boundaries run's uncounted sweep five edges ahead of the
  pop of the data symbol's last vector, the edge that its check counts
  from, and keeps its successor 6 + n edges after it, so the successor opens
  1 + n edges after that pop at any period and phase.
- Hunks 5 and 6 let the unit-level bench take its core period from
  +period_ns, with a half period of the odd number of picoseconds nearest
  to half of it, so that no core edge meets an adc edge, and print the
  period in its result line. Without the plusarg it runs at 0.942 ns as
  before. At 0.813802 ns it runs at 0.814 ns. Its four unit benches were
  read for counts that hold at one clock ratio and need no change.

Runs of the patched testbench
=============================

``make testbench-patch`` (7.1 minutes on one core) applies the patch to
copies of the sources of every release and runs the simulator on them: all
12 runs of each release at seed 1 and its own period, all 12 runs of release
3.0 at 0.813802 and 0.941176 ns over 21 seeds whose adc phases lie 100 ps
apart, and at 0.85, 0.9 and 1.0 ns over 8 of them.

.. code-block:: text

   3.0  3.0-reset_core-0.941176-seed2384         adc phase 0.950  exit 0   BENCH FAIL 1 errors
   TESTBENCH PATCH 851 of 852 runs pass

The one failing run is row 44, which fails the same way with the locked
testbench. The same seeds with the locked testbench fail the boundaries run
at all 21 phases at 0.813802 ns and at 4 of them at 0.941176 ns, and the
reset_adc run at 2 phases at 0.941176 ns (row 41). ``make
testbench-patch-bad`` plans the sweep one edge late, and the plan check
stops the run at both periods:

.. code-block:: text

   ERROR t=10729.572 ns cycle 13184: bench: sweep symbol 30 does not wait, or is closed 2 cycles after it
   ERROR t=11659.759 ns cycle 12388: bench: sweep symbol 30 does not wait, or is closed 2 cycles after it

Runs of the simulator outside make, on release 3.0 with the patch, all
passed: the boundaries run at every adc phase from 0 to 2 ns in 1 ps steps
at both periods (4,002 runs), the boundaries and waiting runs over 200 seeds
at each of 0.8, 0.813802, 0.85, 0.9, 0.941176 and 1.0 ns (2,400), the
reset_adc run over 200 seeds at 0.813802, 0.941176 and 1.0 ns (600), and
all 12 runs at 0.813802 ns for the 9 seeds whose adc edges fall in a core
edge's 1 ps step (108). Release 3.0's testbench with the patch builds in
Verilator as the sign-off builds it (82 s, no warning on a patched line),
and its 12 runs took 3.1 s together there at 0.813802 ns. The unit-level bench passed
at 0.813802 and 0.941176 ns and without the plusarg on the RTL of releases
1.2 and 3.0, and its bad case failed at 0.813802 ns and without it.

Scratch copy
============

The scratch copy was a clone of commit 1d02e5b with the patch applied to
``tb/``, beside a copy of the locked files whose testbench held the same
patch, and with the four bench rows of release 3.0 taken out of
``signoff/pending``. Its layouts were those of ``make hs``, ``make lp`` and
``make final`` of this session (final DEFs md5 a413ad61, 4a08ce93 and
a6ebbde3, equal to sign-off runs 10 and 9). The whole sign-off of release
3.0 (``signoff run signoff/bcc_hs.toml``, -j 4 on 8 cores) ended as below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  frozen       4 of 4 items passed, 195 s
   PASS  design       14 of 14 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  crossings    5 of 5 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  electrical   13 of 13 items passed, 668 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  corners      11 of 11 items passed, 670 s
   PASS  routing      6 of 6 items passed, 1159 s
   PASS  coverage     3 of 3 items passed, 1304 s
   PASS  power        5 of 5 items passed, 1368 s
   PASS  bench        17 of 17 items passed, 1388 s
   PASS  exceptions   3 of 3 items passed, 1395 s
   PASS  clocks       16 of 16 items passed, 1395 s
   PASS  constrained  19 of 19 items passed, 1395 s
   PASS  sdc          24 of 24 items passed, 1396 s
   PASS  macros       15 of 15 items passed, 1452 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  rtl          7 of 7 items passed, 2027 s
   PASS  gatesim      24 of 24 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 2363 s
   PASS  mutants      2 of 2 items passed, 2594 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   figures: power_mw=51.579 setup_slack_ns=0.00814 hold_slack_ns=0.00613 synth_cells=58889
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run on the same scratch copy and layout (``signoff run
signoff/bcc_hs.toml --release``, 45 minutes with -j 4), which does not take
the pending list, also passed every check. Its lines for the groups that the
locked testbench stops, its record check and its verdict are below.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 869 s
   PASS  coverage     3 of 3 items passed, 1260 s
   PASS  gatesim      24 of 24 items passed, 2267 s
   PASS  mutants      2 of 2 items passed, 2695 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The testbench, coverage, mutant and gate-level groups of releases 2.0
(``signoff/bcc_lp.toml``) and 1.0 (``signoff/bcc.toml``), and the testbench
with coverage and mutants of releases 1.1, 1.2 and of 3.0 at 941.176 ps
(``make bench-1.1``, ``bench-1.2`` and ``bench-3.0-1g0625``), each with its
own output folder, gave these figures. The locked testbench's figures are
those of the release's last sign-off run, and of ``make bench-3.0-1g0625``
for release 3.0 at 941.176 ps (r19).

.. code-block:: text

   release, period        testbench       runs    lines    branches  mutants  control  survivors
   3.0 at 813.8 ps        patched         17/17   99.78%   97.73%    28/30    18/20    4, 13; 115, 116
                          locked (run 10) 16/17   stopped at the boundaries run
   3.0 at 941.2 ps        patched         17/17   99.78%   97.73%    26/30    18/20    4, 13, 15, 16; 115, 116
                          locked          17/17   99.78%   97.73%    26/30    18/20    4, 13, 15, 16; 115, 116
   2.0 at 941.2 ps        patched         17/17   99.78%   97.73%    28/30    18/20    4, 13; 115, 116
                          locked (run 9)  17/17   99.78%   97.73%    28/30    18/20    4, 13; 115, 116
   1.2 at 941.2 ps        patched         17/17   99.78%   97.73%    28/30    18/20    4, 18; 115, 116
                          locked (run 8)  17/17   99.78%   97.73%    28/30    18/20    4, 18; 115, 116
   1.1 at 941.2 ps        patched         17/17   99.78%   97.73%    28/30    18/20    4, 18; 115, 116
                          locked (run 7)  17/17   99.78%   97.73%    28/30    18/20    4, 18; 115, 116
   1.0 at 941.2 ps        patched         17/17   99.77%   97.64%    28/30    18/20    4, 18; 115, 116
                          locked (run 6)  17/17   99.77%   97.64%    28/30    18/20    4, 18; 115, 116

The gate-level runs passed all 24 items in the whole run of release 3.0
and in the groups of releases 2.0 and 1.0. Every mutant that survives with
the patch also survives the locked testbench of the same release, so no new
test was needed. Mutants 15 and 16 (chip enables high in scan shift) were
set aside by the sign-off's rule, without proof, at 813.8 ps and in release
2.0's run, and survive at 941.176 ps as with the locked testbench. ``make
sram-shift`` fails on both, and ``make sram-clock-mutant`` on mutant 13.

Release 3.0's simulated project checks ran on the scratch copy at
0.813802 ns (``BENCH_PERIOD_NS=0.813802`` with ``HS_CHECK_VARS``), and each
passed while its bad case failed:

.. code-block:: text

   CHECK sram-clock PASS 13 macros, 23048 cycles each, 326 edges all in accessing cycles (RTL and routed netlist)
   CHECK sram-clock FAIL u_measure/u_bank_5: 23036 edges without an access (bad case)
   CHECK sram-clock FAIL u_sequencer/u_codebook_2: 23007 edges without an access (mutant 13)
   SRAM READ 12 of 12 bench tests pass with the read check
   CHECK sram-read FAIL symbol_word at 3821.614 ns captured without a read of u_sequencer/u_schedule (bad case)
   COMB STAGE 10 of 10 bench tests pass with the stage check
   CHECK comb-stage FAIL half products lane 0 at 2336.426 ns clocked with tag_valid[0] low (bad case)
   UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, core period 0.814 ns, 1283.9 us
   UNIT BENCH FAIL 3 errors (bad case)
   CHECK idle-power PASS idle 17.9% of load, limit 18.0%

With the locked testbench at 0.813802 ns, sram-read and comb-stage fail on
the boundaries run alone (11 of 12 runs pass sram-read), and the unit-level
check fails because the locked unit bench does not report that period.

Not checked, and what failed
============================

- Row 44 fails the reset_core run at two seeds that the sign-off does not
  run, with the patch as without it. Its fix is a change to a check.
- Rows 42 and 43 are not fixed. Row 42's wait lies in release 1.1's test
  change, which applies on top of the locked testbench.
- The scratch copy is not a sign-off, and its runs do not replace sign-off
  run 10 or the records of releases 1.0 to 2.0.
- The early sign-off's two tool rows were tried again this session with
  sign-off 1.6d on the placed layouts of releases 1.0, 2.0 and 3.0, and
  failed the same way (ser_vclk's source latency left out), so they stay.
