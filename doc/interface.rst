=====================================
Dawsonite-EVA interface specification
=====================================

This document gives what is seen at the ports and registers of
``dawsonite_eva``, fully enough to verify the block from. The function behind
it is in the Dawsonite-EVA block specification.

Ports
=====

=================  ===  =====  ============  =====  ======================================
port               dir  width  clock         edge   use
=================  ===  =====  ============  =====  ======================================
uclk               in   1      -             south  uncore clock, 937.5 ps, or 833.333 ps in the 1,200 MHz grade
evclk              in   1      -             north  trace clock, 1250 ps
rclk               in   1      -             west   configuration clock, 5 ns
scan_clk           in   1      -             west   scan shift clock, 10 ns
uclk_rst_n         in   1      asynchronous  west   uclk domain reset, active low
evclk_rst_n        in   1      asynchronous  west   evclk domain reset, active low
rclk_rst_n         in   1      asynchronous  west   rclk domain reset, active low
ev_data            in   384    evclk         N/S    packet of core i in bits 24i+23 to 24i
ev_valid           in   16     evclk         N/S    packet valid, one bit per core
ev_credit          out  16     evclk         N/S    credit pulse, one bit per core
trig_irq           out  16     uclk          east   interrupt, one bit per core
trig_ack           in   16     uclk          east   acknowledge pulse, one bit per core
trig_record        out  32     uclk          east   trigger record
trig_record_valid  out  1      uclk          east   record valid pulse
reg_req            in   1      rclk          west   request level
reg_write          in   1      rclk          west   1 for a write
reg_addr           in   16     rclk          west   register address
reg_wdata          in   32     rclk          west   write data
reg_ack            out  1      rclk          west   acknowledge level
reg_rdata          out  32     rclk          west   read data, valid while reg_ack is high
time_gray          in   40     asynchronous  west   chip time base, Gray code
scan_mode          in   1      static        west   1 selects scan_clk for every domain
scan_en            in   1      scan_clk      west   1 shifts the scan chains
scan_in            in   16     scan_clk      west   chain inputs
scan_out           out  16     scan_clk      west   chain outputs
=================  ===  =====  ============  =====  ======================================

Cores 0 to 7 are on the north edge and cores 8 to 15 on the south edge. In
functional mode ``scan_mode`` and ``scan_en`` are 0.

Event ingress
=============

A packet is event ID (bits 23 to 16), count delta (15 to 4) and flags
(3 to 0).

- After ``evclk_rst_n`` rises, the block grants no credit for 16 evclk
  cycles, counted from the end of its internal reset.
- ``ev_credit[i]`` high for one evclk cycle grants one credit to core i.
  Outside that wait and a flush, one credit is granted in every cycle in
  which the core's credits outstanding plus its queue entries are fewer than
  64, so after an evclk reset the 64 credits come in consecutive cycles.
- Core i may set ``ev_valid[i]`` for one cycle, with ``ev_data`` for that
  core, only while it holds a credit. Each packet spends one credit.
- The block never has more credits outstanding than free queue entries (64 in
  all), so a core that follows the rule is never dropped.

Conflicts:

- A packet that arrives while its queue is flushing (either domain's reset) is
  dropped and counted, and spends its credit.
- A packet that arrives at a full queue (a core that broke the credit rule)
  is dropped and counted.
- A packet and a credit pulse in the same cycle are independent.

Trigger interface
=================

- ``trig_record_valid`` is high for one uclk cycle with each ``trig_record``.
  There is no back-pressure. The record layout is in the block specification,
  section Trigger unit.
- ``trig_irq[c]`` is high while core c's pending count is not zero. It rises
  at the same edge as ``trig_record_valid`` for a record of core c.
- ``trig_ack[c]`` high for one uclk cycle acknowledges one trigger. It is
  registered at the pin, so an acknowledge sampled at edge m changes the
  pending count at edge m+1.

Conflicts:

- An acknowledge and a trigger for the same core at the same edge leave the
  count unchanged, and ``trig_irq`` stays high.
- An acknowledge while the count is zero is ignored, also when a trigger
  for that core comes at the same edge, which then makes the count 1.
- A trigger at a count of 15 sets the core's sticky overflow flag, and the
  count stays 15, unless an acknowledge for that core comes at the same edge,
  which leaves the count at 15 and the flag unchanged.
- While uclk is in reset ``trig_irq`` and ``trig_record_valid`` are 0 and
  ``trig_ack`` is ignored.

Register port
=============

The port is a four-phase handshake on rclk:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` is high.
2. The block executes the request once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may start the next request in
   the cycle after ``reg_ack`` is seen low.

Conflicts:

- A request while uclk is in reset waits and executes after the reset.
- A uclk reset never lowers ``reg_ack`` while ``reg_req`` is high. Once the
  block has executed a request, the request is not executed again, whatever
  uclk resets come before ``reg_ack`` falls. ``reg_ack`` can rise while uclk
  is in reset.
- A write executed before a uclk reset is therefore not repeated, and the
  reset clears its effect. A HORIZON or WINDOW write that a uclk reset follows
  reads back its reset value, and a SNAPSHOT write captures nothing after the
  reset. A master repeats its configuration after every uclk reset.
- A read executed before a uclk reset returns the state before the reset.
- A request that a uclk reset meets before the block has executed it (a
  counter read still waiting for its matcher, for example) executes after the
  reset, on the state after the reset. A counter read then meets the clear
  sweep, under the rule for reads during a sweep below.
- An rclk reset during a request withdraws it. The request may or may not
  have executed, and a write executes whole or not at all. After the reset
  the block starts no request until the uclk side has dropped its
  acknowledge, and the first request after that executes normally.
- A request that ends without ``reg_ack`` (a counter read withdrawn while it
  waits) may still be executed and acknowledged inside the block.
  ``reg_ack`` can then be high for one rclk cycle after ``reg_req`` falls,
  and the master ignores it. The master keeps ``reg_req`` low for at least
  two rclk cycles before it starts the next request, or that request can take
  the old acknowledge.
- A request meeting an evclk reset executes normally.

Release 1.1 behaved otherwise: a uclk reset after ``reg_ack`` had risen
dropped it, and the request executed a second time after the reset.

Register map
============

Addresses are register numbers, each register 32 bits. An unmapped address
reads 0 and ignores writes, and is acknowledged like any other.

==============================  ======  ======================================================================
address                         access  content
==============================  ======  ======================================================================
0x0000 ID                       R       bits 31:16 0x4556, bits 15:8 N_MATCH, bits 7:0 16 (cores)
0x0001 HORIZON                  RW      bits 15:0 horizon in time-base steps, reset 32
0x0002 SNAPSHOT                 W       any write captures MERGED_COUNT and CYCLE_COUNT together; reads 0
0x0003 MERGED_COUNT             R       merged-event counter at the last snapshot
0x0004 CYCLE_COUNT              R       uclk cycle counter at the last snapshot
0x0010 + c  DROP_COUNT          R       bits 7:0 packets dropped at core c, saturating at 255
0x0020 + c  TRIG_STATUS         RW      bits 3:0 pending count of core c (writes ignored), bit 8 overflow (write 1 to bit 8 clears it)
0x1000 + 16m  CONTROL           RW      bit 0 enable, bit 1 cross-core mode, bit 2 add count delta,
                                        bits 12:8 bucket shift, bit 16 clear (write 1) / sweep busy (read)
0x1001 + 16m  A_SELECT          RW      bits 7:0 ID value, 15:8 ID mask, 19:16 flags value, 23:20 flags mask
0x1002 + 16m  B_SELECT          RW      as A_SELECT
0x1003 + 16m  A_CORES           RW      bits 15:0 source-core mask for A events
0x1004 + 16m  WINDOW            RW      bits 31:0 pair window in time-base steps
0x1005 + 16m  THRESHOLD         RW      bits 15:0 crossing threshold
0x8000 + 512m + 32c + b         R       bits 15:0 count[c][b] of matcher m, bit 31 busy (no count returned)
==============================  ======  ======================================================================

m is the matcher (0 to N_MATCH - 1), c the core and b the bucket. Addresses
of matchers that are not built read 0. Every register's reset value is 0
except HORIZON. Register bits not listed read 0.

Configuration rules:

- A matcher's registers other than CONTROL's enable bit are written only while
  it is disabled. While it is enabled such writes are ignored, and a CONTROL
  write takes only bit 0.
- Every CONTROL write, and every accepted write to a matcher's other
  registers, clears its last-A valid bits. A CONTROL write that leaves the
  enable at 1 therefore clears them too.
- The enable bit cannot be set while the matcher's clear sweep runs, which
  it does for 128 uclk cycles after a uclk reset and after a clear command.
  The clear command is ignored while the matcher is enabled. A clear command
  while a sweep runs starts one more sweep when it ends, and the busy bit
  stays set until that sweep ends.
- HORIZON is written only while no event is in flight between a port and its
  queue's leaf. A write while traffic flows can let a floor pass an event, so
  merged order is then not guaranteed.

Conflicts:

- A counter read meeting an update of the same word returns the count after
  that update, or before it if the read took the read port earlier. The
  order of a readout and an update is free, and the result is always one of
  the counts that the word held.
- A counter read that finds no cycle free of updates within 64 uclk cycles
  returns bit 31 set and bits 15:0 zero.
- A configuration write and an event at M1 in the same cycle: the event sees
  the old configuration.
- A snapshot captures both counters at one uclk edge.
- A counter read during a clear sweep may return the count from before the
  clear.
- A DROP_COUNT read during an evclk reset may return a value that is neither
  the old count nor 0, because the cleared Gray count changes several bits at
  once. It reads 0 once the reset has crossed.
