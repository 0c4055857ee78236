=============================================
r01: First synthesis and the multiplier count
=============================================

The whole RTL was synthesized at the slow corner with 941.176 ps on
core_clk, registers kept by name and the hierarchy kept, first with the
planned four complex multipliers (``make synth``). The design plan allows
COMBINER_CMULS from 4 to 8 and takes the value whose count comes nearest
50,000 cells. The count at 4 is already above 50,000, and every step up adds
cells, so 4 stays. Two more syntheses, with the parameter changed in a copy
of the top under build/, confirm the direction.

The counts are listed below (synthesis report, cells including buffers and
ties, area including the 13 macros).

.. table:: Synthesis at each multiplier count

   ===============  =======  =========  ==========  =============================
   COMBINER_CMULS   Cells    Registers  Area (um2)  Estimated slack at 941 ps
   ===============  =======  =========  ==========  =============================
   4                59,330   10,938     19,747.7    met, 0 ps to spare
   5                68,139   11,906     20,848.0    met, 4 ps to spare
   8                70,405   12,286     21,368.7    missed by 25 ps
   ===============  =======  =========  ==========  =============================

Decision: COMBINER_CMULS = 4. It is also the only value at which the
combiner issues all products without an output queue, since the south port
carries one layer sample per cycle and so caps the rate at 0.5 vectors per
cycle for any count (Design Plan, section 3). The cell count is 19% over the
plan's estimate of about 50,000. Nothing was padded or cut, and the
specification's cell limit of 100,000 (synthesis may hold 1.5 times that)
is far away.

Not checked here: the counts of 6 and 7, which lie between those measured.
