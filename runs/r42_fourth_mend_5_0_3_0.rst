==========================================================================
r42: Releases 5.0 and 3.0, fourth mend of the sample side
==========================================================================

The layouts of commits 0a6e811 and 639d0f1 (sign-off runs 18 and 19) were
found to drop the next burst's first symbol W where it waits at the end of
the pause that ends a burst and the next delayed strobe, N's, comes at that
very edge E: the edge of the first 16-cycle pause after an adc_clk reset,
or of 128 cycles after a symbol that the stream left short. With W of 3
vectors, N took W's vectors and every later symbol of the burst was 3
vectors early. ``bcc_symbol_ctrl`` is the same in both releases, so one
more patch, ``eco/sample_strobe_behind.patch``, mends both after the third
mend (commit 8833e44). Their IDs are unchanged.

Cause and mend
==============

``waiting_valid = next_valid & ~cut_short`` hides the waiting symbol from a
delayed strobe at E, so the strobe's own symbol opened at once, and the
opening cleared the waiting one. The third mend opened W at E only where no
delayed strobe came with it.

Now a delayed strobe at the edge at which a pause opens the waiting symbol
meets that symbol as the open one, with R its length: it waits behind a
symbol of 1 to 4 vectors, opens at once over an uncounted one (the table's
first row), and over one of more than 4 it opens at once and counts one
BOUNDARY_ERRORS (the R > 4 row) beside the pause's own, so BOUNDARY_ERRORS
can rise by 2 at E, and by 3 with a replacing strobe. A FIFO restart still
drops a waiting symbol, and a delayed strobe at a restart still opens at
once. The Interface Specification, section 3.3, states the outcome in the
table's row for a delayed strobe while a symbol waits and in a paragraph
after the table, and section 7.4 the count at a clear at such an edge
(commit ae70944).

A delayed strobe that comes before E while W waits is dropped, as the
table gives for a second delayed strobe while a symbol waits, and its
symbol's vectors are discarded. Inside the window that needs a first
symbol of L < 4 vectors whose first vector comes less than 4 - L vector
periods after E. No mend was made for it: keeping that strobe would need a
second waiting slot, which no rule of section 3.3 has. It is listed in the
README's open items.

Tests
=====

``make sample-pause`` gained four parts, each at two adc_clk phases and
ten gaps (18 to 27 core cycles after the reset's burst, 130 to 139 after
the short one):

- reset-wait and short-wait: the next burst led by W, a data symbol of 3,
  4, 1 or 2 vectors or a vectorless downlink symbol, W's delayed strobe
  from four adc periods to 5 edges before its w, N's 6 to 8 edges after
  W's, SAMPLE_DELAY below the spacing less 4. Every symbol of the next
  burst must take exactly its own vectors; where W's and N's delayed
  strobes both come before E the test expects N dropped and no vector of N
  on layer 0. Trials whose N strobe falls before N's window are skipped.
- reset-count and short-count: W of 16 or 5 vectors; BOUNDARY_ERRORS,
  read 20 adc edges before the first burst's last vector and again after
  N's delayed strobe, must rise by exactly 2 (the 5-vector trials only
  where N's strobe comes at or before E).

E is taken as w of the burst's last vector plus 18 or 130 edges; the
trials whose N strobe comes before E and those at E split as the test
predicts on every source below.

``make pause-edge`` (new) drives the symbol control alone at E: N's
strobe at E behind a 3-vector W, BOUNDARY_ERRORS rising by 2 with N at E -
1, E and E + 1 over an 8-vector W, reading 2 after a clear at E, and a
delayed strobe at a FIFO restart opening at once. ``make sample-pause-bad``
now also runs the sources of commit d86d132 (the first three mends,
``build/wm/third``), and ``make pause-edge-bad`` those sources and two
one-line changes of the mended unit.

.. table:: make sample-pause and pause-edge, trials failed

   =================  =============  =============  ==================  ==================
   Part               5.0            3.0            5.0 at d86d132      3.0 at d86d132
   =================  =============  =============  ==================  ==================
   pause              0 of 1,539     0 of 1,560     0 of 1,539          0 of 1,560
   reset-gap          0 of 105       0 of 105       0 of 105            0 of 105
   reset-end          0 of 280       0 of 320       0 of 280            0 of 320
   short-end          0 of 280       0 of 320       0 of 280            0 of 320
   reset-wait         0 of 1,088     0 of 1,585     36 of 1,088         61 of 1,585
   short-wait         0 of 1,089     0 of 1,582     31 of 1,089         51 of 1,582
   reset-count        0 of 256       0 of 403       20 of 256           39 of 403
   short-count        0 of 254       0 of 405       20 of 254           28 of 405
   pause-edge cases   0 of 7         0 of 7         3 of 7              -
   =================  =============  =============  ==================  ==================

Of the wait trials, 87 at 941.176 ps and 144 at 813.802 ps have N's
delayed strobe at E with W waiting, and 40 and 180 before E. On the
sources of d86d132 the failing wait trials are those at E, with W of 1 to
4 vectors taken by N (a vectorless W fails nothing there, since N opening
at once is its outcome in both); the count trials fail where N comes at E
and BOUNDARY_ERRORS rose by 1. ``make pause-edge`` on those sources fails
behind, count and clear. The sources of the first mend alone and of the
first two fail every new part as well (``sample-pause-bad``).

Ten one-line changes of the mend's lines were run through both tests on
release 5.0 and not kept, each failing at least one: the bound of 4 taken
as < 4 (reset-wait, short-wait), the test for a length of 0 removed (the
vectorless W), the bound of the second count taken as > 5 (the 5-vector
count trials), the waiting slot not kept and the strobe's opening not held
back (wait parts, pause-edge behind), N's length not kept (wait parts),
the count at
a clear without N's event in either form (pause-edge clear), the wait
taken at a restart as well (pause-edge restart), and the pause's end
folded into the other events (count parts, pause-edge count). The two that
only ``make pause-edge`` fails are its bad cases.

On the mended sources ``make sample-align``, ``sample-align-bad`` and
``-mutant``, ``axi-reset`` and ``-bad``, ``fifo-restart``, ``-bad`` and
``-mutant``, ``reset-xcheck`` with both bad cases and ``late-strobe`` with
its bad case (release 5.0's and 3.0's sources) ended as before. ``make
testbench-plan`` on commit 8833e44 (9 minutes on one core) passed 873 of
876 runs, the three misses being release 3.0's reset_core run at seeds 829
and 2598 at 813.8 ps and 1469 at 941.176 ps, each with "access to 1320
open across the core reset answered OKAY", as on the third mend's sources
(Design Review, row 44).
