==========================================================================
r35: Releases 5.0 and 3.0, second mend of the sample side
==========================================================================

The layouts of commit 065d77b were found to lose a symbol's first vector
when the stream paused for about 1 to 7 adc_clk periods before it and its
delayed strobe came up to 5 cycles after that vector, and to shift the
burst after an adc_clk reset in mid-symbol by the vectors that the FIFO had
dropped when that burst came within 128 cycles. Both come from
``bcc_symbol_ctrl``, which is the same in both releases, so one more patch,
``eco/sample_pause.patch``, mends both after the first mend. Their IDs are
unchanged.

Causes and mends
================

After a counted symbol's last vector the read side waits 8 cycles from
that pop, and the first-vector wait of the first mend applied only after
16 cycles with no vector at the FIFO output. A pause of 1 to 7 adc_clk
periods ended the first wait before the next vector came, and was too
short for the second, so the vector was popped and discarded at once. The
first vector to reach the FIFO output after a counted symbol's last vector
now waits at least 6 cycles there, counted from its own arrival, as the
first vector after 16 idle cycles already did (commit 400160c). The 8-cycle
wait and its BOUNDARY_ERRORS count are unchanged, which keeps the locked
testbench's timing of that count.

After a FIFO restart the rest of a burst follows a vector count that is
short by the dropped vectors, so the burst ended with a counted symbol
still open, and only 128 idle cycles closed it. A next burst's delayed
strobe found it with 0 < R <= 4 and waited for the next burst's vectors.
After a restart, once vectors come again, the first 16 cycles with no
vector now close an open counted symbol, with one BOUNDARY_ERRORS (commit
400160c).

The same cause was then found in two more places, each with a copy of the
test built to show it:

- An uncounted downlink symbol, open at the start of an uplink burst,
  popped and discarded the burst's first vector at once. With the first
  symbol a downlink symbol of length 0, a copy of ``make sample-pause``
  failed 400 of 1,120 trials on commit b18ea60. The wait now applies
  while an uncounted downlink or guard symbol is open too (commit ae3d80b).
- The wait took its pause from the idle count, which every opening
  restarts, so a downlink symbol that opened less than 16 cycles before the
  burst's first vector, after an uncounted data symbol had taken vectors,
  still discarded that vector: 31 and 32 of 75 and 64 trials failed on
  commit 16f9549. The opening of an uncounted downlink or guard symbol now
  arms the wait (commit 05728ce).

An uncounted data or sweep symbol still takes every vector before the next
delayed strobe, so the symbol after it needs its delayed strobe before its
first vector. The Interface Specification, section 3.3, states this with
the rest.

Tests
=====

``make sample-pause`` (``tests/sample_align/bcc_sample_pause.sv``) drives
the block at its ports on release 5.0 at 941.176 ps and release 3.0 at
813.802 ps. Its bad case is release 5.0 built with the first mend alone,
the sources of commit 065d77b (``build/wm/prior``, made by the Makefile).
The pause part has twelve passes: six with P a data symbol (SAMPLE_DELAY 0
to 5), two with P a sweep symbol, two with P a downlink symbol of length 0
opening 20 adc_clk periods ahead, and two with an uncounted data symbol and
a downlink symbol that opens just before A. Each pass runs a pause of 0 to
9 adc_clk periods before A against A's delayed strobe from 8 edges before
to 5 after its first vector's edge. The last two skip the trials in which
the downlink symbol cannot open after the data symbol's last vector.

.. table:: make sample-pause on commit 0ae4313, trials failed

   ==========================  ==============  ==============  ==============  ==============
   Part                        5.0             3.0             5.0 before      3.0 before
   ==========================  ==============  ==============  ==============  ==============
   pause                       0 of 1,539      0 of 1,560      348 of 1,539    331 of 1,560
   reset-gap (gap 28 to 300    0 of 105        0 of 105        90 of 105       90 of 105
   cycles)
   ==========================  ==============  ==============  ==============  ==============

Before the mend, 19 or 20 of the 140 trials of each data or sweep pass of
release 5.0 fail: a pause of 1 adc_clk period with the delayed strobe 5
edges after the first vector's edge, 2 periods with 2 or 3 to 5 edges, and
3 to 5 periods with every strobe from 1 to 5 edges after it. The sweep
passes fail the same trials as the data passes; a loss at pauses of 7 to 9
periods after a sweep symbol was not seen in them. The downlink passes fail
every trial with the strobe after the first vector's edge, 50 of 140 each.
In the reset-gap part every gap up to 127 cycles fails before the mend and
300 cycles passes. A copy with gaps of 16 to 24 cycles failed 8 of 30
trials a phase after the mend (at 24 cycles only with the strobe 8 edges
before the first vector), so 28 cycles is the shortest gap tested and the
README lists the bound.

With the mend the locked testbench passes 17 of 17 runs on both releases
(``make bench`` with design, bench and coverage: 99.37% lines and 97.39%
branches on release 5.0; ``make bench-3.0`` with design and bench), ``make
unit-bench`` passes on release 5.0, and ``make sample-align``, ``make
sample-align-bad`` and ``make sample-align-mutant`` give their results of
r32.

Mutants
=======

A first sign-off attempt on commit 16f9549 (below) ran the mutants of both
releases. In the new logic, mutant 9 of the 30 (the flag that arms the
first-vector wait inverted where it is read) and control mutant 92 (that
flag reset to 1) survived the locked testbench. ``make sample-pause-mutant``
replays mutant 9 and fails with 424 of 1,539 pause and 42 of 105 reset-gap
trials. No test can fail on mutant 92: after a core reset the idle count
starts at its limit, so the stream counts as paused and the flag is set at
the first edge in any case. Control mutant 93 (the sweep open flag left set
when a sweep symbol ends) is run 14's mutant 92 under a new number.

Layouts and the ECO stage
=========================

The first sign-off attempt (commit 16f9549, release 5.0's final DEF
c23d5344) failed one slack item, output hold at FF of cw_data[272] at
-0.143 fs, with +24.2 ps of setup. The flow read that output at +1.99 ps of
hold and 19.57 ps of setup, under its 6 ps target, but a whole SLVT delay
stage costs about 17 ps of setup, so the east step could not add one.
Across the cw outputs the flow reads hold 0.5 to 2.1 ps better than sign-off
does. The other 28 checks of that attempt passed; release 3.0's attempt
ended in SIGNOFF PASS with idle-power at SS its one failed project check.

``flow/east_trim.tcl``, a scripted ECO stage on the routed database of
release 5.0 alone, runs after the second east step. On extracted wires it
takes the buffers between the register and the port driver of each cw
output under 4.0 ps of hold (the flow's reading) to their LVT, then RVT
twins, one cell at a time, until the output meets that or the next swap
would take its setup under 6.0 ps. The twins share their footprints, so
nothing is routed again. On c23d5344 it swapped 54 buffers, and sign-off's
slack check then passed 36 of 36 items (setup +4.4 ps on cw_data[1], hold
+2.2 ps on cw_data[249]).

``make wm`` and ``make hs`` (8 threads each) laid both releases out from
the sources of commit 05728ce with the flow of commit a210297.

.. table:: The layouts signed off

   ==============================  =====================  =====================
   Figure                          Release 5.0            Release 3.0
   ==============================  =====================  =====================
   Synthesis cells (flow note)     57,054                 60,133
   Global route                    24.00%, 3 tracks over  21.02%, 1 track over
   Router markers                  0                      0
   ECO stage                       3 buffers swapped      not run
   Flow's final setup slack        +2.96 ps               +6.05 ps
   Final DEF md5                   66d7982b               22eed12a
   ==============================  =====================  =====================

Global routing left 3 tracks of overflow on M3 and M6 edges in release 5.0
and 1 on an M6 edge in release 3.0, each with free tracks on the edge as the
router reported, and detailed routing ended with no marker. Run 14's layouts
had no overflow.
