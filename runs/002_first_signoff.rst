================================
First routed layout and sign-off
================================

We took the trial netlist through clock trees, hold repair, routing and the GDS, and ran
the whole sign-off on it in both modes at SS, TT and FF. The first run failed in seven
checks. Each cause was fixed in the flow, the configuration or the bench, and a clean
``make signoff`` then passed every check but the run record.

First run (run 3)
=================

The layout came from the stage scripts as they stood before commit ``35ee227``. Lines from
the sign-off report:

.. code-block:: text

   FAIL  slack  hold/shift/SS: -0.087617 ns, u_regs.request$_DFFE_PP_/QN to
                u_regs.u_request_sync.stage1$_DFF_P_/D; 338 of 27511 endpoints miss
   FAIL  slack  output_hold/shift/SS: -0.045437 ns, u_rclk_rst_sync.stage2$_DFF_P_/QN to scan_out[15]
   FAIL  ir     drop/VDD: 3.8681 % (at most 3), 27.1 mV at g_port[14].u_queue.u_sram.u_macro
   FAIL  ir     drop/VSS: 5.942 % (at most 3), 41.6 mV at g_port[0].u_queue.u_sram.u_macro
   FAIL  electrical  port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[10] ...
   FAIL  crossings   unlisted/func: 1020 crossings with no [[crossing]] entry
   FAIL  structure   latch: 2 latches not listed: scan_lockup_15_0, scan_lockup_2_0
   FAIL  gatesim     synth/test=workload fails from seed2: trigger record 0: expected core 7
                     ..., got core 10 crossings 011010 id 0x85 stamp 0x225a

Diagnosis and fixes:

- Shift hold. In shift mode every register runs on ``scan_clk``, so the crossings that
  have no hold check in functional mode are ordinary same-clock paths. The evclk and rclk
  trees are shorter than the uclk tree, and their registers saw ``scan_clk`` up to 90 ps
  earlier than their uclk neighbours. Nine SLVT buffers ahead of the evclk and rclk muxes
  now balance the three trees in shift mode, and hold is repaired in both modes at both
  corners.
- IR drop. The M9 straps did not lie under the cluster's pads, and the west column of VSS
  pads fed nothing. The grid now puts M9 straps under every pad, M8 at a 7.2 um pitch and
  M7 straps over each macro, and the sign-off feeds include the west VSS column.
- Port buffers. Placement repair had removed the buffers of five ``scan_in`` ports. The
  clock-tree stage puts them back and holds them.
- Crossings and latches. The configuration lists every crossing with its scheme and the
  two lockup latches.
- Gate-level simulation. The bench took a ``trig_record_valid`` pulse in the two uclk
  edges after the reset pin fell, before the reset had acted, from a random start state.
  The bench now judges nothing in that window.
- Mutants (19 of 30) failed only because the bench was changing during the run.

Clean rebuilds (runs 4 and 5)
=============================

A clean ``make signoff`` rebuilt every stage to GDS in about 4 minutes (synthesis 11 s,
floorplan 3 s, placement 21 s, clock trees 80 s, routing 76 s, finish 19 s, GDS 10 s) and
ran the sign-off in about 30. In run 4 every check passed except ``record``, which needs
``runs/signoff.csv``, and a second sign-off on that layout with ``--record`` passed.

Run 4 is not the one we keep. Its synthesis gave 47,924 cells where the committed files
give 48,022 on every rebuild, because the merge node in the working copy was then one of
the variants tried during the floor fix. Sign-off's ``rtl`` check proved that layout equal
to the committed RTL, but make could not rebuild it. Run 5 repeated ``make signoff
SIGNOFF_ARGS=--record`` from commit ``041fb35`` and gave the verdict below, with every own
check passing after it:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dawsonite_eva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures of run 5 (SS is 0.63 V and 100 C, FF 0.77 V and 0 C, with 5% OCV):

================================  ==========================  =============
figure                            measured                    limit
================================  ==========================  =============
setup slack, func, SS / TT / FF   +46.9 / +176.3 / +205.0 ps  0
hold slack, func, SS / TT / FF    +31.4 / +13.9 / +4.3 ps     0
setup slack, shift, SS            +4.25 ns                    0
hold slack, shift, SS / TT / FF   +17.4 / +13.3 / +2.8 ps     0
clock skew / latency (sign-off)   37.2 / 268 ps               -
port register skew (sign-off)     13.7 ps                     30 ps
clock slew at the clock pins, TT  36.4 ps                     60 ps
static IR drop                    2.72% (19.1 mV)             3%
router and DRC violations         0 and 0                     0
LVS                               pass                        -
power at the workload, TT         145.9 mW (124.7 in macros)  -
cells in the final layout         62,975 (59.6%)              -
merged events per 1,000 cycles    1,000                       1,000 or more
================================  ==========================  =============

The project's own checks (``make own-checks``) on the same layout, at SS unless stated:

====================================  ===========================  ========
check                                 measured                     limit
====================================  ===========================  ========
uclk insertion delay, mean / latest   244 / 264 ps                 350 ps
uclk skew over register clock pins    32.4 ps                      80 ps
evclk insertion delay, mean / latest  198 / 213 ps                 350 ps
evclk skew over register clock pins   21.2 ps                      80 ps
interrupt register skew, SS / FF      0.8 / 0.9 ps                 30 ps
time-base skew to the first stage     uclk 38.9, evclk 42.8 ps     100 ps
SLVT share                            4.1% of cells                32%
hold buffers                          8,639 cells, 574 um2, 6.06%  10%
root-to-interrupt latency             7 uclk cycles                9
scan shift through 16 chains          every chain delivers         -
four-state run after reset            no unknown control output    -
utilization at the floorplan          54.0%                        54% +- 2
====================================  ===========================  ========

The hold buffers split as scan 3.99%, evclk 1.57%, uclk 0.48% and rclk 0.02% of
standard-cell area, with 1.23% of it on the inputs of the 19 macros. Scan takes more than
the 3% that the plan gave it, within the 10% limit. Figures on paths through the register
files rest on their typical-only views and are estimates, as are the macro power and the
IR drop that follows from it.

Not judged in this run: antennas (the kit has no antenna rules), a frozen layout (no ECO
yet), committed hand-off views (none are committed to compare with) and the run record
itself, which this run wrote.
