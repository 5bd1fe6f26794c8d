======================
The compact derivative
======================

The compact derivative is release 1.2's RTL laid out again at 1,066 MHz in a 178.470 x
118.800 um core at 65% utilization, a die of 182.790 x 123.120 um (22,505 um2, 16.5% under
release 1.2's). Run 21 is the flow with the derivative's outline, pins, floorplan, pad grid
place and spare settings alone, the starting point. It met every target, so no closure run
followed. Run 22 is the clean ``make compact-signoff SIGNOFF_ARGS=--record`` that wrote its
rows of ``signoff.csv``, and run 23 the release of all three layouts from a clean checkout.

Starting point (run 21)
=======================

Run 21 is commit ``f871777``: the layout scripts with the derivative's settings
(``compact/settings.mk``) and release 1.1's flow unchanged in every other respect. Synthesis
gave 51,339 cells and 12,628 um2 of area, 12 um2 over the RTL freeze's netlist, which the
floorplan reads as 65.1% in the frozen core. Placement, the clock tree, routing, the ECO stage
and the final files took under three minutes of flow time on 8 threads.

Before routing we read the early IR estimate on the placed cells, since the pad grid place
is new (block specification, Compact derivative):

.. code-block:: text

   Feed points from signoff/dawsonite_eva_compact.feeds.toml: VDD 126, VSS 126
   net  worst of       drop (mV)  drop (%)  margin  place
   VDD  grid                15.5      2.46     18%  _070910_ (38.1, 88.8)
   VSS  register file       19.1      3.04     -1%  g_port[0].u_queue.u_sram.u_macro (6.3, 106.8)

VSS at the north-west queue macro read 0.04 points over the limit, 22 um from the nearest
VSS column. Release 1.1's routed layout had read about two thirds of its estimate, so we
routed with the grid as planned and took sign-off's ``ir`` as the figure. It read 1.73%.

Placement and global route
--------------------------

Placed timing at SS, with scan flops, clock gates, the 5% derate and the setup uncertainty
in, ideal clocks and placement parasitics, met on every clock:

==========  ====================  ====================  ====================
clock       release 1.1 (run 12)  1,200 MHz (run 19)    compact (run 21)
==========  ====================  ====================  ====================
uclk WNS    +53.0 ps              +41.2 ps              +68.6 ps
evclk WNS   +166.6 ps             +220.3 ps             +185.1 ps
rclk WNS    +2,259 ps             +2,200 ps             +2,276 ps
==========  ====================  ====================  ====================

The first global route, before timing repair, by layer:

=====  =========================  =========================
layer  release 1.2, usage         compact, usage
=====  =========================  =========================
M2     18.7%                      22.1%
M3     30.9%                      38.1%
M4     38.1%                      42.3%
M5     25.2%                      30.2%
M6     38.9%                      44.7%
M7     26.5%                      32.2%
all    29.7%, 22 edges over       35.1%, 4 edges over
=====  =========================  =========================

The demand fell by 4.5%, against the 8.9% that the plan assumed, so each layer came out a
point or two above the plan's estimate. The congestion report holds the whole map of edges
over capacity, four gcells, each one track over:

=========================  ==========  ==================  ================================
gcell (um)                 direction   usage / capacity    place
=========================  ==========  ==================  ================================
(99.18, 25.65)             horizontal  7 / 6               south band, between two queues
(99.18, 30.21)             horizontal  24 / 23             top of the south band
(135.09, 45.03)            vertical    9 / 10 (adjusted)   below the counter macros
(170.43, 66.12)            vertical    28 / 27             trigger unit, east edge
=========================  ==========  ==================  ================================

The tightest gcell group, at (166.4, 65.0) um beside the trigger unit, was at 104% of what
detailed routing can fill, on 0.1% of the die. Release 1.2 had 22 edges over, all horizontal. The route stage's global
route after repair stored no new markers, and its report kept the first route's four, so
the overflow after repair was not read. Detailed routing ended with no violation.

Routed layout
-------------

The flow's own timing after the ECO stage, which changed nothing:

.. code-block:: text

   scene    setup_ps setup_tns_ps    hold_ps  hold_tns_ps
   slow         45.4          0.0       32.5          0.0
   fast        189.5          0.0       12.6          0.0
   shift_slow     3897.0          0.0       19.6          0.0
   shift_fast     4230.7          0.0       10.0          0.0

   standard cells 10034.3 um2, hold cells 4299, 318.5 um2 (3.17%)
   router markers 0

Sign-off (``signoff run signoff/dawsonite_eva_compact.toml``) passed in every check but
``record``, which had no row for the derivative yet, and ``rebuilt``, which had no views
listed then::

    figures: ... die_area_um2=22505 core_area_um2=21202 cell_area_um2=10048 ...
      power_mw=153.43 period_ns=0.9375 setup_slack_ns=0.049088 hold_slack_ns=0.008698 ...
    SIGNOFF FAIL dawsonite_eva_compact (not signed off): 28 passed; failed: record

Worst paths by class
--------------------

Setup at SS in functional mode and hold at FF, by path class, in flow timing of the routed
layouts (the flow's parasitics, so within a few picoseconds of sign-off's):

==================================================  ==============  ==============
class (worst path, compact)                         compact         release 1.2
==================================================  ==============  ==============
setup: counter read-modify-write (store to store)   +46.1 ps        +46.5 ps
setup: register port, uclk side (cycle count)       +47.9 ps        +51.3 ps
setup: time-base synchronizer to uclk time          +51.5 ps        +43.6 ps
setup: matcher difference and bucket                +51.7 ps        +31.3 ps
setup: merge tree                                   +67.7 ps        +55.6 ps
setup: queue read to the tree                       +103.8 ps       +99.5 ps
setup: ``trig_ack`` to the acknowledge registers    +109.9 ps       +96.2 ps
setup: trigger outputs                              +128.0 ps       +140.8 ps
setup: ingress inputs                               +345.7 ps       +376.8 ps
hold FF, functional, worst                          +12.6 ps        +10.2 ps
hold FF, shift, worst (``scan_in`` to a chain)      +7.0 ps         +8.1 ps
hold FF, shift, ``trig_ack``                        +13.5 ps        +15.8 ps
==================================================  ==============  ==============

The matchers' difference and bucket stage, release 1.2's worst uclk class, gained 20 ps in
tiles 1.45 um narrower, since the matcher logic and its counter store now sit closer. The
trigger acknowledge inputs carry one or two HB delay cells for shift-mode hold (57 to 81 ps
at SS), as in release 1.2. Their registers were planned from the clock report in both
modes: at SS they sit 2.0 ps ahead of uclk's mean in functional mode and 3.1 ps ahead of
scan_clk's in shift (release 1.2: 5.2 and 5.7 ps behind; the 1,200 MHz grade: 4.3 and
5.1 ps behind), so neither check gives much to the other.

The routed layout with its clock trees (``make compact-picture-routed``, run 21) is
``compact_routed.png`` beside this record. The macros keep release 1.2's places in the
narrower tiles, and the centre band is 10.8 um lower.

.. image:: compact_routed.png

Clock trees
-----------

The own clock checks at SS in functional mode (run 22, equal to run 21):

======================================  =====================  =====================
figure                                  release 1.2 (run 14)   compact (run 22)
======================================  =====================  =====================
uclk latest, mean, skew                 261, 245, 33.2 ps      253, 236, 30.9 ps
evclk latest, mean, skew                208, 203, 8.7 ps       210, 204, 11.5 ps
skew across the 16 interrupt registers  0.2 ps                 0.2 ps
time-base skew, uclk and evclk          37.6, 50.1 ps          36.9, 47.0 ps
======================================  =====================  =====================

The uclk tree is 8 ps shorter at its latest sink in the smaller core, as the plan expected.

Hold cells
----------

Hold repair added 4,299 cells (318.5 um2, 3.17% of the standard-cell area) against 4,942
(3.59%) in release 1.2, with no setup given back (the worst setup class gained). The hold
report (``views/compact/dawsonite_eva_hold.tsv``) splits them by class, domain and macro;
the register files' inputs take 2,108 cells (1.65%).

Record and release (runs 22 and 23)
===================================

Run 22 is a clean clone of commit ``e2c4a91`` with ``make compact-signoff
SIGNOFF_ARGS=--record``: the derivative rebuilt from its sources, its views, hold report and
final equivalence, then sign-off and the own checks. Every figure equalled run 21's::

    SIGNOFF PASS dawsonite_eva_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed, the pin order check against release 1.2's abstract among them::

    Signal pins on each edge, reference/candidate: north 209/209, east 65/65, south 209/209, west 162/162, all 645/645
    abstract-order: PASS

Run 23 is the release of all three layouts, a clean clone of commit ``15b047b`` with ``make
signoff SIGNOFF_ARGS=--release``. Release 1.1's layout was rebuilt and passed its base check,
release 1.2's change was carried on it, the 1,200 MHz grade's final DEF equalled release
1.3's build, and each configuration passed with ``rebuilt``, ``record`` and ``goals``::

    eco-base-check: PASS, the rebuilt base DEF equals release 1.1's (f09e0fba...)
    SIGNOFF PASS dawsonite_eva_eco: 31 passed; not applicable: antenna, levels, faults
    check-grade-final: PASS, build/dawsonite_eva_1200/6_final.def equals release 1.3's final layout
    SIGNOFF PASS dawsonite_eva_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawsonite_eva_compact: 30 passed; not applicable: frozen, antenna, levels, faults

All 12 own checks passed on each of the three layouts, with the abstract comparison of the
grade and the pin order check of the derivative. Each final netlist was proved equal to its
RTL. The derivative's placed and final DEFs of run 23 hash to run 22's, and later commits hold
them to those hashes (``make check-compact-place``, ``make check-compact-final``).

What was not run
----------------

- The overflow after the route stage's repair was not read (above).
- No second closure run was made, since run 21 met every target. The three-attempt rule was
  not needed.
