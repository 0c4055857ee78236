===========================================================
r12: Sticky status clear, testbench on releases 1.1 and 1.2
===========================================================

Release 1.2 makes SER_STATUS_STICKY write one to clear and reads ID as
0x0BCC0003 (Interface Specification, sections 7.5 and 10). The reference
model and the testbench were changed from the specification, by the patch in
``eco/``, apart from the RTL. The bench keeps its twelve runs, so the new
cases went into four existing runs, listed below.

.. table:: New cases

   ==========  ===================================================================
   Run         Cases
   ==========  ===================================================================
   tables      Writes of 0, 1 and 0xFFFF_0000 changing nothing or one bit; partial
               WSTRB is SLVERR with no effect; a single-bit walk from bit 15 to 0
               with bits 31:16 set on four steps; mixed masks 0x3C0A and
               0xC3F5_0081 over ten set bits; 0xFFFF_FFFF clearing all; bits held
               high across writes of 0x8001 and 0xFFFF still reading 1
   collisions  Sixteen trials of a one-edge pulse on two bits, one written as 1
               and one as 0, moved from 4 edges before the acceptance to 7 after
               BVALID, held to the window of section 7.5; two rounds of writes
               back to back (0x0003, then 0x0310) with bits raised between them
   reset_core  Writes open at the fall of rst_core_n and during the reset
               (SLVERR), and a write in the first cycle after it, whose kept bit
               is pulsed at its acceptance, with one bit held high throughout
   reset_cfg   Three writes cut by a cfg_clk reset between acceptance and
               response, which must still clear only the written bits
   ==========  ===================================================================

On release 1.1. ``signoff run --only design,bench`` with the new bench and
model on release 1.1's RTL failed 11 of the 12 runs; saturation passes, as
it reads no register, and every failing run also fails the ID read. Lines
from the runs:

.. code-block:: text

   FAIL  bench        6 of 17 items passed
   ERROR cycle 2410: AXI read of 0000: data 0bcc0002 expected 0bcc0003 (mask ffffffff)
   ERROR cycle 8668: AXI read of 002c: data 00000a00 expected 00000a05 (mask ffffffff)
   ERROR cycle 8868: AXI read of 002c: data 00000000 expected 0000ffff (mask ffffffff)
   ERROR cycle 53118: SER_STATUS_STICKY reads 00000000 after a pulse of 0081 at edge
         53095 and a clear of 0001 accepted at 53099 with BVALID at 53103
   ERROR cycle 53812: AXI read of 002c: data 00000000 expected 00002c0c (mask ffffffff)
   ERROR cycle 9612: AXI read of 002c: data 00000100 expected 00000f00 (mask ffffffff)

In the reset_core run the bench prints its first 20 errors, which were all
ID reads. A separate run of the simulator with the model's ID set back to
0x0BCC0002, only to let the sticky errors through, printed
``SER_STATUS_STICKY reads 00001000 after a core reset, bit 12 held`` where
0x1200 is expected: the kept bit 9 was lost to the write of the first cycle
after the reset.

On release 1.2. ``signoff run --only design,bench,coverage,mutants`` on the
patched sources passed. Against release 1.1's figures:

.. table:: Testbench figures

   ====================  ===========  ===========
   Figure                Release 1.1  Release 1.2
   ====================  ===========  ===========
   Line coverage         99.78%       99.78%
   Branch coverage       97.73%       97.73%
   Mutants, all          28 of 30     28 of 30
   Mutants, control      18 of 20     18 of 20
   ====================  ===========  ===========

The survivors were the same four as release 1.1's sign-off run 7: the
search's settle wait (``bcc_search.sv``, line 430), the measurement gate's
clock inverted (``bcc_clock_gate.sv``, line 12), the measurement's table
read word select (``bcc_measure.sv``, line 224) and the search's stage flag
reset (``bcc_search.sv``, line 151). The mutant draw of that run held no
mutant in the serializer status logic. In core_clk edges, reset_cfg grew by
7.3%, reset_core by 2.7% and collisions by 1.5%; tables and the other eight
runs are unchanged.

The unit-level bench (``make unit-bench``, ``tb/unit``) drives the four
units that hold the counters at their ports. Every counter is brought to
0xFFFF by real events and cleared with none, one and, for BOUNDARY_ERRORS,
two events at the clear's edge (a replacing strobe and a read-side time-out),
and wraps from 0xFFFF to 0 without a clear. It passed on release 1.2's RTL
in about 0.5 s of simulation. On a copy whose BOUNDARY_ERRORS clear is
ignored at 0xFFFF (``make unit-bench-bad``) it failed with

.. code-block:: text

   ERROR: BOUNDARY_ERRORS clear at 0xFFFF, no event at its edge: read 0xffff, expected 0x0000
   FATAL: UNIT BENCH FAIL 3 errors

Not checked. That setting wins over clearing at the clear's own edge cannot
be seen at the ports, since that edge lies inside the window of section 7.5:
a copy of the RTL in which the clear wins passed the bench. The adc_clk reset
row of section 7.5 has no case. The unit-level bench drives the units' clear
inputs, not the path through AXI and the register block.
