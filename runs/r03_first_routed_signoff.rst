================================================================
r03: Clock trunk, first routed layouts and sign-off runs 1 and 2
================================================================

The placed design was taken through the planned core_clk trunk (root at the
mid-west pin, the five regional gates and their enable flops beside it,
every branch balanced to the latest one, the SRAM clocks on their own
balanced branch), timing repair after the tree with the constraints read
again, routing on M2 to M7 and GDS. Runs A and E are in the flow's own build
folder; runs B to D were trials on a floorplan with a gap between stacked
macros.

.. table:: Runs (setup at SS, hold at FF, in ps; area of cells and macros)

   ===  ======================  ======  ======  ========================  ========  =================  ===============
   Run  Stage                   WNS     TNS     Hold WNS                  Overflow  Router markers     Area um2 (util)
   ===  ======================  ======  ======  ========================  ========  =================  ===============
   A    place, ideal clocks     +21.6   0       -6.2                      -         -                  21,376 (54.3%)
   A    global route            +10.2   0       -11.9 (cw)                0         -                  22,075 (56.1%)
   A    sign-off 1, extracted   +25.7   0       -25.9 (513 cw)            -         12, 3 shorts       56.1%
   B    final, gap floorplan    +13.8   0       -27.2 (513 cw)            0         0                  22,029 (56.0%)
   C    + east hold repair      -25.2   -4,445  +2.8                      0         0                  -
   D    east hold, costed       +0.8    0       -9.3 (230 cw)             0         0                  22,163 (56.4%)
   E    sign-off 2, extracted   +2.1    0       -10.6 (269 cw)            -         12, 3 shorts       22,062 (56.2%)
   E3   sign-off slack only     +8.1    0       -13.0 (366 cw)            0         12                 22,079 (56.1%)
   ===  ======================  ======  ======  ========================  ========  =================  ===============

Sign-off run 1 (layout A) ran on RTL and a testbench that were still
changing, and its function checks failed for that reason. Sign-off run 2
(layout E, 42 minutes) passed 23 checks. The failing items, from its
report:

.. code-block:: text

   FAIL  routing  rules/Short/M4: 6 ... VSS and _3152_ at 130.093 97.020 um
   FAIL  lvs      shorts: 3 shorts: VSS to _3664_ on M4 at 73.069 216.060 um ...
   FAIL  slack    output_hold/func/FF: -0.010592 ns, u_sequencer/cw_data[479] to cw_data[479]; 269 of 597 endpoints miss
   FAIL  slack    hold/shift/SS: -0.053257 ns, rst_cfg_n to u_clock_ctrl/u_sync_cfg/stage_1/D; 3 endpoints
   FAIL  ir       drop/VDD: 3.5027 % (at most 3), 24.5 mV at u_measure/u_bank_0/u_ram
   FAIL  ir       drop/VSS: 3.1906 % (at most 3), 22.3 mV at u_measure/u_bank_5/u_ram
   FAIL  mutants  all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record   runs/signoff.csv has no row for bcc

Causes and fixes.

- Router markers and shorts: each sits at the lowest pin (rd_out[0]) of the
  upper macro of an abutting stacked pair, 48 nm above its edge, where the
  lower macro's obstruction leaves no way in. A gap of one grid step
  (2.16 um) between stacked macros routed clean in run B, and is now in the
  floorplan script.
- cw output hold at FF: the output window is 258 ps to 551 ps after the
  core_clk pin edge (ser_vclk with its 250 ps latency, -min 0 and -max 612).
  The port registers' clock arrives at about 160 ps at FF and 310 ps at SS,
  and every cell between register and pin is 2.1 to 2.4 times slower at SS,
  so the delay that hold needs at FF costs about the setup slack at SS. The
  east hold repair on extracted wires took the worst miss from -27 ps to
  -9 ps and the failing outputs from 513 to 230 with setup met (run D).
- Shift-mode hold on the reset pins: two delay stages ahead of the reset
  synchronizers, added in run E3, where shift hold is met (+1.6 ps at FF).
- Static drop: builds up around the bank SRAMs with the bump sources the
  configuration gives (bumps about 50 um apart on the M9 straps, each SRAM
  counted as 3 mW).
- Mutants: the testbench got a saturation run and further checks, reaching
  25 of 30 (see r04).

Trunk report of layout E3 (``make trunk-report``, extracted parasitics):

.. code-block:: text

   [latency func slow]
   branch       pins      min     mean      max     skew
   comb         1626    279.5    285.1    289.1      9.6
   search       4888    286.3    289.3    292.0      5.8
   free          626    297.9    302.6    305.2      7.3
   sram           13    300.9    302.8    304.0      3.2
   cfg_clk        87    306.2    308.2    310.5      4.3
   adc_clk      1081    291.8    293.4    294.8      3.1
   core_clk     9783    275.8    289.0    305.2     29.4
   [enable func slow]
   comb 281.5  meas 255.8  search 221.6  seq 254.0  table 314.9
   [gates]
   gates 5  gated_flops 9144  core_clk_flops 9770  gated_share 93.6

The enable slack at SS (222 to 315 ps) is well below the plan's estimate of
about 540 ps, which was made for FF-like delays; at FF it is 543 to 590 ps.
