===============================
Dawsonite-EVA integration notes
===============================

Dawsonite-EVA is placed once in each cluster, between the two core rows, with
the cluster interrupt distributor to its east and the configuration bus and
time base to its west. It is a flat block of 201.258 x 133.920 um with one
supply. The ports and registers are in the Dawsonite-EVA interface
specification, and the function, clocking and floorplan in the Dawsonite-EVA
block specification. Measured figures are from run 6 unless a row says
otherwise.

What the block assumes
======================

Time base
---------

- ``time_gray`` is a 40-bit Gray count. It changes by one step at a time, at
  most once per 937.5 ps, and wraps at 2^40.
- Each bit reaches the pin with no more than the chip's own share of skew.
  The block keeps the skew from its pins to the first synchronizer stage in
  each domain under 100 ps, and the run records give the measured figure.
- The horizon's reset value (32 steps) assumes the step rate above. A slower
  time base is safe with the same horizon.

Cores and credits
-----------------

- Every core's trace port is reset by ``evclk_rst_n`` together with the block,
  so a core holds no credits after that reset.
- A core leaves its reset within 8 evclk cycles of the block.
- A core sends a packet only while it holds a credit. A packet sent without
  one is merged while its queue has room and is otherwise dropped and
  counted. It is not an error of the block.

Resets
------

- At power-on all three resets are asserted together, with every clock
  running, for at least their minimum lengths.
- Each reset may also be asserted alone, at any time, for at least its
  minimum length.
- The minimum lengths, and what each reset clears, are in the block
  specification, section Resets.

Interrupts
----------

- The distributor acknowledges each interrupt with one ``trig_ack`` pulse per
  trigger, and takes each ``trig_record`` in the cycle that
  ``trig_record_valid`` is high.

Software
--------

- A matcher is programmed only while disabled. The horizon is written only
  while ingress traffic is stopped.
- A counter read that returns the busy bit is retried after the matcher is
  disabled.
- After every uclk reset the configuration is written again. Since release
  1.2 a write that the block executed before the reset is not repeated, so
  the reset clears its effect, while ``reg_ack`` stays high until
  ``reg_req`` falls (interface specification, Register port).
- After a request that ends without ``reg_ack`` (a withdrawn counter read),
  ``reg_req`` stays low for at least two rclk cycles.

Pins
====

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. Positions are from the die's lower left corner.

==========================================  =====  ==========================================
pins                                        edge   place
==========================================  =====  ==========================================
``ev_*`` of cores 0 to 7                    north  above each core's own ingress logic
``ev_*`` of cores 8 to 15                   south  below each core's own ingress logic
``evclk``                                   north  x 100.62 um, the middle of the edge
``uclk``                                    south  x 100.62 um, the middle of the edge
``time_gray``                               west   in bit order, within 8 um of y 66.96 um
``reg_*``, resets, ``rclk``, ``scan_*``      west   y 32.16 to 101.76 um
``trig_*``                                  east   y 32.16 to 101.76 um
VDD, VSS                                    M9     the straps under the pad columns (Power)
==========================================  =====  ==========================================

Each core's 26 ingress pins stand between its queue macro's pin edge, 2 um
clear of it, and the middle of the double tile that it shares with the other
core of its merge node. In run 6 they spanned at most 11.3 um per core,
between x 12.6 and 188.6 um. The west and east pins keep to the centre band,
30 um inside the core's top and bottom, where the logic that they serve sits.
In run 6 the ``trig_*`` pins took y 88.1 to 101.7 um.

Clocks
======

Each functional clock pin feeds its own tree through a clock mux near the
centre of its load, and ``scan_clk`` reaches all three trees through the
muxes. The table gives the mean arrival at the register clock pins, which the
port budgets below count from, in the final layout of run 6 (flow clock
report). The arrivals across each tree and the limits are in the block
specification, section Clock trees.

=============================  ====================  ====================
clock                          mean arrival, SS      mean arrival, FF
=============================  ====================  ====================
``uclk``                       242.0 ps              150.3 ps
``evclk``                      200.4 ps              123.6 ps
``rclk``                       113.2 ps              70.4 ps
``scan_clk``, shift mode       282.1 ps              166.1 ps
=============================  ====================  ====================

Sign-off's own extraction of the same layout puts the functional means about
10 ps lower (``uclk`` 232.4 ps at SS). The chip's clock trees see each clock
pin as one sink with the arrival above behind it.

Port timing
===========

The chip's share of each port path is counted from the mean clock arrival at
the block's registers, which is how the block is signed off. The hand-off
constraints put the same shares against the clock at the block's pin. What
the block keeps of each period is derived in the block specification, section
Port timing.

===============================================  ========  ============  ===================
ports                                            clock     chip's share  minimum input delay
===============================================  ========  ============  ===================
``ev_data``, ``ev_valid`` in, ``ev_credit`` out  evclk     625 ps        0 ps
``trig_ack`` in, ``trig_*`` out                  uclk      610 ps        50 ps
``reg_*`` in and out                             rclk      2.25 ns       0 ps
every port, shift mode                           scan_clk  5 ns          0 ps
===============================================  ========  ============  ===================

- The shares are 50% of the evclk period, 65% of the uclk period and 45% of
  the rclk period, each way.
- Each input is assumed to be driven by a BUFx2_ASAP7_75t_R, and each output
  to be loaded with 5 fF.
- ``time_gray`` and the three resets are asynchronous. Inside the block their
  paths to the first synchronizer stage are bounded at 937.5 ps, with no hold
  check.
- ``scan_out`` carries nothing in functional mode. It is timed against uclk
  with 100 ps only so that every output has a check there.

Power
=====

The block has one supply, VDD and VSS, with the M9 straps of its mesh as the
supply pins. The cluster feeds it through pads of 16 x 16 um on a 50 um grid
for each rail. VDD pads are centred at (25 + 50i, 25 + 50j) um from the lower
left corner of the die, and VSS pads are offset from them by 25 um in x.
Each pad lands on the M9 straps of its rail under it, which the block
specification sizes in section Power grid.

On this die 12 VDD pads and 15 VSS pads cover part of the block. The VSS
columns at the west and east edges cover only the straps that fit in the
core, one and two of them. The sign-off supply feeds are generated from this
rule and the floorplan's M9 straps by ``flow/power_feeds.py`` into
``signoff/dawsonite_eva.feeds.toml``:

- Each strap under a pad is fed at three points, at the pad's centre and 6 um
  to each side, which stand for the pad's 16 um of contact.
- This gives 144 feed points on VDD and 135 on VSS.
- CI regenerates the points from the floorplan and fails when the committed
  file no longer matches (``make check-feeds``). It is seen to fail on the
  feeds of the previous die (``tests/cases/power/feeds_old_die.toml``).

The static IR drop figures assume that the supply is ideal at those points
and that the block has the whole 3% drop limit, since the cluster grid is
budgeted separately. The figures of each run are in the block specification,
section Power grid. Every IR figure rests on the register files' typical
views and the specification's macro power, and is an estimate.

Block power
-----------

Sign-off measures the block's power at TT in functional mode, with every
pin's activity from the bench's sustained workload (``test=workload``, all
16 queues full, one merged event per uclk cycle). The figures are from the
``--record`` runs that the release run of each layout repeats.

=======================  =========  =========  ==========  =============  ===========  =========  =========
layout                   run        clock      sequential  combinational  macro        total      leakage
=======================  =========  =========  ==========  =============  ===========  =========  =========
release 1.2, 1,066 MHz   19 and 20  6.4 mW     12.8 mW     1.9 mW         132.3 mW     153.4 mW   2.7 mW
1,200 MHz grade          19 and 20  7.1 mW     14.0 mW     2.1 mW         144.2 mW     167.4 mW   2.7 mW
compact derivative       22         6.4 mW     12.8 mW     1.9 mW         132.3 mW     153.4 mW   2.7 mW
=======================  =========  =========  ==========  =============  ===========  =========  =========

The four groups add up to the total, and leakage is part of them. The macro
group is the register files' own models (105.9 mW, and 114.5 mW in the
grade) plus the specification's macro power, which sign-off adds on top of
them: 26.4 mW (1.2 mW for each 64x64 and 1.8 mW for each 128x64 file), and
29.7 mW in the grade. The totals therefore already hold the specification's
macro power, and the cluster must not add it again. The register files'
models are typical-only, so their part and the totals are estimates.

Scan
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Shift runs at
up to 100 MHz on ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1.
``scan_mode`` changes only while every clock is stopped.

- Run 9 has 14,622 scan flops, 914 in each of chains 0 to 13 and 913 in
  chains 14 and 15.
- The chains are stitched twice. At placement the flops are taken one clock
  domain at a time, in the order evclk, uclk, rclk. After the clock tree
  they are stitched again in the same domain order, now leaf cluster by leaf
  cluster in bands of 20 um that turn at each end, so that most shift hops
  run between two flops on one leaf buffer. That order is cut into the 16
  chains, so a chain changes clock tree at most once or twice.
- A lockup latch (DLLx1) sits at every change of tree. Run 9 has two, in
  chains 2 (evclk to uclk) and 15 (uclk to rclk).
- No chain ends on a synchronizer's first stage or on a register that
  launches a crossing, because ``scan_out`` is a port that no synchronizer
  guards.
- Each chain inverts, because the scan flops (SDFH) have only an inverted
  output.

The flow writes each chain's length, latches and first and last flops after
the clock tree, as ``reports/4_cts_scan_chains.tsv`` in the build folder. The
project's scan shift simulation flushes every chain of the final netlist.

Hold buffers
============

Hold repair added 4,942 cells (361 um2, 3.59% of the standard-cell area) in
run 11, against the specification's limit of 10%. Almost every cell mends a
miss at FF. The corner of a cell is the scene in which the endpoints that it
feeds missed the repair margin. About 370 cells were put in where no scene
missed by less than 20 ps, and their corner cannot be told. No spare cell
counts as a hold cell.

======  =====  ========  =====  ===  =====  =======  ====
domain  cells  area um2  share  SS   FF     SS + FF  none
======  =====  ========  =====  ===  =====  =======  ====
uclk    1,211  82.1      0.82%  0    1,152  52       7
evclk   2,591  207.1     2.06%  0    1,271  963      357
rclk    50     3.1       0.03%  0    49     1        0
scan    1,090  68.9      0.68%  2    1,068  19       1
======  =====  ========  =====  ===  =====  =======  ====

The evclk figure holds the queue macros' write inputs and the ingress
inputs, whose minimum input delay is 0. By macro:

========================================  =====  ========  =====  =====  =======  ====
macro                                     cells  area um2  share  FF     SS + FF  none
========================================  =====  ========  =====  =====  =======  ====
``g_match[0].u_matcher.u_store.u_macro``  67     4.52      0.04%  67     0        0
``g_match[1].u_matcher.u_store.u_macro``  71     5.23      0.05%  71     0        0
``g_match[2].u_matcher.u_store.u_macro``  50     3.60      0.04%  50     0        0
``g_match[3].u_matcher.u_store.u_macro``  55     4.20      0.04%  55     0        0
``g_port[0].u_queue.u_sram.u_macro``      109    8.65      0.09%  84     2        23
``g_port[1].u_queue.u_sram.u_macro``      113    9.00      0.09%  93     3        17
``g_port[2].u_queue.u_sram.u_macro``      120    9.55      0.09%  94     16       10
``g_port[3].u_queue.u_sram.u_macro``      107    8.82      0.09%  81     5        21
``g_port[4].u_queue.u_sram.u_macro``      123    9.80      0.10%  80     11       32
``g_port[5].u_queue.u_sram.u_macro``      105    8.72      0.09%  85     6        14
``g_port[6].u_queue.u_sram.u_macro``      97     8.22      0.08%  78     5        14
``g_port[7].u_queue.u_sram.u_macro``      134    10.67     0.11%  94     0        40
``g_port[8].u_queue.u_sram.u_macro``      121    9.26      0.09%  74     15       32
``g_port[9].u_queue.u_sram.u_macro``      113    8.94      0.09%  88     6        19
``g_port[10].u_queue.u_sram.u_macro``     124    9.77      0.10%  88     8        28
``g_port[11].u_queue.u_sram.u_macro``     113    9.20      0.09%  100    0        13
``g_port[12].u_queue.u_sram.u_macro``     124    9.87      0.10%  86     8        30
``g_port[13].u_queue.u_sram.u_macro``     108    8.75      0.09%  86     2        20
``g_port[14].u_queue.u_sram.u_macro``     96     7.99      0.08%  79     6        11
``g_port[15].u_queue.u_sram.u_macro``     128    10.09     0.10%  91     1        36
all macros                                2,078  164.84    1.64%  1,624  94       360
========================================  =====  ========  =====  =====  =======  ====

No macro cell mends an SS miss alone. The tables come from the project's
hold-buffer check (``make check-hold-buffers``), which also splits the cells
by class.

Views
=====

``make views`` builds the hand-off views from the final layout into
``views/`` in the build folder. Since release 1.2 the released layout is the
patched one, whose views ``make eco-views`` builds into ``eco_views/`` and
``make signoff`` builds with every sign-off. ``make eco-handoff`` copies the
abstract, the spare-cell list, the hand-off constraints and the timing
models into ``views/`` in the repository, which is the set that is
committed. Sign-off compares each of
them with the views that it has just built. The netlist, the parasitics and the GDS stay in the build folder.

====================  ==================================  ===========================================================
view                  files                               rests on
====================  ==================================  ===========================================================
abstract              ``dawsonite_eva.lef``               the final layout, with the M8 and M9 straps as supply
                                                          pins over one obstruction of M1 to M7
timing models         ``dawsonite_eva_func_slow.lib``     the final layout and its parasitics, read with the
                      and ``func_fast``, ``shift_slow``,  hand-off constraints, one model for each mode at SS
                      ``shift_fast``                      (slow) and FF (fast)
hand-off constraints  ``dawsonite_eva_func.sdc`` and      ``constraints/handoff_func.sdc`` and ``handoff_shift.sdc``,
                      ``dawsonite_eva_shift.sdc``         the sign-off constraints with the budgets against the
                                                          clock pin and without input driving cells
netlist               ``dawsonite_eva.v``                 the final layout, with scan, lockup latches, hold
                                                          and port buffers
spare cells           ``dawsonite_eva_spares.tsv``        the final layout: every spare's instance, cell, domain,
                                                          origin in um and use
parasitics            ``dawsonite_eva_slow.spef`` and     one extraction, since the kit has one set of RC
                      ``dawsonite_eva_fast.spef``         rules
layout                ``dawsonite_eva.gds``               the kit's cell layouts, with empty register-file
                                                          cells that the chip's merge fills
====================  ==================================  ===========================================================

The timing models count every arc from the block's clock pin, so each arc
carries the insertion delay behind that pin. Their delay arcs leave the
block's derates out, so the parent must derate the block instance by 0.95
early and 1.05 late, as the hand-off constraints do. ``time_gray`` and the
resets are bounded by their skew rule of 937.5 ps, and the models' setup arcs
on them, which count the capturing clock's latency, should not be used. Timing through the register
files rests on their typical-only views with a 10% derate, so those arcs are
estimates. The project's own checks hold the abstract to the interface
specification, the pad rule and the die, and each timing model, in an
otherwise empty parent, to flat timing of the routed block. In run 11 every
port agreed in both modes at SS and FF (setup, hold and clock-to-output)
within 6.7 ps for late figures, against 1% of the period (12.5 ps at that
port, ``ev_data[293]`` at SS), and within 2.5 ps for early ones, against
5 ps. No port path starts or ends at a register file, so no port figure
rests on their typical-only views.

Spare cells
===========

The block carries islands of spare cells for a late change in the metal
layers, one island in each tile of about 18 x 18 um whose placed logic
covers at least 15% of the tile, and none over the macros or in the strips
along the north and south edges. An island holds NAND2, NOR2, NAND3, NOR3,
inverters, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, two BUFx2 and one BUFx4f,
all LVT, and an SDFHx1 for each clock domain around it, with every input
tied low through the island's own tie cells and every output open. The
block specification (Spare cells) derives the contents and the pitch.

``dawsonite_eva_spares.tsv`` lists every spare with its cell, its domain,
its origin and whether a change uses it. A flop's domain is the tree that clocks it; a gate takes
the domains of its island's flops. The list is written by ``make eco-views``
from the final layout, committed by ``make eco-handoff``, and compared by
sign-off with the one just built, so it cannot fall behind the layout.

A metal-only change uses the spares as follows:

- Take the gates from the island nearest the changed logic, and a flop of
  the logic's own domain. The flops are already on a leaf of their clock
  tree, so no tree is edited. A flop clocked by another domain must not be
  used, since its path would be a new crossing.
- Disconnect the used inputs from the island's tie net and connect the
  patch. In the layout database the spares and their tie nets are
  dont_touch, so the change script clears that on the cells and nets that it
  edits and sets it again on what stays spare.
- A patch net within the island's tile adds about 10 to 35 ps at SS,
  depending on the driving gate. Time the change on the extracted layout in
  both modes at SS and FF, since the paths nearest the limit have about
  40 ps of setup slack.
- A used spare flop is not on a scan chain, so its bit is not tested by
  scan unless the change also takes its SI and SE from the neighbouring
  chain flop. A change that leaves it off the chains costs that flop's
  coverage only.
- Sign the changed layout off like the original, with the same limits.

Release 1.2 made the first such change. It keeps the register port's
acknowledge through a uclk reset while the request level is seen, so that
``reg_ack`` never falls while ``reg_req`` is high (block specification,
Register port). Two spares of island c3r3, beside the register port, carry
it:

======================  ========  ==============================================================
spare                   cell      use
======================  ========  ==============================================================
``spare_c3r3_inv_3``    INVx2     inverts the acknowledge register's next state of release 1.1
``spare_c3r3_oai21_0``  OAI21x1   ORs in the acknowledge held while the request level is seen,
                                  and drives the register's D pin
======================  ========  ==============================================================

The other 1,690 spares remain free. The spare list marks each spare as used
or not in its last column. Release 1.2 changed only the masks of M1 to M3
and the vias V1 and V2; every cell, the pins, the clock tree and the layers
from V3 up are release 1.1's.

1,200 MHz grade
===============

The 1,200 MHz grade is the same block for a cluster whose uclk runs at
833.333 ps, one eighth of the LPDDR5X-9600 transfer rate. It is release
1.2's RTL laid out again in the same outline, with every pin at release
1.2's place, on the same layer and at the same size, so either grade fills
one slot. Its views carry the same cell name and are committed in
``views/1200/``. The project's abstract comparison holds the two abstracts
to one outline and one set of pins (``make check-abstract-match``), so the
grades differ only inside the block.

For the cluster, taking the grade changes the following:

- uclk runs at 833.333 ps. evclk, rclk and ``scan_clk`` are unchanged.
- The trigger interface keeps its 610 ps input and output delay and the
  50 ps minimum input delay, now 73.2% of the period. The distributor's
  share is the same distance across the cluster as before.
- The ingress and register port budgets are unchanged, as their clocks are.
- ``time_gray`` and the three resets are bounded inside the block at
  833.333 ps, and the uclk-side crossings at the same figure. The 100 ps
  bit-to-bit rule on ``time_gray`` stands as before.
- The uclk reset keeps its minimum of 24 uclk cycles, which is 20 ns at the
  grade's clock and still covers the pointer round trip of about 10 ns
  (block specification, Resets).
- The parent reads the grade's timing models and hand-off constraints from
  ``views/1200/`` and derates the block instance by 0.95 early and 1.05
  late, as for release 1.2.

The mean clock arrivals at the registers, which the port budgets count
from, are sign-off's figures for the grade's final layout (run 17):

=============================  ====================  ====================
clock                          mean arrival, SS      mean arrival, FF
=============================  ====================  ====================
``uclk``                       232.8 ps              146.2 ps
``evclk``                      194.0 ps              124.8 ps
``rclk``                       106.7 ps              67.7 ps
``scan_clk``, shift mode       263.2 ps              157.4 ps
=============================  ====================  ====================

The supply is fed as for release 1.2, through the same pads on the same M9
straps. The grade's limits take 1.35 mW for each 64x64 register file and
2.025 mW for each 128x64 one, release 1.2's figures scaled by the clock
ratio on both ports, 29.7 mW in all. That overstates the queues, whose
write side stays on evclk. With that load the static IR drop of run 17 is
1.78% (12.5 mV) of the 3% limit, an estimate since it rests on the register
files' typical views and the specification's macro power.

The grade's hold report, ``dawsonite_eva_hold.tsv`` in ``views/1200/``,
splits the hold cells by class, by clock domain and by register file, as the
Hold buffers section does for release 1.2. In run 17 they take 3.62% of the
standard-cell area.

Compact derivative
==================

The compact derivative is the same block for a cluster with a denser
floorplan. It is release 1.2's RTL at 1,066 MHz laid out again in a smaller
outline of 182.790 x 123.120 um (22,505 um2, 16.5% less than release 1.2's
die), at 65% utilization at the floorplan. Its clocks, port budgets, macro
power and limits are release 1.2's but for the die area. It does not fit
release 1.2's slot: the parent's floorplan gives it a slot 18.468 um
narrower and 10.8 um lower, with the same neighbours on the same sides. Its
views carry the same cell name and are committed in ``views/compact/``.

Every signal pin stays on release 1.2's edge, in release 1.2's order along
it, on the same layer and at the same size. The places along each edge are
release 1.2's scaled with the core and set on the track grid, so the parent
routes to each core, the distributor and the configuration bus as before,
only with shorter spans. The project's own check compares the abstract with
release 1.2's in edge, order, layer and size (``make check-abstract-order``).

==========================================  =====  ===================================
pins                                        edge   place
==========================================  =====  ===================================
``ev_*`` of cores 0 to 7 and 8 to 15        north  x 11.63 to 171.28 um, per core
                                            south  as in release 1.2, scaled
``evclk``                                   north  x 91.40 um, the middle of the edge
``uclk``                                    south  x 91.40 um, the middle of the edge
``time_gray``                               west   in bit order, y 61.26 to 65.00 um
``reg_*``, resets, ``rclk``, ``scan_*``      west   y 29.68 to 93.47 um
``trig_*``                                  east   y 80.99 to 93.47 um
VDD, VSS                                    M9     the straps under the pads below
==========================================  =====  ===================================

The supply pads keep the cluster's rule of 16 x 16 um pads on a 50 um grid
for each rail, with VSS 25 um east of VDD, but the block must sit at a stated
place on that grid. Its VDD pads are centred at (3.9 + 50i, 11.56 + 50j) um
from the die's lower left corner, so the parent puts that corner at
(21.1 + 50i, 13.44 + 50j) um on its pad grid. This is a requirement on the
parent. With release 1.2's place the top row of pads would cover only 6 um
of the die and the east VSS column would fall off it. At the stated place
three rows of pads stand over the south band, the centre band and the north
band, and eight columns over the die, four for each rail, so 12 VDD and 12
VSS pads land on the block. The two edge columns cover 11.9 um of their
16 um. The sign-off feeds (``signoff/dawsonite_eva_compact.feeds.toml``,
126 points on each rail) are generated from this place and checked in the
landing checks (``make compact-check-feeds``).

For the cluster, taking the derivative changes the following:

- The slot, the pad grid place and the pin places above. The pin edges,
  their order, layers and sizes are unchanged.
- The clocks, the port budgets with their minimum input delays, the resets
  and the scan chains are release 1.2's (Port timing, Scan).
- The parent reads the timing models and hand-off constraints from
  ``views/compact/`` and derates the block instance by 0.95 early and 1.05
  late, as for release 1.2.
- The macro power is release 1.2's, 26.4 mW in all, and the block's power is
  in Block power above.

The mean clock arrivals at the registers, which the port budgets count from,
are sign-off's figures for the derivative's final layout (run 22):

=============================  ====================  ====================
clock                          mean arrival, SS      mean arrival, FF
=============================  ====================  ====================
``uclk``                       223.1 ps              140.3 ps
``evclk``                      193.8 ps              124.5 ps
``rclk``                       105.0 ps              66.8 ps
``scan_clk``, shift mode       250.9 ps              150.3 ps
=============================  ====================  ====================

The static IR drop of run 22 is 1.73% (12.1 mV) of the 3% limit, an
estimate since it rests on the register files' typical views and the
specification's macro power. The hold report, ``dawsonite_eva_hold.tsv`` in
``views/compact/``, splits the hold cells by class, by clock domain and by
register file. In run 22 they take 3.17% of the standard-cell area. The
spare-cell list in the same folder holds 1,818 spares in 64 islands, none of
them used.

Open items
==========

- The abstract has not yet been accepted by the cluster owner, for any of the three layouts.
- The compact derivative's place on the pad grid (Compact derivative) is a requirement on the
  parent that the cluster owner has not yet confirmed.
- Mutant 12 of the sign-off draw survives the bench (README, Known weaknesses).
