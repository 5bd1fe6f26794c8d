===============================
Dawsonite-EVA integration notes
===============================

Dawsonite-EVA is placed once in each cluster, between the two core rows, with
the cluster interrupt distributor to its east and the configuration bus and
time base to its west. These notes give what the block assumes of the chip.
The ports and registers are in the Dawsonite-EVA interface specification.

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
- A core leaves its reset within 8 evclk cycles of the block. The block grants
  its first credit 16 evclk cycles after its own reset ends.
- A core sends a packet only while it holds a credit. A packet sent without
  one is dropped and counted, and is not an error of the block.

Resets
------

- At power-on all three resets are asserted together, with every clock
  running, for at least their minimum lengths (evclk 16 cycles, uclk 24
  cycles, rclk 4 cycles).
- Each reset may also be asserted alone, at any time, for at least its
  minimum length. The block specification says what each one clears.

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

Pins and clocks
===============

==========================================  ======  ============================
pins                                        edge    note
==========================================  ======  ============================
``ev_*`` of cores 0 to 7                    north   above each core's queue tile
``ev_*`` of cores 8 to 15                   south   below each core's queue tile
``evclk``                                   north   centre
``uclk``                                    south   centre
``trig_*``                                  east
``reg_*``, ``time_gray``, resets, ``rclk``  west
``scan_*``, ``scan_clk``                    west
==========================================  ======  ============================

Port timing is budgeted against the mean clock arrival at the port registers
in functional mode: ingress 625 ps in and out, trigger interface 610 ps in and
out with a 50 ps minimum input delay, and register port 2.25 ns. In shift mode
every port has 5 ns against ``scan_clk``. Each input is assumed driven by a
BUFx2_ASAP7_75t_R and each output loaded with 5 fF.

Power
=====

The block has one supply, VDD and VSS, on M8 and M9 straps. The cluster feeds
it through pads of 16 x 16 um on a 50 um grid for each rail. VDD pads are
centred at (25 + 50i, 25 + 50j) um from the lower left corner of the die, and
VSS pads are offset from them by 25 um in x. Each pad joins the M9 straps of
its rail under it. The static IR drop check feeds the block at those strap
segments only, and the block's share of the 3% drop limit is the whole 3%,
since the block is flat and the cluster grid is budgeted separately.

Scan
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, balanced to
within one flop. Shift runs at up to 100 MHz on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` changes only while every
clock is stopped. Each chain inverts, because the scan flops have only an
inverted output.
