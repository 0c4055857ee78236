==========================================
Shuozhou-BCC Design Review
==========================================

The Design Plan was reviewed before any design work by reviewers who had no
part in it and worked from the specification and the plan alone. They worked
concrete cases through it and reported only faults that they could show, each
with its failing case. The first review found the faults of rows 1 to 11, and
the plan was fixed. A second review of the plan as first written found five
more faults, in rows 12 to 16, whose fixes are in the Interface
Specification. Later work that changes the architecture is reviewed in the
same way. Row 17 is a fault of the RTL, fixed there and in the Interface
Specification. Rows 18 to 23 come from a review of the register-map change
of release 1.1 (COUNTER_CLEAR), read against the Interface Specification
before its RTL was written, at the limits of the change: an event in the
clear's cycle, the lag of the FIFO_DROPS copy, a clear during each domain's
reset, a counter at 0xFFFF and AXI accesses back to back. Rows 24 to 27 come
from the same kind of review of release 1.2's change (SER_STATUS_STICKY
written one to clear), worked through cycle by cycle and in a directed
simulation of the planned logic: a status bit rising at the clear's edge on a
cleared and on a kept bit, writes of 0 and 0xFFFF, writes back to back, a
write in each core_clk reset case, a cfg_clk reset and a bit held high across
a clear. No case gave software a wrong value, and the planned logic gave the
values that the specification asks for in all of them.

Rows 28 to 34 come from a review of release 2.0's change (a clock gate for
each SRAM, and the candidates for standard-cell power), read before its RTL
and layout scripts were final. The reviewer worked each case through the RTL
and the layout hooks, ran the twelve bench runs on the release 1.2 and 2.0
RTL with a checker of SRAM read data beside the bench, ran a directed bench
of one wrapper, and timed the release 1.2 layout for the margins. The cases
were an access in the first cycle after a gate shut and in the cycle it
shuts, reads and writes back to back, read data used in the cycle after a
read while the clock is stopped, AXI accesses colliding with the sequencer,
an entry write and a search read, each core_clk and cfg_clk reset case during
an access, scan shift and the return to functional mode, the strobe to
codeword latency and the codebook to cw path. None gave a wrong value at a
port with the SRAM gates alone. Rows 35 to 37 come from a second review of
the multiplier change of release 2.0 (three products, and a clock gate for
each register stage and for the combiner's slot), in which the reviewer
compared release 1.2's and 2.0's combiners cycle by cycle over 200,000 cycles
at each multiplier count from 1 to 8, with operands at their extremes, weight
switches between the two issues of a vector and core resets in mid-vector,
and built the combiner's clock tree with the flow's settings. No port value
differed.

Rows 38 and 39 come from a review of release 3.0, the 1.2288 GHz grade, at
its clock ratio of 2.5 core periods per adc period. The review worked the
sample FIFO, the cycle counts that stand for time, the cfg_clk and core_clk
handover and the clock gates through the RTL, ran the sign-off bench at
0.813802 ns and 0.941176 ns, and ran a directed simulation of the FIFO and
the symbol control at both periods.

Rows 40 to 44 come from a review of the testbench's plan, made after row
38 was found. Every plan function of the testbench package and every plan
call and plan check of its tests were read, as release 3.0 runs them
(the locked testbench with the test changes of releases 1.1 and 1.2), for a
count of core edges taken from one adc edge and compared with one taken from
another, an adc period counted as a fixed number of core edges, or a fixed
cycle count that holds only at one clock ratio. Each use was worked over
every adc phase from 0 to 2 ns in 1 ps steps at 0.813802 and 0.941176 ns and
over core periods from 0.8 to 1.0 ns, and each failing use was shown in
simulation with a seed whose adc phase makes it fail. About 5,000 testbench
runs were made for it. The sample FIFO's fill, the delayed strobe's window of the
Interface Specification, section 3.3, and the sweep waits hold at both
ratios: the largest fill seen was
6 of 8 words, every in-burst strobe opened within the read side's wait, and
the counts of the boundaries run were met in every run. The fix of rows 38,
40 and 41, ``eco/testbench_3_0.patch``, changes the testbench's planning only
(record r21). It is part of the locked testbench and of tb/ from commit
048d67d on, and rows 42 to 44 stay open.

Rows 45 to 52 come from a review of release 4.0's plan (Design Plan,
section 16) and its layout scripts against the first routed layout of
release 4.0, before its sign-off run. Every figure of the plan was computed
again from that layout's DEF, logs and reports, the pins of every edge were
compared with release 2.0's, the distance from each of the 835 pins to the
cell on its net was measured, and the shift-mode hold of the paths that
lost their hand-placed delay stages was read. Rows 53 and 54 are what the
layout runs of release 4.0 found (records r26 and r27).

Rows 55 to 59 come from a review of release 5.0's plan (Design Plan,
section 17) and of the scripts that carry it out (the patch, the floorplan,
the power grid, the constraints and the make settings), before release
5.0's sign-off run. Rows 60 to 64 come from recomputing that plan's budgets
of channel, tracks, area, IR drop and pins from the kit's macro views,
release 4.0's floorplan and routed layout, and the scripts. Their covers
name sign-off run 13 or a release 5.0 target, which have since run
(records r29 to r31). Rows 65 to 69 are what those runs found.

The results are listed below. A cover names a testbench run (+test=NAME), a
sign-off check or a project script.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - 1
     - The strobe switched the comb and meas enables about four cycles after
       it was sampled, but the new symbol's samples reach the FIFO output at
       least 8 cycles later (about 200 with a realistic front end). Old
       vectors were added into the new beam's entry (a previous beam 20 dB
       stronger read as +5 dB), new weights met old samples, and a combiner
       shut for a downlink slot let the FIFO overflow and left stale vectors
       for the next uplink slot.
     - High
     - Sample-side boundaries from a delayed strobe (SAMPLE_DELAY, 0 to
       4,095) govern measurement windows, weight changes and the comb and
       meas enables. Vectors with no consumer are discarded and counted, and
       layer_first marks the first vector of each data symbol (Interface
       Specification, section 3.3).
     - boundaries, workload
   * - 2
     - The enable flops reset to 0, so every gate was shut during reset and
       no gated register saw it. The east port registers kept their power-up
       values, layer_valid could pulse with garbage, and a pending install
       survived a core reset.
     - High
     - The enable flops reset to 1, so every gate of a domain is open while
       its reset is asserted, and every reset pin stays low for at least four
       cycles of its clock (Design Plan, section 2).
     - reset_core, sign-off gate-level simulation from random starts and
       from all ones. Planned: the four-state reset simulation.
   * - 3
     - Enable flops clocked from the trunk beside the gates had about 40 to
       80 ps of insertion delay against about 300 ps at the leaves. core_clk
       skew was 200 to 260 ps against the 80 ps limit, and each of their scan
       hops needed about 140 ps of hold buffering.
     - High
     - The enable flops are balanced sinks placed beside their gates, with
       the decode before them. The hop to the gate keeps about 540 ps of
       slack (Design Plan, section 7.2).
     - Planned: the trunk report (skew with the enable flops, enable slack
       per region), sign-off timing in both modes after routing.
   * - 4
     - A search requested over AXI 9,000 cycles into a symbol ended after the
       next strobe and was installed one strobe later, 9,960 to 10,480 cycles
       after its start. A search started by the schedule and timed from
       start to install measured only the strobe spacing.
     - High
     - A search starts only at a strobe. An AXI request waits for the next
       strobe, and a request during a running search is ignored and counted.
       search_cycles runs from the start strobe to the winner ready, and the
       winner is installed at the next strobe (Interface Specification,
       sections 5.3 and 5.5).
     - search
   * - 5
     - A 256-entry schedule cannot repeat a 14-symbol slot pattern
       (256 = 18 x 14 + 4). With a 70-symbol TDD period every entry ran 46
       symbols out of phase after the first wrap, about 2.3 ms after reset. A
       core reset alone, a missed strobe or an ignored early strobe left a
       lasting offset with no way back.
     - High
     - SCHED_LEN (1 to 256) sets the wrap, a SYM_COUNT write loads the
       counter at the next strobe, the counter can be read, and an ignored
       strobe does not advance it (Interface Specification, section 6).
     - schedule
   * - 6
     - The schedule swept beams 63 down to 0 and set the search bit on the
       next symbol. The search read entry 0 before the measurement had
       written it, so beam 0 never entered the lists.
     - Medium
     - The bank scan starts only after the entry write of the sweep symbol
       just closed (Interface Specification, section 5.3).
     - search
   * - 7
     - Entries accumulated across sweeps. A beam swept twice held twice the
       energy and outranked a beam 1.8 dB stronger that was swept once.
       Repeated sweeps saturated the real and imaginary correlation words
       apart and bent the phase (30 degrees read as 45 after 30 sweeps).
     - Medium
     - Each sweep symbol overwrites its beam's entry with one symbol's sums
       (Interface Specification, section 5.1).
     - search, tables
   * - 8
     - A one-cycle core reset left the core synchronizer as a 941 ps pulse,
       which the adc side missed at about half of its phases. The read
       pointer returned to 0 while the write pointer stayed at 13, so 10 old
       vectors were delivered again and samples were dropped as full.
     - Medium
     - A reset handshake across the FIFO, each pointer synchronizer reset by
       its receiving side, and a minimum low time on every reset pin. The
       handshake was later replaced by the one of row 14.
     - reset_core, reset_adc
   * - 9
     - In shift mode scan_clk reached an adc_clk tree of about 55 ps at FF
       against core_clk leaves at about 185 ps. The FIFO's write-pointer and
       read-data paths, then same-clock paths with hold checks, missed hold
       by about 86 ps on about 135 endpoints.
     - Medium
     - The adc_clk and cfg_clk trees are balanced to core_clk's mean arrival
       (Design Plan, section 7.4).
     - Planned: sign-off timing in shift mode at the fast corner after
       routing, the trunk report for each clock and mode.
   * - 10
     - The unit estimates add up to 40,800 cells with four multipliers, so
       sizing to 50,000 cells picks seven and adds about 10,500 cells that
       the input rate does not need.
     - Medium
     - Not adopted as proposed. The specification plans four multipliers,
       accepts four to eight and sets the count by size, and the rule stands.
       Every multiplier must serve, with products started whenever vectors
       wait (Design Plan, section 3.2).
     - workload (combiner rate). Planned: the first-synthesis record in
       runs/ with the cell count and the chosen value.
   * - 11
     - The kit's SRAM models OR each write into the old word and leave read
       data unknown after a cycle without chip enable, so table rewrites and
       entry overwrites read back wrong in simulation.
     - Medium
     - The project's own models of the three macros, with a plain write, are
       used by the testbench and named in the sign-off configuration (Design
       Plan, section 5).
     - tables, collisions
   * - 12
     - The pair score regrouped into one term for each beam and had no term
       across the layers. With four similar subarrays the pair that gave beam
       10 to both layers won, and both layers carried user 1.
     - High
     - The score uses each layer's power after co-phasing, from the
       cross-correlations 01 and 23. Leakage is the other beam's entry seen
       through a layer's co-phasing weights, and pairs with a = b are skipped
       (Interface Specification, section 5.4).
     - leakage, search
   * - 13
     - Boundaries taken from the FIFO pop time moved by one sample between
       symbols. Vectors come every 2.16 core cycles from an asynchronous
       clock, and no whole SAMPLE_DELAY avoids it.
     - Medium
     - The delayed strobe aligns only the first symbol of a burst. Later
       boundaries come from a vector count against the schedule's symbol
       length, and a strobe that disagrees by more than four vectors is
       counted (Interface Specification, section 3.3).
     - boundaries, workload
   * - 14
     - The FIFO reset handshake never finished when one domain was reset
       alone, because each side waited for the other's reset, or both waited
       for the other's release.
     - High
     - A request and acknowledge handshake between the two sides (Interface
       Specification, section 3.2).
     - reset_adc, reset_core
   * - 15
     - A core_clk reset during an accepted AXI access hung the AXI port,
       because RVALID or BVALID never came.
     - High
     - On a core reset the cfg side answers SLVERR to an accepted access
       that has not finished. On a cfg reset the core side completes an
       access that it holds (Interface Specification, section 2.2).
     - reset_core, reset_cfg
   * - 16
     - Codebook rows and weight sets loaded as 32-bit writes could be used
       half updated.
     - Medium
     - Codebook words 0 to 2 are staged and the row is written in one
       128-bit write on word 3. Weights are staged and committed, and apply
       from the next symbol opening (Interface Specification, sections 4.2
       and 7.3).
     - tables
   * - 17
     - A delayed strobe that came while a sweep symbol waited for the last
       vectors of the open symbol replaced the waiting symbol and was not
       counted. In the cycle of the last vector's pop it opened in the
       waiting symbol's place. The sweep's vectors went into the later
       symbol's entry, or to the layers when that symbol was a data symbol,
       and the sweep's beam kept its old entry and stayed out of the swept
       set.
     - Medium
     - The later delayed strobe is dropped and counts one BOUNDARY_ERRORS.
       The waiting symbol opens after the open symbol's last vector, and a
       search started by the dropped strobe reads the banks at that opening
       (Interface Specification, section 3.3).
     - waiting
   * - 18
     - A FIFO_DROPS clear written while the FIFO read side is held by the
       reset handshake was answered OKAY but had no effect. Driver software
       clears the counters right after a core_clk reset, which falls inside
       the hold, so FIFO_DROPS then read every drop since the last adc_clk
       reset (about 1,000 in the worked case) in place of about 0.
     - High
     - The clear of FIFO_DROPS is kept and applied at the last held edge,
       where the kept value takes the copy's value. The other counters of the
       same write are cleared at once (Interface Specification, section 7.4).
     - reset_core, reset_adc
   * - 19
     - At the start of an adc_clk reset the hold is seen one edge before the
       binary copy reaches 0, so a read could return the old total or
       2^16 less the kept value, against the specification's "FIFO_DROPS
       returns to 0".
     - Medium
     - A read of FIFO_DROPS returns 0 in every held cycle (Interface
       Specification, sections 2.2 and 7.4).
     - reset_adc
   * - 20
     - The edge of the clear was tied to nothing seen at the ports, so the
       rule for an event in the clear's cycle could not be tested, and a
       clear built like the other write pulses acts at the edge where BVALID
       rises, not before it.
     - Medium
     - The clear acts after the edge that accepts the write and no later
       than the edge where BVALID rises. An event in that window may fall
       on either side (Interface Specification, section 7.4).
     - tables
   * - 21
     - Section 2.2 said every core register returns to its reset value on a
       core_clk reset, yet FIFO_DROPS then rises to every drop since the last
       adc_clk reset and undoes an earlier clear.
     - Medium
     - Section 2.2 states it, since the kept value is a core register.
     - reset_core
   * - 22
     - A clear performed and then caught by a core_clk reset before its
       response is answered SLVERR although it cleared, against "no counter
       is cleared".
     - Low
     - The row gives what a test sees: SLVERR, core counters at 0, FIFO_DROPS
       at the adc_clk count.
     - reset_core
   * - 23
     - The FIFO_DROPS copy was called Gray coded but subtracted as binary,
       and the two sentences bounding its window counted from opposite ends.
     - Low
     - The copy is the binary register, and the window is stated from the
       clear's edge and from the ports (Interface Specification, section
       7.4).
     - tables
   * - 24
     - Section 7.5 called every read of SER_STATUS_STICKY OKAY, yet a read
       accepted in a core_clk reset case gets SLVERR with RDATA 0, as
       sections 2.2 and 7.1 state.
     - Medium
     - The sentence is removed. Reads follow section 7.1.
     - reset_core
   * - 25
     - The collision row named a bit captured at the clear's edge. With the
       clear three edges after acceptance, a pulse on the pin one edge after
       acceptance is set and then cleared (reads 0), and a pulse two edges
       after acceptance is set at the clear's edge and kept (reads 1). A bit
       captured at the clear's edge is set one edge later and never meets
       the clear, so a test written from the row aims one edge late.
     - Medium
     - The rule names a bit captured as 1 at the edge before the clear's
       edge (Interface Specification, sections 7.5 and 8).
     - collisions
   * - 26
     - The end of a core_clk reset had no edge at the pins. With R the first
       core_clk edge after rst_core_n rises, a status bit at R is lost, one
       at R+1 is set at R+2, and the synchronizer can take the rise one edge
       later.
     - Medium
     - Section 7.5 gives the rule from R: a bit only up to R reads 0, at R+1
       either, from R+2 set.
     - reset_core
   * - 27
     - Whether a write is "passed to core_clk" before a cfg_clk reset could
       not be seen at the pins, and the slave still completed a handshake
       at the edge where its logic entered reset, against "holds AWREADY
       low". With G the first cfg_clk edge that samples rst_cfg_n low, a
       write accepted at G or G+1 is performed, and one at G+2 is dropped
       without a response. This holds since release 1.0.
     - Medium
     - Sections 2.2 and 7.5 state the rule from G. The logic is unchanged,
       since a metal-only change leaves no room for it.
     - reset_cfg
   * - 28
     - The layout hooks moved only macro clock pins to the SRAM branch, so
       the 13 new gates would join the ungated register branch, the SRAM
       branch would be left empty (its balance divides by zero), no gate
       would sit by its macro, and no report would show the macros'
       insertion, skew or enable slack.
     - High
     - The hooks find the SRAM gates by query, put their clock pins on the
       SRAM branch, place each by its macro, measure the branch at the macro
       pins and stop unless 13 are found. The trunk report lists each SRAM
       gate with its insertion, skew and enable slack (Design Plan, section
       14).
     - trunk-report, trunk-report-bad, sram-clock
   * - 29
     - With the gate's delay added below the SRAM branch, hold into the
       macro inputs at FF drops from +22 ps to between +3 and -10 ps, and
       about 600 of the 1,186 macro inputs need more hold buffers.
     - Medium
     - The branch is balanced at the macro pins, so its delay stages absorb
       the gate and the macro pins keep their arrival.
     - Sign-off slack (hold, FF)
   * - 30
     - Unbalanced, the gate would take SRAM insertion to 325 to 345 ps and
       core_clk skew to 51 to 71 ps, and no check covered the gates'
       enable slack.
     - Medium
     - As row 28. The trunk report fails on a negative SRAM gate enable
       slack.
     - trunk-report
   * - 31
     - The specification and the plan still described ungated SRAM clocks,
       the ID and revision table were release 1.2's, and the wrapper's
       comment that read data holds until the next access is false after a
       scan shift and after a write.
     - Medium
     - Interface Specification, sections 2.2, 2.3, 7.2 and 10, and Design
       Plan, section 4.2 rule 6, are updated, and the comment is removed.
       A checker asserts that every reader takes SRAM read data only in the
       cycle after a read.
     - sram-read, sram-read-bad
   * - 32
     - A combiner gate keyed to a vector's arrival would hold the multiplier
       operands through the second issue cycle of each vector (four
       multipliers take two cycles a vector, 92.5% of cycles in a data
       symbol) and repeat the first half on layer 1, and would keep the
       layer outputs from returning to 0.
     - High
     - Only the slot and the sample operands load on the arrival (take),
       since both issues of a vector use the same sample. The weight
       operands load on every issue, the later stages on their tags, and the
       layer output and valid registers are not gated (Design Plan, section
       14). A check asserts each stage's clock against its enable.
     - workload, comb-stage, comb-stage-bad
   * - 33
     - A gate on a weight set enabled by its load alone would block the
       synchronous reset of WEIGHT_STAGE and the active set, and an enable
       decoded from the AXI address loses about 100 ps of slack.
     - Medium
     - The weight sets get no gate in release 2.0. Any later gate keeps
       reset_core in its enable and no word decode.
     - reset_core
   * - 34
     - A threshold swap for leakage on the cw and ser_status port
       registers, the east delay stages, clock cells or macro hold buffers
       would break the +3.5 ps setup and +3.2 ps hold margins at the east
       edge, the clock targets or macro hold.
     - Medium
     - No swap is made on those cells (Design Plan, section 14).
     - Sign-off slack, trunk-report
   * - 35
     - Given to the tree builder in one pass with the comb branch, the nets
       behind the multiplier stage gates got trees that left their flops 120
       to 160 ps after the other comb flops: about 80 ps of setup lost on the
       product to sum path, 390 hold misses on the operand inputs, and the
       80 ps skew target missed.
     - High
     - The flow builds the trees below the group gates first, and the comb
       branch then takes each gate as a sink with its subtree's delay.
     - trunk-report, sign-off slack and clocks
   * - 36
     - The stage gates stay shut during a core reset, against rule 3 of
       section 4.2 as it stood.
     - Low
     - No register behind them has a reset. Rule 3 now covers the regional
       gates and says so (Design Plan, section 4.2).
     - reset-xcheck
   * - 37
     - The plan and the trunk report knew only the five regional gates, and
       gave no enable slack for the new gates.
     - Low
     - Design Plan, section 14, describes the second level of gates. The
       sign-off's slack check times every gate's enable, and the trunk
       report lists the SRAM gates'.
     - Sign-off slack, trunk-report
   * - 38
     - The bench run +test=boundaries fails at 0.813802 ns with "sweep
       symbol 30 does not wait, or is closed 2 cycles after it". The test
       places the next delayed strobe at the first core edge after the adc
       edge that follows the data symbol's last vector, and expects it one
       edge after that vector's pop, which is one edge after the first core
       edge after the vector's own adc edge. The two agree only when those
       two adc edges are two core edges apart. At 2.16 core periods per adc period this holds for 84% of adc
       edges and for seed 1 (adc phase 0.750 ns). At exactly 2.5 the count
       alternates between 2 and 3, and symbol 30's last vector falls on an
       edge followed by three. The bench's own plan check stops the run
       before any port value of that symbol is compared, so the block is
       not at fault.
     - High
     - The plan review found that at 0.813802 ns the run fails at every
       adc phase, because one of its two sweeps always falls on an adc edge
       followed by three core edges, and at 0.941176 ns at 298 of 2,001
       phases. The testbench patch places the sweep five edges
       ahead of the pop of the data symbol's last vector, as the waiting
       run already places its sweep, and keeps its successor 6 + n edges
       later, so the successor opens 1 + n edges after that pop at any
       period and phase. The plan check, the entries, the registers and
       every count are unchanged. Fixed in the testbench from commit
       048d67d on.
     - Sign-off bench at 0.813802 ns; make testbench-plan and
       testbench-plan-bad
   * - 39
     - Section 3.3 of the Interface Specification lets a delayed strobe
       come up to 8 cycles after its symbol's first vector, but the read
       side waits 8 cycles from the pop of the previous symbol's last
       vector, about one adc period earlier. Counted from the first core
       edge after the first vector is written, a delayed strobe 7 or 8
       cycles late times out, counts one BOUNDARY_ERRORS and discards 1 to
       3 vectors, and one 6 cycles late does the same where the adc period
       spans three core edges. That is half of the vectors at 1.2288 GHz
       against 16% at 1.0625 GHz. Every later boundary of the burst moves
       with it. In the directed simulation 20 of 72 trials up to 8 cycles
       late lost vectors at 0.813802 ns and 17 of 72 at 0.941176 ns, and
       none up to 5 cycles late at either period.
     - Medium
     - Section 3.3 now allows at most 5 cycles after the first vector, which
       is 8 cycles after the pop of the previous symbol's last vector in
       steady flow, for every release. The logic is unchanged, and the
       bench's offsets of 0 to 5 already keep inside it.
     - late-strobe, late-strobe-bad
   * - 40
     - The testbench finds the first core edge after an adc edge from exact
       times, but the simulator places every edge on a 1 ps grid, and a core
       edge in the same step as an adc edge does not see it. Where an adc
       edge lies less than 1 ps ahead of a core edge, the block pops the
       vector one edge later than the plan says, at 0.025% of adc edges at
       0.813802 ns and 0.053% at 0.941176 ns. Seed 538 at 0.813802 ns (adc
       phase 1.627 ns) gives 19 errors, among them "AXI read of 001c: data
       00000008 expected 00070604". The plan check of row 38 hides it today,
       and with row 38 fixed alone seeds 538, 1185 and 2042 fail on port
       values.
     - High
     - The testbench patch finds that edge on the simulator's 1 ps grid.
       No comparison changes. Fixed in the testbench from commit 048d67d
       on.
     - All 12 runs at the 9 seeds whose adc edges fall in a core edge's
       1 ps step, at 0.813802 ns (r21)
   * - 41
     - The reset_adc run marks the samples lost around an adc reset as
       loose only after its fork ends, and from release 1.1 on the fork
       also waits for a COUNTER_CLEAR write and a STROBES_IGN read. The
       first layer sample after the lost vectors can reach the comparison
       before those accesses end. Seed 638 at 0.941176 ns (adc phase 0.300
       ns) fails with "symbol 0 vector 63: layers expected ... (vector 11
       from the one expected)", as do 4 of 72 phases at 0.941176 ns, 1 of 51
       at 0.9 ns and 3 of 51 at 1.0 ns, and none at 0.813802 ns.
     - High
     - The testbench patch marks the same window of samples as loose when
       rst_adc_n rises, as release 1.0 did. The window and every comparison
       stay as they are. Fixed in the testbench from commit 048d67d on.
     - +test=reset_adc over 200 seeds at three periods (r21)
   * - 42
     - The reset_adc run writes its first clear 6 core cycles after the fall
       of rst_adc_n and means it to be accepted while the pin is low, which
       holds only while 6 core cycles and the write's acceptance fit in the
       5 adc periods of the pulse. The write was accepted after the rise in
       2 of 51 runs at 0.941176 ns and 22 of 51 at 1.0 ns, and in none at
       0.813802 ns. The read side was still held by the FIFO reset
       handshake each time, so the clear during the hold is still tested,
       but the case that the comment names is not.
     - Low
     - Open. The testbench patch does not change it: the wait is in the
       test change of release 1.1, which applies on top of the locked
       testbench, so it can only be changed there.
     - None
   * - 43
     - The plan counts a boundary error for a late strobe only when it is
       more than 12 cycles late. The read side times out for every strobe
       5 or more cycles late, and for one 4 cycles late where the adc
       period spans three core edges. The only late strobe in the testbench
       is 40 cycles late, which times out at every phase and period.
     - Low
     - Open. No run plans a strobe 4 to 12 cycles late.
     - None
   * - 44
     - The reset_core run fails an access accepted before the fall of the
       core reset and answered OKAY more than 10 edges after the fall. A
       write accepted one edge before the fall is performed and its BVALID
       rises before the reset acts, and the testbench's own random BREADY
       delay then holds the response past that bound. Seed 668 at 0.813802
       ns (adc phase 1.900 ns) and seed 2384 at 0.941176 ns (0.950 ns) fail
       with "access to 1320 open across the core reset answered OKAY", with
       the testbench before and after the patch. In seed 2384 the
       write was accepted at edge 12891, the reset pin fell at 12892,
       BVALID rose with OKAY at 12895 and the handshake came at 12903.
     - High
     - Open. The testbench patch does not change it. The bound is the
       check's own and counts from the handshake, not from BVALID, so the
       fix is a change to the check, which is left to the keeper of the
       testbench. The runs of the sign-off (seed 1) pass.
     - Listed miss of make testbench-plan (seed 2384 at 0.941176 ns)
   * - 45
     - Two input ports of release 4.0 drive a cell far from their pin:
       rx_valid's buffer lies 18.9 um and ser_status[15]'s 11.7 um inside
       the edge. Both pins lie just below a macro's row halo (the banks at
       y = 145.92 um, the schedule table at 192.24 um), and placement's port
       step moved every blocked cell inward past the macro instead of along
       the edge.
     - High
     - A scripted ECO stage on the routed database (flow/port_eco.tcl,
       commit a8d6298) moves every port cell that lies more than 5 um
       farther from its pin than the nearest free site, along the edge past
       a halo. It moved these two cells to 1.2 and 1.4 um, and seven cw
       drivers below the codebooks to their pins.
     - Port distances of sign-off run 12 (r27), make model-slack
   * - 46
     - The placement step keeps each port's net from repair by the port's
       name, but the ten scan_out nets are named scan_out_N_net, so the
       step's dont_touch missed them (ten STA-0361 warnings in the resize
       log). Their cells still ended at their pins.
     - Low
     - The step takes the net's own name (commit 39b8e11). The layout came
       out byte for byte the same (38d98966), and the warnings are gone.
     - Resize log of run 12
   * - 47
     - The plan said that the clock pins drive the trunks' roots 6 um
       inside the edge. That holds for core_clk only: cfg_clk's first cell,
       a delay stage that the branch balance put ahead of the tree's root,
       stood 20.2 um inside (6.3 um in release 2.0), and adc_clk drives two
       cells.
     - Low
     - The port ECO moves cfg_clk's first stage to 7.7 um from the pin.
       adc_clk keeps the first delay stage of each of its two branches,
       both about 5 um inside, since the branches are balanced apart (Design
       Plan, section 16.4).
     - Port distances of run 12
   * - 48
     - The plan put the cw outputs' drivers about 17 um from their pins.
       They lie 20.3 to 24.9 um away (median 20.9 um), since the east
       codebook column and its halo alone take 20.3 um.
     - Low
     - Corrected in the Design Plan, section 16.4, with run 12's figures.
     - None
   * - 49
     - The IR estimate took release 2.0 as fed by 18 VDD bumps, where it
       has 17, so the current per bump rises by 13%, not 17%, and the
       estimate is 1.35%, not 1.39%. It also gave the 3% limit as 18.9 mV,
       3% of 0.63 V, where sign-off reads the drop at 0.70 V (21.0 mV).
     - Low
     - Corrected in the Design Plan, section 16.5.
     - ir check of run 12
   * - 50
     - The plan's channel table gave each bank channel 128 facing outputs,
       where the four banks have 256, and the channel widths of the sizing
       rule (10.80 and 12.96 um), where the macro grid makes them 10.496,
       10.928 and 13.088 um.
     - Low
     - Corrected in the Design Plan, section 16.3, with the track counts of
       the real widths.
     - None
   * - 51
     - The floorplan check's logs of the first layout were written with
       the first utilization bands (60% to 64%, 61% to 66%), before the
       bands were set to 61.5% to 63.5% and 62.5% to 65.5%, and the two bad
       cases had not been run for release 4.0.
     - Low
     - make floorplan-check, floorplan-check-bad and
       floorplan-check-util-bad run with the committed bands in make signoff
       for release 4.0.
     - Project checks of run 12
   * - 52
     - The plan cited records and files that did not exist yet (r26, r27,
       runs/socket_4_0.txt), presented a sign-off run of only the timing,
       layout and logic checks as the sign-off, and gave the spare cells as
       1.24% of a logic count that its own table does not hold.
     - Low
     - The records and the socket file are committed, the plan's figures
       name the whole sign-off run 12, and the spare share names the spare
       step's own count (64,082 logic cells).
     - None
   * - 53
     - The first run of release 4.0's flow stopped in placement's repair
       with "can't read ::env(MACRO_ROWS_HALO_X)": the port step read the
       floorplan's halo setting, which the resize stage no longer holds.
     - Low
     - The port step takes the halo as a number, with a comment that names
       the setting.
     - make ar
   * - 54
     - Placing the port cells along the edge already in placement (the fix
       of row 45 moved into the placement step) changed the clock tree: the
       seq branch took a fourth delay stage (336.6 ps at SS against 315.5
       ps), and global route's hold repair put four more buffers on each
       ser_status input, so that the flow's final setup was -0.8 ps on two
       of them (313 ps of path at SS against a window of 312 ps). The tree
       balance picks each branch's stage count by rounding, so a small
       change of placement can move a branch by a whole stage.
     - High
     - Not taken: the placement and tree of the first layout stay, and the
       port cells are moved after routing (row 45). The balance's rounding
       is listed as a weakness of the flow for any later layout.
     - Flow logs of the trial (r26)
   * - 55
     - The 256x256 has its 523 signal pins on one edge, the 256 write inputs
       packed in 36.8 um of it. Two wide banks, each facing a channel of
       its own as release 4.0's banks did, need 2 x 33.25 + 2 x 13.4 = 93.2
       um by release 4.0's channel rule, where 88.8 um lie between the west
       core edge and the codebook block. One channel sized by that rule over
       the whole 84 um edge (18.4 um) leaves too little room beside the 512
       write inputs of both macros, whose hold buffers need 20.84 um there.
       Both macros' pins also sit on the same M4 tracks, so no pin can run
       across the channel on M4.
     - High
     - One channel of 21.614 um faced by both banks, bank 1's back 0.446 um
       from the codebooks. The floorplan script stops when the channel is
       under 20.84 um. The Design Plan, section 17.3, gives the channel's
       cells, tracks and the pin escape within each half of the channel.
     - Channel table of the Design Plan, section 17.3; congestion map of the
       tree stage with both pin edges (runs/congestion_5_0_channel.png, no
       overflow, r29); routing check of sign-off run 13
   * - 56
     - The SDC derated the typical-only SRAM views by macro name and the
       SRAM grid took the same three names. A 256x256 added as the names
       stood would get the core derate (0.95 and 1.05) instead of the
       SRAMs' (0.90 and 1.10) and no M5 straps on its M4 rails, and a name
       kept for a macro that release 5.0 no longer has matches nothing and
       fails the sdc check.
     - High
     - The derate takes every fakeram cell and the grid takes its cells
       from the design's block masters, so one SDC and one grid serve every
       release. Each release has its own macro list in the make settings
       (MACRO_NAMES, MACROS).
     - sdc, grid and ir checks of sign-off run 13 (PASS); releases 1.0 to
       4.0 rebuilt byte for byte (r29); make signoff-4.0 after the change
       (r31)
   * - 57
     - The floorplan places the pins and the schedule table from the macro
       places. With the wide banks' channel in release 4.0's rule the table
       moves from y = 194.4 um to 203.0 or 205.2 um, and the 16 ser_status
       pins placed below it move with it, out of release 4.0's socket.
     - High
     - Release 5.0 takes every pin and the schedule table's place from
       release 4.0's routed DEF (Design Plan, section 17.4), and its sign-off
       configuration keeps the ports, pins, pin order and outline of that
       layout ([frozen]).
     - Frozen ports, pins, pin order and outline at 0 changes in sign-off
       run 13; make socket-pins for release 5.0 equal to release 4.0's
       socket table (r30)
   * - 58
     - The release run holds its figures against the rows that a recorded
       sign-off run wrote for its configuration. A sign-off run of release
       5.0 without --record leaves no bcc_wm rows, so the release run's
       record check has nothing to hold release 5.0's figures against.
     - Medium
     - Sign-off run 13 runs with --record and its bcc_wm rows are committed
       before the release run.
     - Sign-off run 13 with --record and its 21 bcc_wm rows committed (r30);
       the release run's record check (r31)
   * - 59
     - A small change of placement can move a branch by a whole delay stage
       (row 54). Release 4.0's trial gave the seq branch a fourth stage
       (336.6 against 315.5 ps at SS) and ended at -0.8 ps of setup on two
       ser_status inputs after routing. A gate of overflow and setup at
       global route alone, as release 4.0's (Design Plan, section 16.7),
       does not read the stage counts, and figures that are not kept for
       each attempt cannot be set beside the sign-off figures later.
     - Medium
     - The layout gate of the Design Plan, section 17.9: no overflow, setup
       of at least +10 ps at SS after global route, hold positive at FF on
       cw and ser_status, and the stage count and insertion of each branch
       against release 4.0's, before detailed routing.
     - Global-route figures of each attempt in release 5.0's layout record,
       beside the sign-off figures (r29)
   * - 60
     - The floorplan check took release 1.0's bands for every variant but
       ar and 13 macros for every release. Release 5.0's floorplan,
       estimated at 62.2%, fails 52.0% to 54.0%, and its placed design
       fails with "7 macros, 13 expected". The same failure shows on
       release 4.0's placed design checked against 7 macros ("FLOORPLAN
       CHECK FAILED: 13 macros, 7 expected").
     - Medium
     - The wm variant has its own bands (61.2% to 63.2% and 62.2% to 65.2%)
       and 7 macros (commit c1569ed). Release 4.0 still passes with 62.35%,
       63.90% and 13 macros.
     - make floorplan-check FLOW_VARIANT=wm (62.06% and 63.59%, r30); make floorplan-check
       for release 4.0
   * - 61
     - make socket-pins read release 4.0's routed DEF whatever the variant
       and rewrote release 4.0's socket table, so it could not compare
       release 5.0's pins with that table. A pin of release 5.0 moved along
       its edge would not have been seen by it.
     - Medium
     - For the wm variant the target tables release 5.0's own routed pins
       and holds them line for line against release 4.0's table (commit
       9d2af4e). make socket-pins-bad moves rx_valid's pin by 0.384 um on
       release 4.0's layout and fails with "SOCKET PINS FAILED".
     - make socket-pins FLOW_VARIANT=wm (equal, r30), make socket-pins-bad
   * - 62
     - The check's utilization counts every cell and macro against the
       whole core, so the row cut enters it only through the taps at the
       row ends (688 fewer, 20.1 um2, 0.06 points). A starting figure that
       took the 571 um2 of rows freed by the smaller cut off as well would
       stand at about 60.5%, and a floorplan at 62.2% would fail the band of
       one point either side of it.
     - Medium
     - The Design Plan, section 17.2, takes only the macro area and the
       row-end taps off release 4.0's 62.35% and gives the logic's share of
       the rows (48.7% to 47.1%) apart from the check's figure.
     - make floorplan-check FLOW_VARIANT=wm (62.06%, r30)
   * - 63
     - Scaling release 4.0's drop by the block's current (0.645) is not a
       bound at release 4.0's worst VDD point, the schedule table, whose 3
       mW and place stay. If that drop came from the table, the codebooks
       and the cells around them, it would stay at 1.23% where the scaled
       estimate reads 0.79%.
     - Low
     - The Design Plan, section 17.5, gives 1.23% as the bound beside the
       estimate. Both lie under 3%.
     - ir check of sign-off run 13: 1.15% on VDD at the schedule table,
       above the scaled estimate and under the bound
   * - 64
     - The channel table of release 4.0 (Design Plan, section 16.3) counted
       the two supply pins of each macro among the pins facing a channel
       (141 for a 256x64 and 269 for a 256x128, where the kit's views have
       139 and 267 signal pins).
     - Low
     - Corrected in section 16.3. Section 17.3 counts the 523 signal pins of
       each 256x256.
     - None
   * - 65
     - Bank 1 stood with its back 0.014 um from codebook 2's back, one grid
       step closer than the macro grid needed. The two macros' obstructions
       cover M1 to M4 to their edges, and detailed routing of release 5.0's
       first two layouts ended with four Metal Spacing markers, one on each
       of M1 to M4, along the 35 um where the backs face each other.
     - High
     - The floorplan keeps bank 1's back at least 0.1 um from the codebooks
       (x = 56.160 um, 0.446 um apart). The channel narrows to 21.614 um,
       above the 20.84 um of the write inputs.
     - Third layout of run record r29 routed with no violation; drc of
       sign-off run 13
   * - 66
     - The port ECO moves the drivers of cw_data[7] to [13] some 21 um to
       their pins after the flow's east stage has set each output's delay
       stages, so the last stage drives the long wire. In release 5.0's
       first layout cw_data[12] went from the stage's 6 ps floor to +1.0 ps
       of setup in the flow and +2.1 ps in sign-off timing.
     - Medium
     - Release 5.0 runs the east stage once more after the port ECO
       (flow/east_again.tcl). Sign-off timing of the second layout read
       +4.1 ps of setup and +3.0 ps of hold (from +2.1 and +2.0).
     - Run record r29; slack of sign-off run 13
   * - 67
     - The port ECO moved a cell only when the move gained 5 um, while make
       port-cells fails a cell more than 5 um from a pin that has a free
       site beside it. scan_out[5]'s buffer lay 5.68 um from its pin with a
       free site 1.31 um from it, and the check failed on release 5.0's
       first layout.
     - Medium
     - The port ECO also moves a cell whose pin has a free site within 2 um
       and which lies more than 5 um away. Release 4.0's layout has none
       and stays byte for byte (20c00ed5).
     - make port-cells on release 5.0 (run record r29, sign-off run 13)
   * - 68
     - Sign-off reads the [frozen] start with the configuration's own macro
       views. Release 4.0's routed DEF names the 256x64 banks, which
       release 5.0's views do not hold, and the frozen check stopped on the
       unknown fakeram_256x64 in the first try of sign-off run 13.
     - High
     - The start is release 4.0's routed DEF without its eight banks and
       their connections (make wm-socket, scripts/socket_def.py), with its
       die, rows, pins, other cells and wiring as they are.
     - frozen 4 of 4 on release 5.0's layout (run record r29); sign-off run
       13
   * - 69
     - The table read's word select (table_word_read) may load in every
       cycle but the one of a granted read without any test of the
       testbench failing, because the table access holds its word through
       the whole access. The mutant survives in release 5.0's sources
       (mutant 115, as in release 4.0).
     - Low
     - make bank-read drives the measurement unit alone, with a new word at
       every cycle after a grant, and its bad case is that mutant.
     - make bank-read and bank-read-bad (sign-off run 13)
