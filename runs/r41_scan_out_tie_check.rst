==========================================================================
r41: scan_out's tie in functional mode, a check in CI
==========================================================================

The RTL ties scan_out to 0 (``rtl/bcc.sv``), as the Interface
Specification, section 2.3, says it is in functional mode; the chains are
added by the layout flow. Without that line scan_out is undriven at the
RTL's ports. The other steps of ``make ci``, as read, cannot see that:

- the locked testbench, its coverage and mutants: the testbench connects
  scan_out and reads it nowhere (with the fault it passed 17 of 17, below);
- the synthesis and layout of release 5.0: ``flow/scan_stitch.tcl``
  connects each scan_out port to a buffer after its chain's last flop,
  taking off any net and tie cell that the netlist held there (read in
  the script; the fault's layout was not built here);
- equivalence, which takes the scan outputs off both sides;
- the early sign-off and the floorplan check, which read the placed layout.

Change
======

Commit 9aaf0e4. ``tests/reset_xcheck/bcc_reset_top.sv`` now also samples
scan_out at every core_clk edge, in reset and after it, with scan_en at
0, and fails where it is not 0 (X or Z included). A new bad case,
``make reset-xcheck-scan-bad`` (``tests/cases/scan_out_removed``), removes
exactly that line from a copy of the RTL and must fail with "scan_out not
0 in functional mode". ``make ci`` runs ``reset-xcheck``,
``reset-xcheck-bad`` and ``reset-xcheck-scan-bad`` on ``rtl/`` and on
release 5.0's sources; ``make signoff`` and its siblings run the new bad
case with the other project checks. No RTL, layout or constraint changed.

Runs
====

On this machine, on the sources of every release (rtl/, and the patched
sources of releases 1.1, 1.2, 2.0, 3.0, 4.0 and 5.0 from make eco-source
to wm-source):

.. code-block:: text

   CHECK reset-xcheck PASS 0/19 unknown, scan_out 0 at 104 of 104 core_clk edges
   CHECK reset-xcheck FAIL 1/19 unknown control outputs X or Z after reset, scan_out not 0 at 0 of 104 core_clk edges
   CHECK reset-xcheck FAIL 10/19 unknown control outputs X or Z after reset, scan_out not 0 at 104 of 104 core_clk edges

(the check, ``reset-xcheck-bad`` and ``reset-xcheck-scan-bad``; both bad
cases end as the Makefile expects).

``make ci`` on a clean checkout of commit 5a98ea6 with the line removed
from ``rtl/bcc.sv`` (cores 8 to 14, 7 threads), in 7 minutes: the
testbench passed as before, then the new step failed and ended the run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 423 s
   make --no-print-directory reset-xcheck reset-xcheck-bad reset-xcheck-scan-bad
   CHECK reset-xcheck FAIL 10/19 unknown control outputs X or Z after reset, scan_out not 0 at 104 of 104 core_clk edges
   make: *** [Makefile:1157: ci] Error 2

``.ci/run`` with an empty HOME on a clean checkout of commit 5a98ea6,
unchanged (cores 0 to 7, 8 threads), beside it: CI PASS in 15 minutes. Its
early sign-off (signoff 1.6d) again left the two rows of ser_vclk's source
latency open as 'tool:', and nothing else failed.

Weaker point
============

The check holds scan_out at 0 over 104 core_clk edges with every input
at rest: no stream, register access or scan_en edge. A fault that drove
scan_out from functional logic only under traffic would pass it and the
locked testbench. The README lists this.
