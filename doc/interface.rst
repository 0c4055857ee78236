==========================================
Shuozhou-BCC Interface Specification
==========================================

Shuozhou-BCC combines the samples of four RF chains into two uplink layers,
measures the receive beams during sweep symbols, searches the best beam pair
and its weights, and sends a 512-bit RF control codeword on every symbol
strobe. This document states what is seen at the ports and in the registers,
in enough detail to verify the block from it. The reference model in model/
follows it bit for bit.

1. Ports
========

All ports are listed below. Every input is sampled on the rising edge of its
clock and every output is driven from a register.

.. table:: Ports of bcc

   ====================  =====  =====  ==========  ==================================================
   Port                  Dir    Width  Clock       Function
   ====================  =====  =====  ==========  ==================================================
   core_clk              in     1                  Core clock, 1062.5 or 1228.8 MHz (section 2.1)
   cfg_clk               in     1                  Register clock, 531.25 or 614.4 MHz, core_clk
                                                   divided by 2
   adc_clk               in     1                  Sample clock, 491.52 MHz, asynchronous
   rst_core_n            in     1      async       core_clk domain reset, active low
   rst_cfg_n             in     1      async       cfg_clk domain reset, active low
   rst_adc_n             in     1      async       adc_clk domain reset, active low
   rx_valid              in     1      adc_clk     rx_data holds a sample vector
   rx_data               in     128    adc_clk     Four chains of 16-bit I and Q
   sym_strobe            in     1      core_clk    Symbol strobe, one cycle per symbol
   cw_valid              out    1      core_clk    cw_data holds a new codeword, one cycle
   cw_data               out    512    core_clk    RF control codeword
   ser_status            in     16     core_clk    Serializer status
   layer_valid           out    1      core_clk    A layer sample is on layer_i and layer_q
   layer_index           out    1      core_clk    Layer of the sample, 0 or 1
   layer_first           out    1      core_clk    First sample of the layer in a data symbol
   layer_i, layer_q      out    16     core_clk    Combined sample, two's complement
   s_axi_*               both          cfg_clk     AXI4-Lite slave, 16-bit address, 32-bit data
   scan_en               in     1      scan_clk    Scan shift enable, 0 in functional use
   scan_in               in     10     scan_clk    Scan chain inputs
   scan_out              out    10     scan_clk    Scan chain outputs
   ====================  =====  =====  ==========  ==================================================

The AXI4-Lite port has the signals AWVALID, AWREADY, AWADDR[15:0], WVALID,
WREADY, WDATA[31:0], WSTRB[3:0], BVALID, BREADY, BRESP[1:0], ARVALID,
ARREADY, ARADDR[15:0], RVALID, RREADY, RDATA[31:0] and RRESP[1:0], each
prefixed s_axi\_ in lower case. AWPROT and ARPROT are not present.

The sample vector on rx_data carries chain c (0 to 3) in bits 32c+31 to
32c. The I sample is in bits 32c+15 to 32c and the Q sample in bits 32c+31
to 32c+16, both two's complement.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block is made in two speed grades. Releases 1.0 to 2.0, 4.0 and 5.0 are
the 1.0625 GHz grade. Release 3.0 is the 1.2288 GHz grade of release 2.0, with
the same function, ports and registers but for the ID (section 10). The
clocks of the two grades are listed below.

.. table:: Clocks of the two speed grades

   ========  ========================  ========================  ===================================
   Clock     1.0625 GHz grade          1.2288 GHz grade          Relation
   ========  ========================  ========================  ===================================
   core_clk  1062.5 MHz, 941.176 ps    1228.8 MHz, 813.802 ps    Core clock
   cfg_clk   531.25 MHz, 1,882.353 ps  614.4 MHz, 1,627.604 ps   core_clk divided by 2
   adc_clk   491.52 MHz, 2,034.505 ps  491.52 MHz, 2,034.505 ps  Asynchronous, the sample rate
   scan_clk  100 MHz                   100 MHz                   Scan shift, on all three clock pins
   ========  ========================  ========================  ===================================

The core clock is about 2.16 times the sample rate in the 1.0625 GHz grade
and 2.5 times in the 1.2288 GHz grade. Every cycle count of this
specification is the same in both grades. A count of core_clk cycles, such
as the strobe latency, SEARCH_CYCLES or SAMPLE_DELAY, is therefore shorter
in time at 1.2288 GHz.

core_clk and cfg_clk come from the same PLL with rising edges aligned, so
paths between them are synchronous. A signal that crosses from cfg_clk to
core_clk is stable for two core cycles. adc_clk is asynchronous to both and
is crossed only in the sample FIFO.

2.2 Resets
----------

Each domain has its own active-low reset pin. A pin must stay low for at
least four cycles of its clock. Each pin passes a two-flop synchronizer in
its own domain, and the synchronizer output resets the domain's registers
synchronously. While a domain is in reset its regional clock gates are open.
The SRAM contents are not reset, and from release 2.0 on an SRAM takes no
clock edge during a reset unless it is accessed.

A reset of one domain alone has the effects listed below.

.. table:: Reset of one domain alone

   ==========  ==================================================================================
   Domain      Effect
   ==========  ==================================================================================
   adc_clk     The FIFO write side stops taking samples and the FIFO is flushed through the
               reset handshake (section 3.2). FIFO_DROPS reads 0 while the read side is held by
               the handshake and then counts from 0 (section 7.4). Samples offered during
               the reset are neither stored nor counted. The core side goes on. A counted
               symbol that is open when the read side is first held ends there and counts one
               BOUNDARY_ERRORS (section 3.3), and an uncounted one receives no vectors until
               the write side runs again.
   cfg_clk     The AXI slave returns to idle and gives no response to an access that it had
               accepted. An access already passed to core_clk is completed there (a write takes
               effect), and the slave accepts a new access only once that access has finished.
               No register changes.
   core_clk    Every register of the core domain returns to its reset value (section 7), the
               FIFO is flushed through the handshake, FIFO_DROPS reads 0 while the read side is
               held and then every drop since the last adc_clk reset, because the value kept by
               a clear is reset with the core (section 7.4), the search stops, and the swept set is
               emptied. cw_valid, cw_data, layer_valid and the layer outputs are 0 from the
               third core edge after rst_core_n falls. An AXI access whose response is raised
               at or after the edge at which core_clk logic enters reset is answered with
               SLVERR (RDATA 0) and has no effect if it had not yet been performed. An access
               accepted at the second core_clk edge after the first that samples rst_core_n
               low can instead be performed after the reset and answered as usual. Strobes
               during the reset are ignored and not counted.
   ==========  ==================================================================================

No port accepts a transfer while the logic behind it is in reset. The
cfg_clk and adc_clk logic enters reset at the second edge of its clock after
the first edge that samples its pin low. The core_clk logic enters reset at
the third core_clk edge after the first edge that samples rst_core_n low,
but for the cw and layer output registers and the regional clock gates,
which take the second. For cfg_clk, let G be the first edge that samples
rst_cfg_n low: a write or read accepted at G or at the next cfg_clk edge
gets no response, whatever its strobes and also while a core_clk reset
overlaps, and where it would take effect (section 7.1) it is passed to
core_clk and completed there. A handshake at the second edge after G, where
AWREADY, WREADY or ARREADY may still be high, is dropped without a
response. rx samples are dropped while the write side is in reset or held
by the handshake, and counted in FIFO_DROPS when the adc_clk domain itself
is out of reset. The AXI slave holds AWREADY, WREADY and ARREADY low while
cfg_clk or core_clk logic is in reset, and raises none at a cfg_clk edge at
or after the second core_clk edge after the first that samples rst_core_n
low. No handshake therefore comes at a cfg_clk edge after the one at which
core_clk logic enters reset, and an access offered meanwhile waits and is
served after the reset. A strobe is taken only when core_clk logic is out
of reset.

2.3 Modes
---------

In functional mode scan_en is 0. In scan shift mode scan_en is 1, the tester
drives the scan clock on all three clock pins, every regional clock gate is
open and every SRAM chip enable is held low. From release 2.0 on, each SRAM
has a clock gate of its own, which is open in scan shift as well, so the SRAM
contents are kept and its read data is unknown until its next read in
functional mode. scan_out is 0 in functional mode in the RTL; the chains are
added by the implementation flow.

3. Sample path
==============

3.1 Sample FIFO
---------------

A vector is written into an eight-entry FIFO on every adc_clk edge with
rx_valid high, unless the FIFO is full or its write side is held. A vector
that is not written is dropped and counted in FIFO_DROPS. The pointers are
Gray coded and cross to the other side through two-flop synchronizers. A
vector written at an adc_clk edge is at the FIFO output from the second
core_clk edge after it, or the third where the synchronizer resolves late.
The read side pops at most one vector per core cycle.

3.2 FIFO reset handshake
------------------------

Each side owns a request and an acknowledge towards the other side, both
level signals passed through two-flop synchronizers. A side that leaves reset
raises its request and keeps its pointer. A side that sees the other side's
request holds its pointer at zero and raises its acknowledge. When the
requesting side sees the acknowledge, it sets its pointer to zero and drops
its request. The acknowledging side drops its acknowledge and resumes once
it sees the request low and the requesting side's pointer at zero. The
requesting side resumes once it sees the acknowledge low and the other
side's pointer at zero. A side resumes only when its own request cycle is
complete and the other side's request is low.

A pointer therefore goes to zero only while the other side is held, and no
side resumes before it sees the other side's pointer at zero, whatever the
order in which the bits of a crossing resolve. Both sides hold their
pointers at zero at a common time after any reset of either side, whatever
the order or length of the resets, and the FIFO restarts empty: the read
side pops no vector written before the restart, and the write side sees no
full that the restart did not leave. Vectors held in the FIFO at that time
are lost. Each pointer synchronizer is reset by its receiving side.

3.3 Symbols on the sample side
------------------------------

The samples of a symbol reach the FIFO output later than the strobe that
starts the symbol. The sample side therefore works on its own sequence of
symbol boundaries, derived from the strobes and from a vector count.

Every accepted strobe gives a delayed strobe exactly SAMPLE_DELAY + 4 core
cycles after the edge that sampled the strobe, with SAMPLE_DELAY as it stood
at that strobe. The delayed strobe carries the strobe's schedule word
(section 6.3): the symbol type, the sweep beam and the symbol length in
vectors. One delayed strobe can wait at a time. A strobe accepted while one
waits replaces it and counts one BOUNDARY_ERRORS.

The sample side has at most one open symbol. A symbol with a length of 0 is
uncounted and stays open until the next delayed strobe. A counted symbol
takes exactly its length in vectors. The rules are listed below, where R is
the number of vectors that a counted open symbol still needs.

.. table:: Symbol boundaries on the sample side

   ==========================================  ==============================================
   Event                                       Action
   ==========================================  ==============================================
   Delayed strobe, no symbol open, or the      The open symbol closes and the new symbol opens
   open symbol is uncounted                    at once
   Delayed strobe, counted symbol, R > 4       The open symbol closes and the new symbol opens
                                               at once. BOUNDARY_ERRORS counts one.
   Delayed strobe, counted symbol, 0 < R <= 4  The new symbol waits and opens right after the
   and no symbol waiting                       open symbol's last vector
   Delayed strobe while a new symbol waits     The delayed strobe is dropped and
                                               BOUNDARY_ERRORS counts one. The waiting symbol
                                               keeps its place and opens right after the open
                                               symbol's last vector. At the cycle at which a
                                               pause opens the waiting symbol (last row), the
                                               strobe meets that symbol as open, by the rows
                                               above.
   Delayed strobe while the read side waits    The new symbol opens at once
   Last vector of a counted symbol, no         The symbol closes and the read side waits,
   symbol waiting                              popping nothing, for at most 8 cycles
   8 cycles of waiting with no delayed         BOUNDARY_ERRORS counts one. The read side pops
   strobe                                      and discards until a delayed strobe opens a
                                               symbol, but for the wait of its first vector
                                               (below).
   FIFO restart (section 3.2), counted symbol  The open symbol closes and a waiting symbol is
   open                                        dropped. BOUNDARY_ERRORS counts one.
   128 cycles with no vector at the FIFO       The open symbol closes and a waiting symbol
   output, or 16 such cycles after a restart   opens. BOUNDARY_ERRORS counts one.
   once vectors came again, counted symbol
   open
   ==========================================  ==============================================

The 128 cycles count from the later of the symbol's opening and the last
cycle with a vector at the FIFO output, so the vectors of a counted symbol
must not pause for longer. After a FIFO restart the vector count is short
by the vectors that the FIFO lost, so the first pause of 16 cycles with no
vector at the FIFO output ends the burst. Where such a pause, or one of 128
cycles after a symbol that the stream leaves short, ends a burst, a delayed
strobe that waits opens its symbol at that cycle. The first symbol of the
next burst thus opens on its own first vector for every delayed strobe in
the window set below, and later symbols follow the count again. A burst
after a shorter pause continues the count of the one before.

A delayed strobe at the cycle at which the pause opens the waiting symbol
finds that symbol open with all its vectors still to come. Where the
symbol has 1 to 4 vectors the strobe's symbol waits behind it and opens on
its own first vector, where it has none the strobe's symbol opens at once,
and where it has more than 4 the strobe's symbol opens at once and
BOUNDARY_ERRORS counts one more, two at that cycle with the pause's own. A
delayed strobe that comes before that cycle, while the first symbol of the
burst still waits, is dropped as the table gives, and the vectors of its
symbol are discarded. Inside the window that can happen only where the
first symbol has L < 4 vectors and its first vector comes less than 4 - L
vector periods after that cycle.

A delayed strobe that comes while a new symbol waits has no vectors of its
own, because the vectors that follow the open symbol belong to the waiting
one. Its schedule word is not used on the sample side. A data symbol in it
gives no layer sample and no layer_first, and a sweep symbol in it writes no
entry, so its beam does not join the swept set. The sequencer has still sent
its codeword, and a search that its strobe starts begins at the waiting
symbol's opening (section 5.3). A dropped delayed strobe is seen only as the
count in BOUNDARY_ERRORS.

A symbol's delayed strobe therefore only aligns the first symbol of a burst
of samples. Later boundaries fall exactly where the vector count puts them,
and a strobe that disagrees by more than four vectors is counted. Software
sets SAMPLE_DELAY so that each delayed strobe comes up to four vectors before
its symbol's first vector, or at most 5 cycles after it. The read side's 8
cycles of waiting count from the pop of the open symbol's last vector, so
where the stream pauses before the next symbol such a delayed strobe can
come after them. It then counts one BOUNDARY_ERRORS, and its symbol still
opens on its own first vector.

The vectors of an open symbol go to one consumer, chosen by its type. Data
symbols go to the combiner, sweep symbols to the measurement, and downlink and
guard symbols are popped and discarded. Vectors popped while no symbol is open
are discarded as well. While no symbol is open, or an uncounted downlink or
guard symbol, the first vector to reach the FIFO output after a counted
symbol's last vector, after the downlink or guard symbol's opening, or
after 16 or more cycles without one, stays there for at least 6 cycles
before it is discarded, so a delayed strobe in any of those cycles opens its
symbol on it, whatever the pause before it. An uncounted data or sweep
symbol takes every vector that comes before the next delayed strobe, so the
symbol after it needs its delayed strobe before its first vector. Every
discarded vector counts one FIFO_DISCARDS. The read side pops a vector only
when its consumer can take it, so no vector of one symbol reaches a later
one.

Pending weights (section 4.2) become active at each symbol opening, and apply
from the first vector of the new symbol.

4. Combiner and layer output
============================

4.1 Arithmetic
--------------

Each vector x (four complex samples x_c = xi_c + j xq_c) of a data symbol
gives two layer samples y_0 and y_1 with the active 2 x 4 weight matrix W, in
which each weight is w = wr + j wi in Q1.15:

.. code-block:: text

   re_l = sum over c of ( wr[l][c] * xi_c - wi[l][c] * xq_c )
   im_l = sum over c of ( wr[l][c] * xq_c + wi[l][c] * xi_c )
   layer_i = sat16( (re_l + 16384) >>> 15 )
   layer_q = sat16( (im_l + 16384) >>> 15 )

The sums are exact. >>> is an arithmetic shift, so the rounding adds one half
and rounds down. sat16 limits to -32768 and 32767.

4.2 Weights
-----------

Three weight sets exist: the staged set written over AXI, the pending set and
the active set. A write to WEIGHT_COMMIT copies the staged set into the
pending set. A search install at a strobe (section 5.5) writes the winner's
weights into the pending set. Whichever writes the pending set last wins. At
each symbol opening a pending set becomes active. The active set is 0 after
core reset, so the layers carry zeros until weights are set.

4.3 Layer output
----------------

The layer samples leave on the south port in vector order, layer 0 then layer
1, with at most one sample per cycle. layer_first is 1 on the layer 0 and the
layer 1 sample of the first vector of each data symbol. layer_index, layer_i,
layer_q and layer_first are 0 in cycles with layer_valid low. The combiner
keeps up with the full input rate of 491.52 million vectors a second, which
gives 491.52 million samples a second on each layer.

5. Measurement and search
=========================

5.1 Measurement
---------------

Each sample of a sweep symbol is first rounded to 8 bits:

.. code-block:: text

   r(x) = min( 127, (x + 128) >>> 8 )        x is a 16-bit sample

With rounded samples a_c = ri_c + j rq_c, each vector adds to sixteen 32-bit
accumulators: the power of each chain and the cross-correlation of each pair
j < k of chains:

.. code-block:: text

   P_k    += ri_k * ri_k + rq_k * rq_k
   Cre_jk += ri_j * ri_k + rq_j * rq_k
   Cim_jk += rq_j * ri_k - ri_j * rq_k

Each addition saturates: P at 0 and 2^32 - 1 (unsigned), C at -2^31 and
2^31 - 1. When a sweep symbol closes, its sixteen sums overwrite the entry of
its sweep beam, and the accumulators start from 0 for the next symbol. An
entry therefore holds one symbol's sums. The write is done within 16 cycles
of the close, and the beam joins the swept set.

A sweep symbol that waited for the last vector of the symbol before it
(section 3.3) and is closed by a delayed strobe in the cycle after the pop of
that vector receives no vector and is dropped whole. Its entry keeps the old
sums, and its beam does not join the swept set. Any other sweep symbol writes
its entry when it closes, as above, with sums of 0 if it received no vector.

5.2 Beam entry
--------------

An entry is 16 words of 32 bits, all at the beam's address. In releases 1.0
to 4.0 it spans eight banks of 64 bits: word w is in bank w/2, in bits 31 to
0 for even w and 63 to 32 for odd w. In release 5.0 it spans two banks of
256 bits: word w is in bank w/8, in bits 32(w mod 8) + 31 to 32(w mod 8).
The words, their contents and their ENTRY addresses (section 7.2) are the
same in every release.

.. table:: Beam entry words

   ======  =========  ======  =========
   Word    Content    Word    Content
   ======  =========  ======  =========
   0       P_0        8       Cre_03
   1       P_1        9       Cim_03
   2       P_2        10      Cre_12
   3       P_3        11      Cim_12
   4       Cre_01     12      Cre_13
   5       Cim_01     13      Cim_13
   6       Cre_02     14      Cre_23
   7       Cim_02     15      Cim_23
   ======  =========  ======  =========

5.3 Search start
----------------

A search starts only at an accepted strobe, when that strobe's schedule word
has its search bit set, or when a search request was written to SEARCH_CTRL
before the strobe. A request written from the cycle of a strobe that starts
a search until that search ends is ignored and counts one SEARCH_IGNORED, and
so does a schedule search bit at a strobe while a search runs. A request
waits for the next strobe. A request written while another waits, before the
strobe that takes it, joins it and is not counted.

The search reads the banks only from the first symbol opening at or after
its start strobe's delayed strobe, and only once the entry of the sweep symbol
that this opening closed, if any, has been written. The last swept beam is
therefore always in its lists.

A sweep symbol that closes after that opening, while the search still runs,
may or may not be part of the search. Software that needs a sweep in a search
must start the search at the strobe of the symbol that follows the sweep
symbol, or at a later strobe.

5.4 Ranking and scoring
-----------------------

The search works on the swept set, the beams whose entry was written since
the last clear. For each subarray k it ranks the swept beams by P_k and keeps
the four largest, ties going to the lower beam number. A candidate pair gives
beam a to layer 0 (subarrays 0 and 1) and beam b to layer 1 (subarrays 2 and
3), with a from the lists of subarrays 0 and 1 and b from those of 2 and 3.

Each candidate beam x gets two unit phasors from the CORDIC of section 5.6,
(u01(x), v01(x)) from Cre_01 and Cim_01, and (u23(x), v23(x)) from Cre_23 and
Cim_23. With these phasors, the power of each layer after co-phasing is found
for the wanted beam and for the other layer's beam:

.. code-block:: text

   proj01(y|x) = ( Cre_01(y) * u01(x) + Cim_01(y) * v01(x) ) >>> 14
   proj23(y|x) = ( Cre_23(y) * u23(x) + Cim_23(y) * v23(x) ) >>> 14

   G0   = P_0(a) + P_1(a) + 2 * proj01(a|a)
   G1   = P_2(b) + P_3(b) + 2 * proj23(b|b)
   L0   = max( 0, P_0(b) + P_1(b) + 2 * proj01(b|a) )
   L1   = max( 0, P_2(a) + P_3(a) + 2 * proj23(a|b) )

   score = 16 * (G0 + G1) - LEAK_WEIGHT * (L0 + L1)

G0 and G1 are the combined gains of the pair. L0 is the power of beam b's
entry seen through layer 0's co-phasing weights, and L1 that of beam a
through layer 1's, which is the cross-layer leakage. It is small when the
two beams arrive with different phase across the subarrays, and it couples
the two beams, so the score can't be split into one term for each beam. All
arithmetic is exact, in signed integers. LEAK_WEIGHT is unsigned Q4.4.

The pairs are tried with a running over the list of subarray 0 in rank order,
then the list of subarray 1, and for each a, b running over the list of
subarray 2, then that of subarray 3. Pairs with a = b are skipped. The first
pair with the highest score wins, so a later pair replaces it only with a
higher score. When no pair with a different from b exists, the search ends
with no result and installs nothing.

5.5 Winner and install
----------------------

The winner gives beam a to subarrays 0 and 1 and beam b to subarrays 2 and 3,
and these weights:

.. table:: Winner weights, real and imaginary part in Q1.15

   =====  =================  =================  =================  =================
   Layer  Chain 0            Chain 1            Chain 2            Chain 3
   =====  =================  =================  =================  =================
   0      16384, 0           u01(a), v01(a)     0, 0               0, 0
   1      0, 0               0, 0               16384, 0           u23(b), v23(b)
   =====  =================  =================  =================  =================

The winner is ready at most 9,480 cycles after the start strobe, for any
SAMPLE_DELAY up to 4,095, when the search's opening follows its delayed
strobe as in section 3.3; a later opening delays the winner by as much.
SEARCH_CYCLES gives the number of cycles from the edge that sampled the
start strobe to the cycle in which the winner is ready. The winner is
installed at the first accepted strobe after it is ready. A strobe sampled
at edge n + SEARCH_CYCLES or later installs it, where edge n sampled the
start strobe. Its beams take effect in that strobe's codeword, and its
weights become pending at that strobe, so they apply from the opening of
that strobe's symbol.

5.6 CORDIC
----------

The unit phasor (u, v) of a 32-bit complex value X0 + j Y0 is computed as
follows, with x and y held exactly and u and v in 18-bit signed registers:

.. code-block:: text

   if X0 < 0:  x = -X0, y = -Y0, flip = 1
   else:       x =  X0, y =  Y0, flip = 0
   u = 9949, v = 0
   for i in 0 .. 13:
       if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
                   u, v = u - (v >>> i), v + (u >>> i)
       else:       x, y = x - (y >>> i), y + (x >>> i)
                   u, v = u + (v >>> i), v - (u >>> i)
   if flip:    u, v = -u, -v

Each pair of assignments uses the old values on the right-hand side. The
start value 9949 is 16384 divided by the CORDIC gain of 14 steps (1.64676),
so (u, v) is close to 0.5 exp(j arg(X0 + j Y0)), within 0.1 degree where
\|X0\| + \|Y0\| is at least 4,096, in Q1.15 and fits 16 bits.

6. Sequencer and codeword
=========================

6.1 Strobe and latency
----------------------

A strobe is a core cycle in which sym_strobe is sampled high. It is accepted
when the core domain is out of reset and no strobe was accepted at any of the
five edges before. Otherwise it is ignored, counts one STROBES_IGNORED and
does not advance the symbol counter. A strobe sampled at R + 1 or earlier is
ignored and not counted, one at R + 2 is taken, or ignored and not counted
where the synchronizer resolves the rise of rst_core_n late, and one at
R + 3 or later is taken (R as in section 7.5).

For a strobe accepted at edge n, cw_valid is 1 for exactly the one cycle
after edge n + 5, with the new codeword on cw_data. This strobe-to-codeword
latency of 5 cycles is the same for every strobe, and is 4.71 ns at
1.0625 GHz and 4.07 ns at 1.2288 GHz. cw_data holds its value until the next
codeword.

6.2 Symbol counter
------------------

An accepted strobe reads the schedule entry at the symbol counter's value,
and the counter then advances by one, returning to 0 when it reaches
SCHED_LEN. A counter at or above SCHED_LEN counts on to 255 and then
returns to 0. A write to SYM_COUNT loads a new value, which the next
accepted strobe uses in place of the counter.

6.3 Schedule word
-----------------

The schedule holds 256 words of 32 bits, in the format listed below.

.. table:: Schedule word

   =======  ===========  ===================================================
   Bits     Field        Meaning
   =======  ===========  ===================================================
   1:0      type         0 downlink, 1 uplink data, 2 uplink sweep, 3 guard
   2        search       Start a search at this strobe
   3        clear        Empty the swept set at this strobe
   11:4     sweep_beam   Beam of a sweep symbol, and the entry it writes
   24:12    length       Symbol length in vectors, 0 for uncounted
   31:25    reserved     Ignored by the block
   =======  ===========  ===================================================

6.4 Codeword
------------

Codebook s holds 256 rows of 128 bits, one row for each beam of subarray s.
A row holds 16 elements of 8 bits (phase and gain), which the block does not
interpret. The codeword of a strobe carries, for each subarray s, row beam_s
of codebook s in cw_data[128s+127:128s]. beam_s is the symbol's sweep_beam in
a sweep symbol and the installed beam of subarray s otherwise.

The installed beams change at an accepted strobe, in this order: a waiting
search winner is installed first, then a waiting BEAMS write, so a BEAMS write
wins over a winner at the same strobe for the beams, while the winner's
weights still become pending. The installed beams are 0 after core reset.

7. Register access
==================

7.1 AXI4-Lite slave
-------------------

The slave serves one access at a time. A transfer takes place only at a
cfg_clk edge where VALID and READY are both high, so a request that the
master withdraws while the ready is high is not taken. When idle it waits
for AWVALID and WVALID together and then raises AWREADY and WREADY for one
cycle, or, with no write waiting, raises ARREADY for one cycle on ARVALID. A
write is served before a read that waits at the same time. A write waits
once AWVALID and WVALID are both high. The response is OKAY (2'b00) or
SLVERR (2'b10). RDATA is 0 with SLVERR.

An access gets SLVERR and has no effect when its address is not mapped, when
a write has WSTRB other than 4'b1111, when a write goes to a read-only
location, or in the core reset cases of section 2.2. Address bits 1 and 0
are ignored. Reads of write-only locations return 0 with OKAY. Registers and
tables live in the core domain, and each access is passed there and back.

7.2 Address map
---------------

The address map is listed below.

.. table:: Address map

   ===============  ==================  ======  =============================================
   Address          Name                Access  Content
   ===============  ==================  ======  =============================================
   0x0000           ID                  RO      0x0BCC0004 in release 2.0, 0x0BCC0005 in
                                                release 3.0, 0x0BCC0006 in release 4.0,
                                                0x0BCC0007 in release 5.0 (section 10 for
                                                earlier releases)
   0x0004           SCHED_LEN           RW      8:0, symbols in the schedule cycle, reset 256
   0x0008           SAMPLE_DELAY        RW      11:0, delayed strobe offset, reset 0
   0x000C           LEAK_WEIGHT         RW      7:0, leakage weight in Q4.4, reset 16.
                                                Not to be written while a search runs
                                                (SEARCH_STATUS bit 0)
   0x0010           SYM_COUNT           RW      Read: 7:0 next schedule address, 8 load
                                                pending. Write: 7:0 loaded at the next strobe
   0x0014           BEAMS               RW      Beams of subarrays 0 to 3 in bytes 0 to 3.
                                                Read: installed. Write: installed at the next
                                                strobe
   0x0018           SEARCH_CTRL         WO      0: request a search at the next strobe.
                                                1: empty the swept set now
   0x001C           SEARCH_STATUS       RO      0 busy, 1 request waiting, 2 winner ready
                                                and not yet installed, 3 last search had no
                                                result, 15:8 last winner a, 23:16 last
                                                winner b. Bits 3, 15:8 and 23:16 change only
                                                when a search ends, and a search with no
                                                result keeps the last winner's beams
   0x0020           SEARCH_CYCLES       RO      15:0, cycles of the last search that ended,
                                                with or without a result
   0x0024           WEIGHT_COMMIT       WO      Any write copies the staged set to pending
   0x0028           SER_STATUS          RO      15:0, ser_status of the last core cycle
   0x002C           SER_STATUS_STICKY   RW      15:0, OR of ser_status since each bit was
                                                last cleared. A write clears the bits
                                                written as 1 (section 7.5)
   0x0030           FIFO_DROPS          RO      15:0, dropped vectors
   0x0034           FIFO_DISCARDS       RO      15:0, discarded vectors
   0x0038           STROBES_IGNORED     RO      15:0, ignored strobes
   0x003C           SEARCH_IGNORED      RO      15:0, ignored search starts
   0x0040           BOUNDARY_ERRORS     RO      15:0, sample-side boundary errors
   0x0044           COUNTER_CLEAR       WO      Clears each counter whose bit is 1:
                                                0 FIFO_DROPS, 1 FIFO_DISCARDS,
                                                2 STROBES_IGNORED, 3 SEARCH_IGNORED,
                                                4 BOUNDARY_ERRORS. Bits 31:5 are ignored
   0x0100 - 0x011C  WEIGHT_STAGE        RW      Weight of layer l, chain c at 0x100 + 16l + 4c.
                                                15:0 real, 31:16 imaginary, Q1.15, reset 0
   0x0140 - 0x015C  WEIGHT_ACTIVE       RO      Active weights, laid out as WEIGHT_STAGE
   0x1000 - 0x13FC  SCHEDULE            RW      Schedule word i at 0x1000 + 4i
   0x4000 - 0x7FFC  CODEBOOK            RW      Codebook s, row r, word k at
                                                0x4000 + 0x1000s + 16r + 4k
   0x8000 - 0xBFFC  ENTRY               RO      Entry e, word w at 0x8000 + 64e + 4w
   ===============  ==================  ======  =============================================

SCHED_LEN values of 0 and above 256 act as 256. Unused bits read as 0.

7.3 Codebook rows
-----------------

Word k of a codebook row holds row bits 32k+31 to 32k. Words 0 to 2 of a
write go to a staging register that the four codebooks share, one slot for
each word. A write of word 3 writes the staged words and word 3 to the row
as one 128-bit write, so the sequencer never reads a half-updated row. Reads
return the stored row, not the staging register. The staging register keeps
its words through a core_clk reset.

7.4 Counters
------------

The five counters are 16 bits wide and wrap from 0xFFFF to 0. Each is
cleared by the reset of its domain and by a COUNTER_CLEAR write with its bit
set. FIFO_DISCARDS, STROBES_IGNORED, SEARCH_IGNORED and BOUNDARY_ERRORS count
in core_clk. FIFO_DROPS counts in adc_clk.

A COUNTER_CLEAR write takes effect at one core_clk edge, after the edge at
which the write is accepted and no later than the edge at which BVALID
rises. At that edge each selected core_clk counter takes the number of its
own events at that edge, so an event at the clear's edge is counted after
the clear. The counter then reads 1, or for BOUNDARY_ERRORS the number of
its events at that edge, one for each: 2 when a replacing strobe falls at
the edge of another event, such as a read-side time-out, or when a pause
ends the open symbol at the edge of a delayed strobe that meets the symbol
opening there with more than 4 vectors (section 3.3), and 3 when a
replacing strobe falls at the edge of those two. This holds from any value,
0xFFFF included. Seen from the ports, an event between the
write's acceptance and the rise of BVALID can fall on either side of the
clear.

FIFO_DROPS is not cleared in adc_clk, because that would need a crossing
from core_clk. The core side converts the synchronized Gray count to binary
in a register, the copy, which holds a drop from the fourth core_clk edge
after the adc_clk edge that counted it at the latest. At the clear the core
side keeps the copy's value, and a read of FIFO_DROPS returns the copy less
the kept value, modulo 2^16. A drop is on the cleared side when the clear's
edge is the fifth or a later core_clk edge after it, and can fall on either
side when the clear's edge is the first to fourth. Seen from the ports,
drops counted before the third core_clk edge ahead of the write's acceptance
are on the cleared side, and drops counted after BVALID rises are counted
after the clear.

The resets act on a clear as listed below.

.. table:: Counter clear and resets

   ====================================  ==================================================
   Case                                  Outcome
   ====================================  ==================================================
   COUNTER_CLEAR write during a          SLVERR (section 2.2). The core_clk counters are 0
   core_clk reset case                   from the reset and the kept value of FIFO_DROPS is
                                         0, whether or not the clear was performed before
                                         the reset.
   core_clk reset after a clear          Every core_clk counter returns to 0 and the kept
                                         value of FIFO_DROPS returns to 0, so FIFO_DROPS
                                         again reads every drop since the last adc_clk
                                         reset.
   adc_clk reset                         The adc_clk count returns to 0. In every cycle in
                                         which the read side is held by the reset handshake
                                         (section 3.2), a read of FIFO_DROPS returns 0.
                                         After the hold FIFO_DROPS reads the drops counted
                                         since the adc_clk reset, less any clear applied
                                         at the end of the hold.
   Clear of FIFO_DROPS while the read    The write is answered OKAY. The clear of
   side is held by the handshake         FIFO_DROPS is applied at the last held edge,
                                         where the kept value takes the copy's value, so
                                         the first read after the hold counts from there.
                                         Drops counted between the write and the end of
                                         the hold are on the cleared side. The other
                                         counters selected by the same write are cleared at
                                         once.
   cfg_clk reset                         A clear already passed to core_clk takes effect
                                         (section 2.2). No counter is reset.
   ====================================  ==================================================

7.5 Serializer status
---------------------

ser_status is captured by a register at every core_clk edge. SER_STATUS
reads the captured value. Each bit of SER_STATUS_STICKY is set at the edge
after the one at which its ser_status bit was captured as 1, and stays set
until it is cleared. The reset value is 0.

A write to SER_STATUS_STICKY clears exactly the bits whose write data bit is
1 and leaves the others (write one to clear). Bits 31:16 of the write data
are ignored. The clear takes effect at one core_clk edge, after the edge at
which the write is accepted and no later than the edge at which BVALID rises,
as for COUNTER_CLEAR (section 7.4). A bit whose ser_status bit was captured
as 1 at the edge before the clear's edge is set at the clear's edge, whether
it is written as 1 or not, so setting wins over clearing. A write of 0
changes nothing, and a write of 0xFFFF clears every bit that is not set
again at the same edge.

Seen from the ports, a bit that is 1 on ser_status only at core_clk edges
up to the edge before the write's acceptance is cleared when it is written
as 1. A bit that is 1 on ser_status at the edge before BVALID rises, or
later, is set after the clear. A bit that is 1 on ser_status in between can
fall on either side of the clear. A bit that stays 1 on ser_status across
the write therefore reads 1 afterwards.

Writes are served one at a time (section 7.1), so back-to-back writes clear
at two different edges, each with its own write data. A bit set between the
two clears is cleared by the second write only if that write has it as 1.

The resets act on a write to SER_STATUS_STICKY as listed below.

.. table:: Serializer status and resets

   ====================================  ==================================================
   Case                                  Outcome
   ====================================  ==================================================
   Write during a core_clk reset case    SLVERR (section 2.2). Every bit is 0 from the
                                         reset, whether or not the clear was performed
                                         before it.
   End of a core_clk reset               Let R be the first core_clk edge after rst_core_n
                                         rises. A bit that is 1 on ser_status only at
                                         edges up to R reads 0. A bit that is 1 at R+1
                                         can read 0 or 1. A bit that is 1 at R+2 or later
                                         is set.
   cfg_clk reset around the write        Let G be the first cfg_clk edge that samples
                                         rst_cfg_n low. A write accepted at G or earlier,
                                         or at the next cfg_clk edge, takes effect with
                                         its own write data, and the bits are not reset.
                                         A handshake at the second cfg_clk edge after G or
                                         later is dropped without a response (section 2.2).
   adc_clk reset                         No effect on either register.
   ====================================  ==================================================

8. Shared resources and collisions
==================================

Each SRAM port has a fixed priority, and every waiting AXI access is served
within one symbol. The outcome wherever requests meet on one address or
resource is listed below.

.. table:: Collisions

   ====================================  ==================================================
   Case                                  Outcome
   ====================================  ==================================================
   Sequencer read and AXI access to the  The sequencer reads first. A write in the same
   schedule or a codebook                cycle lands after the read, so the strobe gets
                                         the old word or row.
   Entry write and AXI read of the same  The entry write goes first. The read returns the
   entry word                            new value.
   Entry write and search read           The entry write goes first. The search reads
                                         only after the writes of section 5.3.
   Search read and AXI read of a bank    The search reads first. The AXI read waits.
   AXI read of several words of an       Not atomic. Each word is read when its access is
   entry during a sweep                  served.
   WEIGHT_COMMIT and a search install    The later of the two writes the pending set. At
   before one symbol opening             the same cycle, the install is applied first.
   BEAMS write and search winner at      The winner is installed, then the BEAMS value
   one strobe                            (section 6.4).
   SYM_COUNT or SCHED_LEN write and a    The order is free: the strobe uses either the
   strobe in the same cycle              old or the new value.
   SEARCH_CTRL clear, or a schedule      The scan reads the beams in ascending order.
   clear bit, during a search's bank     Beams whose read has not started when the clear
   scan                                  applies are left out of the lists, and the beam
                                         being read can still enter them.
   SEARCH_CTRL request and a schedule    One search starts. Nothing is counted.
   search bit at one strobe
   Write to a table and read of the      The read returns the old or the new value.
   same address, one after the other     AXI serves one access at a time, so a read that
   over AXI                              follows a write's response returns the new value.
   COUNTER_CLEAR and a counted event in  The event is counted after the clear
   the same cycle                        (section 7.4).
   COUNTER_CLEAR and a counter read,     The read returns the count since the clear, with
   one after the other over AXI          the window of section 7.4 for FIFO_DROPS, since AXI
                                         serves one access at a time.
   SER_STATUS_STICKY write and a         The bit is set at the clear's edge, written as 1
   ser_status bit captured as 1 at the   or not (section 7.5).
   edge before the clear's edge
   ====================================  ==================================================

9. Figures
==========

The block is measured by these figures in the testbench.

.. table:: Figures

   ==========================  ===================================================  ========
   Figure                      Definition                                           Limit
   ==========================  ===================================================  ========
   layer_msps                  Layer samples per microsecond on each layer in the   >= 491.0
                               sustained workload
   strobe_latency_cycles       Edges from a sampled strobe to the edge after which  <= 6,
                               cw_valid is 1                                        equal
   search_cycles               SEARCH_CYCLES of the longest search                  <= 9,480
   ==========================  ===================================================  ========

10. Revisions
=============

The releases of the block and their changes at the ports and registers are
listed below.

.. table:: Revisions

   =======  ==========  ============================================================
   Release  ID          Change
   =======  ==========  ============================================================
   1.0      0x0BCC0001  First release
   1.1      0x0BCC0002  COUNTER_CLEAR at 0x0044 clears the counters (section 7.4)
   1.2      0x0BCC0003  SER_STATUS_STICKY is write one to clear (section 7.5). In
                        releases 1.0 and 1.1 any write cleared all 16 bits
   2.0      0x0BCC0004  The ID alone. Release 2.0 is a new layout that clocks each
                        SRAM only in cycles that access it, with no change at the
                        ports or registers
   3.0      0x0BCC0005  The ID. Release 3.0 is the 1.2288 GHz grade of release 2.0
                        (section 2.1), with release 2.0's function and registers and
                        the resets and sample side of sections 2.2, 3.2 and 3.3 as
                        written. Section 3.3 bounds a late delayed strobe to 5 cycles
                        after its symbol's first vector, as every release behaves
   4.0      0x0BCC0006  The ID alone. Release 4.0 is release 2.0 in a smaller
                        outline, with release 2.0's function, clocks and no change
                        at the ports or registers
   5.0      0x0BCC0007  The ID. Release 5.0 is release 4.0 with each entry in two
                        256-bit banks in place of eight 64-bit banks (section 5.2),
                        with release 4.0's function, clocks, outline and registers
                        and the resets and sample side of sections 2.2, 3.2 and 3.3
                        as written
   =======  ==========  ============================================================

Releases 1.0 to 2.0 and 4.0 differ from sections 2.2, 3.2 and 3.3 in the
points listed below.

.. table:: Behaviour of releases 1.0 to 2.0 and 4.0

   ==================  ==========================================================
   Subject             Behaviour
   ==================  ==========================================================
   core_clk reset      Every core_clk register enters reset at the second edge,
                       and the AXI slave can take a handshake at the cfg_clk
                       edge after it, answered with SLVERR
   AXI handshake       A ready that meets no VALID counts as a transfer, so a
                       request withdrawn in the master's reset is taken
   cfg_clk reset       A write with partial strobes accepted at G, and an
                       access accepted during a core_clk reset, is answered
                       with SLVERR before the cfg_clk reset acts
   FIFO restart        Each side clears its pointer at the edge that raises its
                       request, so a synchronizer bit that resolves late can
                       give the read side a vector written before the restart
                       or the write side a false full
   Sample side         With no symbol open every vector is discarded at once,
                       and a counted symbol stays open until a delayed strobe,
                       however long the stream stops. A delayed strobe after
                       the first vector of a burst, or an adc_clk reset in
                       mid-symbol, shifts the later symbols by a vector or more
                       without a count
   ==================  ==========================================================
