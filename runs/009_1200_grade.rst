=====================
The 1,200 MHz grade
=====================

The 1,200 MHz grade is release 1.2's RTL laid out again with uclk at 833.333 ps, in release
1.1's outline and with release 1.2's pins. Run 16 is release 1.1's flow with the grade's
constraints alone, the starting point. Run 17 takes the pins from release 1.2's abstract and
routes a leftover router marker again in the ECO stage. Run 18 tried hold padding without the
HB delay cells and was dropped. Run 19 is the clean ``make signoff SIGNOFF_ARGS=--record`` of
both grades, and run 20 the release of both from a clean checkout.

Starting point (run 16)
=======================

The plan (block specification, 1,200 MHz grade) expected every uclk path class under 101 ps
of slack at 1,066 MHz to fail at 833.333 ps, with the M2 difference at -73 ps. Synthesis for
the grade's clock and the flow's own repairs, which size cells and swap them to SLVT by
slack, closed all of them in the first run. Synthesis gave 52,084 cells and 12,705 um2 (0.7%
over release 1.1's), which the floorplan check reads as 54.9% utilization, inside its band.

Sign-off without ``rebuilt`` and ``record`` passed in every other check::

    figures: ... setup_slack_ns=0.005012 hold_slack_ns=0.008208 ...
    SIGNOFF FAIL dawsonite_eva_1200 (not signed off): 28 passed; failed: rebuilt, record

The worst setup path at SS and the worst hold path at FF (shift mode) are the same wire:
``trig_ack`` into ``u_trigger.ack``. Shift mode takes ``trig_ack`` with a minimum input
delay of 0, so hold repair pads it with two to four delay cells, and those cells cost the
functional setup path at SS about four times what they give at FF::

    trig_ack[10] (in)          610.0 ps external, from the mean arrival
    input495/Y  (BUFx2, LVT)    22.1
    _087535_/Y  (AND2x2, SLVT)  19.0
    hold9440 to hold11819     101.0   (BUFx3, HB2xp67, BUFx2, BUFx2)
    ack[10]/D                    5.0 ps slack at SS (func), 8.2 ps hold at FF (shift)

The 16 acknowledge registers sit about 11 ps ahead of uclk's mean arrival in functional mode
and about 12 ps behind scan_clk's mean in shift mode, so either clock offset works against
one of the two checks.

Run 17: pins and a leftover marker
==================================

The comparison of the two abstracts (``make check-abstract-match``) failed on run 16: 490 of
the 647 pins had slid along their edges by up to 26 um. The pin script fixes only uclk and
evclk and leaves the rest to the pin placer, inside regions, so their places follow the
netlist. With ``PIN_ABSTRACT`` set, the grade's pin step now places every signal pin from
release 1.2's abstract, on its layer and at its size, and checks each one. Release 1.1's
placement still hashes to the committed figure (``make check-base-place``).

The new placement left one M7 spacing marker between two gated clock trunks of matcher 2
(``clknet_0__015940_`` and ``clknet_0__015942_``, last-A entries 12 and 14), whose roots
stand 1.6 um apart and whose wide trunks meet at (130.2, 97.8) um. The route stage's three
passes and a plain reroute of both nets found the same spot, since the guides were the same.
The ECO stage now routes such nets again with the marker's box blocked on its layer, and
the route closed in one pass::

    ECO: 2 nets with router markers: clknet_0__015940_ clknet_0__015942_
    ECO: 0 router markers after pass 1

The grade's routed layout with its clock trees (``make grade-picture-routed``, run 17) is
``grade_1200_routed.png`` beside this record. It matches release 1.2's picture in its
macros, tiles and trees.

.. image:: grade_1200_routed.png

Run 18: hold padding with buffers (dropped)
===========================================

The acknowledge path suggested padding hold with buffers alone, since an HB delay cell takes
about four times as long at SS as at FF and a buffer about two and a half times. Judged at
the routed stage in a build of its own, it moved the worst setup slack by nothing and doubled
the hold cells:

==========================  ===========================  ===========================
flow figure                 run 17                       run 18
==========================  ===========================  ===========================
setup, SS, after the tree   +1.5 ps                      +16.4 ps
setup, SS, final            +11.3 ps                     +10.7 ps
hold, FF, final             +12.8 ps (func), +10.2 ps    +9.8 ps (func), +8.9 ps
                            (shift)                      (shift)
hold cells                  3.62% (5,061 cells)          6.12% (7,282 cells)
``u_trigger.ack``           +6.4 ps                      +6.4 ps
==========================  ===========================  ===========================

The gain after the tree was lost in routing, where the later hold repair padded the same
ends again, so the grade keeps the HB delay cells.

Path classes
============

The flow's own timing session at SS (layout parasitics, propagated clocks), worst slack of
each class in ps. The first column is release 1.2's layout at 1,066 MHz, the others the
grade at 1,200 MHz. Only ends under 110 ps were listed, so the trigger outputs at 1,066 MHz
(113.4 ps) show as over 110.

====================  =================  ==========  ==========
class                 release 1.2, 1066  run 16      run 17
====================  =================  ==========  ==========
M2 difference         +27.6              +48.2       +27.9
ageing sweep          +41.8              +37.9       +23.2
time base             +43.6              +32.6       +23.4
counter update        +45.9              +17.6       +15.0
register port         +50.8              +59.4       +105.1
merge tree            +54.8              +53.7       +53.5
floor stamp           +60.4              +68.7       +81.3
threshold test        +69.7              +61.1       +46.5
queue heads           +91.7              +47.5       +27.8
trigger acknowledge   +95.2              +5.2        +6.4
trigger outputs       over 110           +37.7       +35.1
====================  =================  ==========  ==========

A class whose slack at 1,200 MHz is close to its slack at 1,066 MHz got about 100 ps faster.
Every class did so but the trigger acknowledge, which has almost no logic and whose delay is
mostly the hold padding that shift mode needs. SLVT stays at 6.7% of the cells (run 17), far
under the 32% allowed.

Sign-off of run 17
==================

Run 17's layout, signed off without ``--record`` (no row yet for the grade), passed every
check but ``record``: 29 passed, with ``rebuilt`` on the views that ``make grade-handoff``
then committed. Every own check passed, the abstract comparison among them.

======================================  ===========  ==========================  ==========================
figure                                  limit        run 16                      run 17
======================================  ===========  ==========================  ==========================
setup, func, SS / FF                    0 ps         +5.0 / +96.1 ps             +4.5 / +99.4 ps
hold, func, SS / FF                     0 ps         +27.4 / +11.1 ps            +34.0 / +11.3 ps
hold, shift, SS / FF                    0 ps         +23.7 / +8.2 ps             +19.3 / +9.1 ps
static IR drop                          3%           1.78%                       1.78% (12.5 mV)
port register skew                      30 ps        11.4 ps                     11.7 ps
wire length                                          541,185 um                  551,620 um
pins equal to release 1.2's             all          157 of 647                  647 of 647
======================================  ===========  ==========================  ==========================

The figures that the later runs repeat are in the README's targets table.

Run 19: both grades from a clean clone
======================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit ``0873f2b``. A
first attempt at the commit before (not counted as a run) failed release 1.2's ``rebuilt``
check: the committed hand-off constraints are a copy of ``constraints/handoff_func.sdc``,
which then chose its clock from the environment, so the copy no longer equalled release
1.2's and would have given the cluster 937.5 ps for the grade too. Each grade now has
hand-off constraints with its clock in plain figures (``handoff_func_1200.sdc`` for the
grade), and release 1.2's file is as it was.

Run 19 rebuilt release 1.1's layout, passed the base check, carried release 1.2's change,
and signed off both configurations, then ran every own check on both layouts::

    eco-base-check: PASS, the rebuilt base DEF equals release 1.1's (f09e0fba...)
    SIGNOFF PASS dawsonite_eva_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS dawsonite_eva_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    abstract-match: PASS

Release 1.2's figures equal run 14's, so its rows in ``signoff.csv`` did not change; the
grade's rows are new. Every figure of the grade equals run 17's: setup +4.5 ps at SS, hold
+9.1 ps at FF (shift), 3.62% hold cells, SLVT 6.7%, uclk 258 ps latest with 24.7 ps of skew,
IR drop 1.78%. The make took 67 minutes on 8 threads.

Landing checks
==============

Before the grade joined them, the landing checks were timed step by step on a clean clone of
commit ``1647d55``, one after another on an otherwise idle machine: 1,155 s in all.

===============================================  ======  ==========================================
steps                                            time    lane since the grade
===============================================  ======  ==========================================
sign-off source checks, release 1.1              207 s   release-sources
sign-off source checks, release 1.2's copy       245 s   eco-sources
synthesis to placement, floorplan, feed and IR   58 s    release-flow
checks, placed equivalence
early sign-off on the placed layout              179 s   release-flow
cone comparison self-test                        62 s    release-flow
proofs, bench self-tests and four-state bench    252 s   proofs
on release 1.1's sources
proofs, mutant tests and bench checks on         139 s   proofs
release 1.2's copy
===============================================  ======  ==========================================

The grade adds its own source checks (lane grade-sources) and its flow through placement
with the floorplan check, the early IR estimate, the placed equivalence and the early
sign-off (lane grade-flow), about 320 s each. Release 1.1's placement hash and the abstract
comparison join the release-flow and proofs lanes. The six lanes run side by side, each
one step after another, and ``make ci`` ends when the longest has ended.

Run 20: release 1.3
===================

Run 20 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit ``0c99361``,
with an empty HOME. It rebuilt every layout from the sources and ended with exit 0::

    eco-base-check: PASS, the rebuilt base DEF equals release 1.1's (f09e0fba...)
    SIGNOFF PASS dawsonite_eva_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dawsonite_eva_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    abstract-match: PASS

``record`` passed for both configurations (18 figures each), ``rebuilt`` on the committed
views of both, and the grade's final netlist was proved equal to release 1.2's RTL by the
project's own equivalence run as well as sign-off's. All 12 own checks passed on release
1.2's layout and all 13 on the grade's. The figures equal run 19's. The make took 73
minutes on 8 threads, with a landing-check run beside it for part of the time.
