==========================================
r05: SLVT output paths and sign-off run 4
==========================================

The cw outputs missed hold at FF in sign-off run 3 (r04) because the whole
path, from the core_clk pin through the seq branch to the port register and
out, took about 2.04 times as long at SS as at FF, and the window at the pin
(258 ps to 551 ps) leaves no room for that. The RVT and LVT buffers of the
flow's hold repair are the steepest part: their delay grows 2.2 to 2.4 times
from FF to SS, against about 1.9 for SLVT cells (kit Liberty, light load).

Fix. The ECO after detailed routing takes every cell from the port register
to the pin to its SLVT twin, which keeps its footprint and its wires, then
adds SLVT delay stages by each output's slack on extracted wires, routes them,
measures again, and gives back or adds one stage where an output ended
outside its targets (4 ps of hold at FF, 4 ps of setup at SS).

.. table:: cw outputs before and after, sign-off slack in ps

   ==================================  ==============  ==============  ==============
   Layout                              Hold, FF        Setup, SS       Outputs missing
   ==================================  ==============  ==============  ==============
   F, RVT and LVT hold buffers (r04)   -11.8           +3.4            265 (hold)
   SLVT buffers only, trial 1          -3.2            -2.1            37 hold, 6 setup
   SLVT registers too, trial 2         +2.4            -6.7            18 (setup)
   Second pass on routed stages        +2.4            +3.6            0
   ==================================  ==============  ==============  ==============

The trials ran on a copy of the build folder from the global route stage,
with ``signoff run --only slack`` on each. In trial 2 the eighteen outputs
that missed setup had 17 to 21 ps of hold slack, one stage too many, since
the stages had been costed before their wires existed. The second pass gave
back 62 stages.

Sign-off run 4 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 5a24c76, 49 minutes on 8 threads with -j 4) rebuilt the design
from synthesis to GDS and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.27 %, VSS 1.68 %)
   PASS  drc          3 of 3 items passed   (deck on 84 of 420 windows)
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed   (26 of 30, control 15 of 20)
   PASS  goals        5 of 5 items passed
   figures: setup_slack_ns=0.003552 hold_slack_ns=0.002416 power_mw=88.622
            cell_area_um2=10415 synth_cells=59317 wire_length_um=5.4877e+05
   SIGNOFF PASS bcc: 28 passed; not applicable: frozen, antenna, rebuilt,
            levels, faults, record

The run wrote its figures to runs/signoff.csv. The DRC deck of the sign-off
command ran on 84 of the die's 420 windows, which it draws by seed, and
73,014 markers in 14 rules that stock blocks also break were not judged by
it. The rtl check proved 33,305 of 34,605 compare points and checked the
other 1,300, in the complex multipliers, over 20,000 random cycles.

The project's checks that ``make signoff`` ran after the command:

.. table:: Project checks on the layout of sign-off run 4

   =====================  ==========================================================  ======
   Check                  Result                                                      Limit
   =====================  ==========================================================  ======
   Trunk report           Insertion at most 310.0 ps (cfg_clk, SS); core_clk skew     350 ps,
                          21.2 ps SS and 24.7 ps FF; enable slack 204.8 ps at least;  80 ps
                          5 gates, 9,144 of 9,770 core_clk flops gated (93.6%)        75%
   Reset from X           0 of 19 control outputs unknown after reset                 0
   Scan shift             10 chains, 10,938 flops, every chain at its length          -
   SLVT share             13.41% of logic cells                                       25%
   Idle power             22.3% (3.241 mW idle, 14.537 mW load, typical corner)       18%
   =====================  ==========================================================  ======

Every bad case failed as it should. The idle-power miss stands in
signoff/pending. In the idle window the branches without a gate keep their
clocks: the SRAM branch, the ungated core_clk branch, and the adc_clk and
cfg_clk trees with the sample FIFO's storage flops. A breakdown on layout F
gave 1.40 mW of clock power and 1.58 mW of sequential power in that window.

After the run the testbench caught 27 of 30 mutants and 18 of 20 in the
control set, with four more directed cases (``make bench``); the run above
predates them.

Mutant survivors. Of the five left, two change only the measurement clock
gate: one holds it always open, which matches the function everywhere the
bench can reach, and one inverts its clock, which moves the measurement
pipeline by half a cycle within the limits of the Interface Specification
(section 5.1). Three are judged equivalent from the specification: the
search's settle wait (the bank scan starts two cycles earlier, and the
specification bounds SEARCH_CYCLES only from above), a stale candidate
after reset (the lists are cleared at every search start before they are
read), and the word select of a table read (its address is stable for the
whole access).
