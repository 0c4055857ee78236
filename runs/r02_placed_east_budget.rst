==========================================
r02: First placement and the east budget
==========================================

The first placement of the full design (core 145.8 x 270.0 um, 54.3%
utilization after placement, scan flops swapped in and stitched into ten
chains, ideal clocks at 250 ps) missed setup in func mode by a few
picoseconds, always on the serializer status inputs. Shift mode met.

.. code-block:: text

   u_sequencer/ser_status_sticky[0]/D (SDFHx2_ASAP7_75t_SL)   -9.74 (VIOLATED)
   u_sequencer/ser_status_last[0]/D   (SDFHx2_ASAP7_75t_SL)   -9.50 (VIOLATED)
   ...
   ser_vclk (rise edge)          0.00
   clock network delay (ideal) 250.00
   input external delay        862.00   1112.00

Cause. The constraint had the pin-referred figure (862 ps) against ser_vclk,
whose 250 ps source latency then counted a second time, and the capture
flops had a reset gate and the sticky OR in front of them.

Fix. The east ports are now constrained as the specification states them,
612 ps against ser_vclk with its 250 ps latency (-min 0), which is 862 ps in
and 362 ps out at the clock pin. The serializer status is captured in plain
flops and the sticky bits are formed one cycle later. The early sign-off
reads delays as written, without the virtual clock's latency, so it fails
those two budgets; the two items stand as tool rows in signoff/pending.

.. table:: Placed timing at SS, before and after

   ========  ==============================  ================================
   Mode      Before (WNS / TNS, ps)          After (WNS / TNS, ps)
   ========  ==============================  ================================
   func      -9.7 / -271.5                   +21.6 / 0 (run A of r03, place)
   shift     met                             met
   ========  ==============================  ================================

Global routing of the placed design had no overflow (19.8% of the routing
resource used, M3 the busiest layer at 26%).
