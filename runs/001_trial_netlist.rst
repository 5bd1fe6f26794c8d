=====================================
Trial netlist, cell count and N_MATCH
=====================================

We synthesized the full RTL at SS for uclk 937.5 ps and took it through the floorplan, scan
swap, global placement, scan stitching and placement repair (``make ci-flow``), first with
the planned four matchers and then with three.

Cell counts
===========

Placed counts leave out the tap cells, as the sign-off placement figures do, and include
the scan flops, clock gates, repair buffers, lockup latches and tie cells.

=============================  ===================  ===================
figure                         N_MATCH 4 (f518ccb)  N_MATCH 3 (d768ebd)
=============================  ===================  ===================
cells after synthesis          48,232               44,357
registers                      14,011               12,976
cells as placed, without taps  54,167               49,480
tap cells                      4,407                4,061
tie cells as placed            1,281                1,217
macros                         20                   19
standard-cell and macro area   13,949 um2           12,901 um2
core (3:2 at 54%)              193.37 x 127.44 um   185.81 x 123.12 um
=============================  ===================  ===================

Each matcher costs about 3,900 cells at synthesis and 4,700 as placed. Three matchers come
nearest 50,000 cells as placed (520 under, against 4,167 over with four), so the RTL now sets
``N_MATCH`` to 3. The specification accepts 3 to 6. The block then has 19 macros, not the
20 of the first estimate.

Nearly all tie cells come from the write-mask pins of the macros, which the placer gives a
tie cell each. Counted without them the choice is the same (48,282 against 52,906).

Timing after placement
======================

Placement repair at SS, ideal clocks, 5% derate, setup uncertainty in:

=====  ==========  ===
clock  WNS         TNS
=====  ==========  ===
uclk   +81.3 ps    0
evclk  +183.8 ps   0
rclk   +2226.7 ps  0
=====  ==========  ===

The worst uclk paths are the Gray-to-binary conversion of the uclk time (+81 ps, 40 bits of
XOR after the second synchronizer stage) and the matchers' M1 to M2 stage (+92 to +95 ps,
the 40-bit stamp difference, window test and bucket). The worst evclk path runs from the
read-pointer synchronizer to the ingress credit count (+208 ps). The placed design is inside
the 5% bar (-47 ps) with margin, so no RTL change was made for timing.

What was not run: clock trees, hold repair, routing and the FF corner. The placed netlist
was proved equivalent to the RTL with scan held off, and the floorplan and scan check
passed 68 of 68 items.
