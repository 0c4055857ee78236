==========================================
r04: Layout F and sign-off run 3
==========================================

Layout F carries the fixes that sign-off run 2 called for (r03): a gap of
2.16 um between stacked macros, two delay stages ahead of the reset
synchronizers for shift-mode hold, and a wider power grid (2.0 um straps on
M8 and M9, M7 at a 5.4 um pitch, M5 over the SRAMs at 2.7 um). Sign-off
run 3 (``signoff run signoff/bcc.toml --record``, 46 minutes at -j 4) ran
on it in full, in both modes at both corners.

The layout was built again from a clean build folder at the commits of
this record (``make final``, 10 minutes on 8 threads), and gave the same
cells (6,807 SLVT of 72,675 logic cells) and, in a slack-only run
(``--only slack``, 325 s), the same figures to the last digit.

.. table:: Sign-off run 3, main figures (layout F)

   ==============================  ======================  ======================
   Figure                          Measured                Limit
   ==============================  ======================  ======================
   Setup slack, worst mode/corner  +3.4 ps                 0
   Hold slack, func, FF            -11.8 ps (cw outputs)   0
   Hold slack, shift, FF           +7.6 ps                 0
   Router markers, DRC, LVS        0, pass, 7 of 7 pass    clean
   Static drop VDD / VSS           2.27% / 1.68%           3%
   Power, workload                 88.6 mW                 -
   Cell area                       10,319 um2              -
   Clock skew / port skew          37 ps / 22 ps           -
   Mutants caught                  25 of 30 (83.3%)        85%
   ==============================  ======================  ======================

Twenty-six checks passed. The two that failed:

.. code-block:: text

   FAIL  slack    output_hold/func/FF: -0.011754 ns (at least 0),
                  u_sequencer/cw_data[160]$_SDFFE_PP0P_/QN to cw_data[160];
                  265 of 597 endpoints miss, by 1.151 ns in all
   FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught

Mutants. A leakage case now drives layer 0 power above 2^25 in one beam
only, which catches the fault in the carry of the P_0 + P_1 stage. The
bench then caught 26 of 30 (86.7%), in a run of ``make bench`` on the
commit that added the case.

cw output hold. The window at the pin is 258 ps to 551 ps after the
core_clk pin edge, and the path from the pin through the seq branch of the
tree to the port register and out again is about 2.04 times slower at SS
than at FF. The path to cw_data[160] in the sign-off report:

.. code-block:: text

   0.0654 ^ u_clock_ctrl/u_gate_seq/u_icg/GCLK (ICGx4_ASAP7_75t_R)
   0.1651 ^ u_sequencer/cw_data[160]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2069 ^ u_sequencer/cw_data[160]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   0.2226 v east_hold24756/Y (BUFx2_ASAP7_75t_SL)
   0.2419 v output298/Y (BUFx2_ASAP7_75t_R)
   0.2462 v cw_data[160] (out)
   0.2580   data required time      -0.0118 slack (VIOLATED)

The hold buffers of the flow's repair are RVT and LVT, whose delay grows
2.2 to 2.4 times from FF to SS. SLVT buffers grow about 1.9 times, which
leaves room for the delay that hold needs. The next layout takes the
output paths to SLVT before it adds delay (r05).
