==========================================================================
r32: Releases 5.0 and 3.0 mended at the sample side, AXI slave and FIFO
==========================================================================

Releases 5.0 and 3.0 were found to lose the first vector of a burst when
its delayed strobe came after that vector, to shift every later symbol
after an adc_clk reset in mid-symbol, to take a request that the master
withdrew in its cfg_clk reset, to answer accesses inside a cfg_clk reset,
to take a handshake after core_clk logic had entered reset, and to deliver a
stale vector after an adc_clk reset where one synchronizer bit resolved
late. Idle power was held to its limit at the typical corner only. The
RTL of ``bcc_symbol_ctrl``, ``bcc_axi_regs``, ``bcc_sample_fifo`` and
``bcc_clock_ctrl`` is the same in both releases, so one patch,
``eco/sample_axi_reset.patch``, mends both after each release's own
patch, and releases 1.0 to 2.0 and 4.0 keep the faults (Interface
Specification, section 10).

Mends and tests
===============

Each fault has a test in ``tests/`` that runs on releases 5.0 and 3.0 at
their own periods and whose bad case is release 4.0, which keeps the
faults. The figures below are those of the runs on commit 38e1cce.

.. table:: Faults, mends and tests

   =====================  ==================================  ==================================
   Fault                  Mend                                Test (release 4.0, bad case)
   =====================  ==================================  ==================================
   First vector of a      With no symbol open, the first      make sample-align: 60 of 60
   burst lost to a late   vector after 16 idle cycles waits   symbols misaligned over 10 bursts
   delayed strobe         6 cycles at the FIFO output         at 3 adc phases
   Symbols shifted after  A FIFO restart or 128 cycles with   make sample-align: 6 of 6 reset
   an adc_clk reset       no vector ends an open counted      runs misaligned in the second
                          symbol, with one BOUNDARY_ERRORS    burst
   Withdrawn request      A handshake needs VALID and READY   make axi-reset: 5 of 7 withdrawn
   taken                                                      trials fail
   Response inside a      No response rises at the edge       make axi-reset: 28 of 40 trials
   cfg_clk reset          after an acceptance                 at G and G + 1 fail
   Handshake after core   The readies take the core reset     make axi-reset: 4 of 16 trials
   logic entered reset    from its synchronizer, one edge     fail (core logic entering reset
                          before the core logic enters it     at the second edge)
   Stale vector or false  A pointer is cleared only while     make fifo-restart: 1,024 of
   full at a FIFO         the other side is held, and a hold  32,640 trials fail, none with
   restart                ends only on seeing it at zero      all bits together
   =====================  ==================================  ==================================

The core logic now enters reset at the third core_clk edge after the
first edge that samples rst_core_n low, while the cw and layer output
registers and the regional gates keep the second, so the locked
testbench's check that the outputs are 0 from the third edge still holds.
A first version that moved the outputs too failed the testbench's
reset_core run ("outputs not 0 in core reset", 10 errors), and one that
ended a counted symbol after 32 idle cycles failed its waiting run, whose
data symbol pauses for 24 adc_clk cycles (20 errors); the limit is 128
cycles. A first version that closed an uncounted symbol at a FIFO restart
failed the reset_adc run, which expects the open uncounted symbol to take
the vectors after the restart. In the version committed, the testbench
passes 17 of 17 runs on both releases (``make bench`` and ``make
bench-3.0`` with design and bench), and reset-xcheck, unit-bench,
late-strobe and bank-read pass with their bad cases failing.

Sign-off's mutants (``make bench`` with mutants, release 5.0) passed, and
left two survivors in the new logic: mutant 7 of the 30, whose read side
leaves the FIFO handshake only once the write pointer is nonzero, and
control mutant 101, which discards the first vector after a pause at once.
``make fifo-restart`` was extended to hold the read side's exit after a
core_clk reset to its bound (26 core edges at 941.176 ps, 29 at 813.802
ps), and fails on mutant 7 in 6,528 of 32,640 trials (``make
fifo-restart-mutant``); ``make sample-align`` fails on mutant 101 with 42
of 60 symbols misaligned (``make sample-align-mutant``). Control mutant 92
(the sweep open flag not cleared when a sweep symbol ends) survives with no
test.

Layouts
=======

``make wm`` and ``make hs`` (8 threads each) laid both releases out again
from their new synthesis with the flow unchanged. Release 4.0 was rebuilt
byte for byte on the way (20c00ed5), since release 5.0's floorplan reads
its pins.

.. table:: The new layouts

   ==============================  =====================  =====================
   Figure                          Release 5.0            Release 3.0
   ==============================  =====================  =====================
   Synthesis cells (flow note)     57,442                 59,277
   Global route                    23.80%, no overflow    20.34%, no overflow
   Router markers                  0                      0
   Flow's final setup slack        +2.61 ps               +5.51 ps
   Sign-off timing (slack, clocks  setup +3.6 ps, hold    setup +6.1 ps, hold
   only, on the same layout)       +2.7 ps                +5.0 ps
   Final DEF md5                   5f07f7dd               517addd9
   ==============================  =====================  =====================

Idle power at the slow corner
=============================

``make idle-power`` now measures the idle and the full-load window of the
workload on the routed netlist at the typical corner and at SS, 0.63 V, 100
C (``POWER_CORNER=slow``), and holds both to 18%:

.. table:: Idle power against full load, standard cells

   ===========  ==================  ==================  ==================
   Release      Typical             SS, 0.63 V, 100 C   Cell leakage, TT
                                                        and SS (idle)
   ===========  ==================  ==================  ==================
   5.0          15.4% (2.061 of     22.6% (2.666 of     0.17 and 1.16 mW
                13.345 mW)          11.820 mW)
   3.0          16.9% (2.496 of     24.0% (3.189 of     0.20 and 1.35 mW
                14.740 mW)          13.280 mW)
   ===========  ==================  ==================  ==================

At SS the switching power falls with the supply while the cells' leakage,
which no clock gate cuts, grows about seven times and makes over 40% of the
idle cell power, so both releases miss the limit there. Both misses stand
in ``signoff/pending``. The old layout of release 5.0 (f9685e03) read
15.6% and 22.9%.

Early sign-off
==============

The early run's two ser_vclk items were tried again with sign-off 1.6d on
the placed layouts of both new layouts (``make ci-early``) and fail as
before, on the delays as written without ser_vclk's 250 ps source latency
(ser_status 0.612 and 0.529 ns, cw_* 0 against ser_vclk). The tool rows of
``signoff/pending`` stay.
