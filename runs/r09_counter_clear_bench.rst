=====================================================
r09: Counter clear, testbench on releases 1.0 and 1.1
=====================================================

Release 1.1 adds COUNTER_CLEAR and reads ID as 0x0BCC0002 (Interface
Specification, sections 7.4 and 10). The reference model and the testbench
were changed from the specification, by a patch in ``eco/``, before and apart
from the RTL. The bench still has its twelve runs, the most that the sign-off
allows, so the new cases went into existing runs, listed below.

.. table:: New cases

   ==========  ===================================================================
   Run         Cases
   ==========  ===================================================================
   tables      0x0044 reads 0 with OKAY, also at 0x0045; partial WSTRB is SLVERR;
               0x0048 stays SLVERR; ID in every run but saturation
   collisions  Each clear bit alone and all five, bits 31:5 and a write of 0
               changing nothing, two clears back to back, clear then read and read
               then clear; twelve trials that move the clear from 13 edges before
               to 9 after a counted strobe event; a clear in the middle of a burst
               of 160 discarded vectors, which must leave 79 to 84
   reset_adc   FIFO_DROPS cleared during the adc_clk reset, among its drops and
               after them, held to the bound of section 7.4; reads back to back
               across the start of the reset
   reset_core  A clear open when the core reset falls gets SLVERR; a clear written
               during the reset is OKAY afterwards and leaves FIFO_DROPS at 0
   ==========  ===================================================================

Two cases of the review were not made. A counter reaches 0xFFFF only after
65,535 events, about 74 us for the fastest, where the whole bench runs in
about 90 s of the sign-off and each run may grow by a tenth at most. Two
BOUNDARY_ERRORS at the clear's own edge cannot be aimed at from the ports,
since the time-out's edge is known only within a cycle or two. The
FIFO_DROPS cases check bounds, because a clear held to the end of the reset
hold may take drops that come after BVALID.

On release 1.0. ``signoff run --only design,bench`` with the new bench and
model on the RTL in ``rtl/`` failed 11 of the 12 runs; saturation passes, as
it reads no register. Lines from the runs:

.. code-block:: text

   FAIL  bench        6 of 17 items passed
   ERROR cycle 80: AXI read of 0000: data 0bcc0001 expected 0bcc0002 (mask ffffffff)
   ERROR cycle 2160: AXI write to 0044 data 0000001f strobe 1111: response 10 expected 00
   ERROR cycle 4046: FIFO_DROPS 7 after a clear around an adc reset, only 3 vectors
         missing from three edges before its acceptance
   ERROR cycle 5348: FIFO_DROPS reads 0 at 22 edges from the adc reset, after 7, out of
         the order 0 since the clear, 0, then a rising count up to 7
   ERROR cycle 49924: FIFO_DISCARDS 160 after a clear in a burst, outside 79 to 84
   ERROR cycle 12844: AXI read of 0030: data 0000000d expected 00000000 (mask ffffffff)

On release 1.1. ``make bench`` (lock, design, bench, coverage and mutants of
the sign-off on the patched sources) passed. Against release 1.0's figures:

.. table:: Testbench figures

   ====================  ===========  ===========
   Figure                Release 1.0  Release 1.1
   ====================  ===========  ===========
   Line coverage         99.77%       99.78%
   Branch coverage       97.64%       97.73%
   Mutants, all          28 of 30     28 of 30
   Mutants, control      18 of 20     18 of 20
   Bench check time      86 s         87 to 91 s
   ====================  ===========  ===========

The survivors of that run were the settle wait of the search
(``bcc_search.sv``, the bank scan), the measurement gate's clock inverted,
the table read word select of the measurement and the reset value of the
search's stage valid, none in the changed logic. Which mutants the sign-off
replaces, by proof or by rule, varies between runs, so the survivors of each
run are named with its figures. The collisions run grew by 6.8% of simulated
time, reset_adc by 0.7% and reset_core by 0.1%.

Not checked. A counter clear at 0xFFFF and two events at the clear's edge,
as above. The 0x0048 and partial-WSTRB cases cannot fail on release 1.0,
which already answers SLVERR at 0x0044.
