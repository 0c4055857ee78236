==========================================
Runs
==========================================

Each run that decided something has a record in this folder. The main
figures of each are listed below. Setup slack is at SS and hold slack at
FF, both in func mode, in ps. ``signoff.csv`` holds the figures of the last
whole sign-off run, written by the command itself with ``--record``, and
``layout.png`` and ``layout_clock.png`` are 272-pixel copies of the pictures
that ``make routed-image`` writes for that layout. ``placed.png`` and
``placed_report.txt`` come from ``make place-review`` on the placed design of
the same flow: the placed picture, the head of the func timing report (setup
met, worst hold -6.1 ps before repair) and the global-route congestion (20.8%
of the resource, no overflow).

.. table:: Runs

   ======  ==========================================  ========  ========  ===========  ===========================
   Record  Run                                         Setup     Hold      GR overflow  Result
   ======  ==========================================  ========  ========  ===========  ===========================
   r01     First synthesis, COMBINER_CMULS 4, 5, 8     met       -         -            59,330 cells at 4, chosen
   r02     First placement, east budget fixed          +21.6     -         0            Placed timing met
   r03     Clock trunk, routing, sign-off runs 1, 2    +2.1      -10.6     0            23 checks passed in run 2
   r04     Layout F, sign-off run 3                    +3.4      -11.8     0            26 passed, cw hold missed
   r05     SLVT output paths, sign-off run 4           +3.6      +2.4      0            SIGNOFF PASS, 28 passed
   r06     FIFO storage gate, sign-off run 5           +4.0      +2.4      0            SIGNOFF PASS, idle 16.6%
   ======  ==========================================  ========  ========  ===========  ===========================

RTL freeze
==========

The RTL was frozen at commit 3affe0a, the last commit that changed
``rtl/`` before sign-off run 4 (r05). One change has been made since, with
its reason in its commit: the sample FIFO's storage gate (commit e833c86,
r06), after the idle-power check failed at 22.3%. The frozen outline is a
die of 147.96 x 272.16 um (40,268.8 um2) around a core of 145.80 x 270.00
um (39,366 um2). Any further RTL change needs a reason from a report, a
review or a failing test, written in its commit, and coverage runs in CI.
