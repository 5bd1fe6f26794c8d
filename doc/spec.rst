==================================
Dawsonite-EVA block specification
==================================

Dawsonite-EVA collects performance events from the 16 cores of one cluster,
merges them in timestamp order, counts correlated event pairs and raises a
precise interrupt at the originating core when a count crosses its threshold.
It is one flat ASAP7 block with 16 event queues (``fakeregfile_64x64``) and
``N_MATCH`` counter stores (``fakeregfile_128x64``), signed off at 1,066 MHz
on uclk (937.5 ps) at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in the
functional and scan shift modes. With ``N_MATCH`` = 4 it has 20 macros and is
planned at about 51,000 cells after synthesis and 58,000 as placed, the
measured size at the RTL freeze (51,363 and 57,654 without taps). The first
estimate of 50,000 cells as placed was made before trial synthesis. A second
grade of the same RTL runs uclk at 1,200 MHz (833.333 ps) in the same outline
and pins (section 1,200 MHz grade).

The ports and registers are listed in the Dawsonite-EVA interface
specification, and what the block assumes of the chip is in the integration
notes.

Data flow
=========

.. code-block:: text

   ev_data/ev_valid (evclk)          time_gray (asynchronous)
        |                                  |
   eva_ingress x16 ---- stamp ---- eva_timebase (evclk, uclk)
        |                                  |
   eva_queue x16 (write evclk, read uclk)  |
        |                                  |
   eva_merge_tree (15 nodes) --- floors ---+
        |
   root register (uclk)
        |
   eva_matcher x N_MATCH (M1..M5) --- eva_regs (rclk/uclk)
        |
   eva_trigger --- trig_irq, trig_record

Time base
=========

``time_gray`` is a 40-bit Gray count from the chip. We assume that it changes
by one step at a time, at most once per 937.5 ps, and wraps at 2^40. All
times in this document are in time-base steps, and all stamp arithmetic is
modulo 2^40.

``eva_timebase`` has one two-flop synchronizer on ``time_gray`` in evclk and
one in uclk, both at the west edge, each followed by a Gray-to-binary
register. Because the input changes one bit at a time and the bits arrive
within 100 ps of each other, every sample is the Gray code of either the old
or the new time.

- evclk time: synchronizer (2 stages), binary register, one band register for
  each of the north and south rows, and a time register in each ingress unit.
  The stamp of a packet whose port register loads at evclk edge k is the
  value of ``time_gray`` sampled by the first synchronizer stage at edge
  k - 4. Every port has the same offset.
- uclk time: synchronizer (2 stages) and binary register. The uclk time
  valid in the cycle after edge n is the value sampled at edge n - 2.

The synchronizers and time pipelines have no reset. A reset of either domain
leaves them running, so the time is live in the first cycle after any reset.
They fill within 5 cycles of their clock, which each minimum reset length
covers at power-on.

Ingress and credits
===================

Each core has one ``eva_ingress`` on evclk. ``ev_data`` and ``ev_valid`` are
registered at the pins. An event packet is 24 bits:

=======  ===========
bits     field
=======  ===========
23:16    event ID
15:4     count delta
3:0      flags
=======  ===========

A core may send a packet (``ev_valid`` high for one evclk cycle) only while it
holds a credit, and each packet spends one. ``ev_credit`` is a one-cycle pulse
that grants one credit. The ingress unit counts the credits outstanding and
grants one credit in every cycle in which the credits outstanding plus the
entries in its queue are fewer than 64, so it never grants more than the
free slots. The queue occupancy seen by the write side is the write
pointer minus the synchronized read pointer, which can only overstate it.

A packet is written into the queue one cycle after its port register loads,
as a 64-bit entry (packet in bits 23:0, stamp in bits 63:24). A packet is
dropped, and the core's drop count incremented, in two cases:

- the queue side is flushing (see Resets), or
- the queue is full, which only a core that broke the credit rule can cause.

A dropped packet still spends its credit. The drop count is an 8-bit Gray
count that saturates at 255, read through the register port.

After its own reset ends, an ingress unit waits 16 evclk cycles before it
grants its first credit. The cores must leave their own reset within 8 evclk
cycles of the block (integration notes), so no credit pulse is lost while a
core is still in reset. After a flush caused by a uclk reset alone the core
keeps the credits that it holds, so the outstanding count is not cleared and
granting resumes as soon as the flush ends.

Event queues
============

Each ``eva_queue`` holds one ``fakeregfile_64x64``, written on evclk and read
on uclk. The write and read pointers are 7 bits (6 address bits and a wrap
bit) and cross to the other side in Gray code through ``eva_sync``. The write
pointer register changes at the edge that writes the entry, so the entry is
in the macro at least one uclk cycle before any read of it.

The read side keeps a head buffer of 4 entries in flops. A read is issued
when the buffer, counting reads in flight, has room and the synchronized
write pointer differs from the read pointer. The read address is registered
into the macro at edge n, the data arrive after edge n and are written into
the head buffer at edge n + 1. From the tree taking an entry to the refill
entering the buffer takes 3 cycles, one less than the buffer depth, so one
queue can win every cycle.

The leaf that a queue presents to the tree is one of:

- an event: the head buffer's oldest entry;
- a floor: the queue is empty, which means that the synchronized write
  pointer equals the read pointer, no read is in flight and the head buffer
  is empty;
- nothing: the queue is refilling (not empty, head buffer empty).

A floor carries the stamp (uclk time - horizon) and the leaf's core number.

Merge tree
==========

``eva_merge_tree`` is a tree of 15 ``eva_merge_node`` in four levels over the
16 leaves, with core 0 leftmost. Each node holds a two-entry output buffer.
An item is a stamp (40 bits), a core number (4 bits), a packet (24 bits) and
a floor bit.

Order rule
----------

Item x is older than item y when the stamp difference (x - y) modulo 2^40 is
negative (bit 39 of the 40-bit difference is set), or when the stamps are
equal and x's core number is lower. Floors and events are ordered alike.
Stamps that are live together are always within 2^39 of each other, which
the time-base rate and the horizon guarantee.

Node operation
--------------

A child presents an event, a floor or nothing. A node presents the head of its
buffer when the buffer holds an event, and otherwise its floor register, once
that has been loaded since reset. Floors are bounds and never enter a buffer,
so they take no place in the tree's one item per cycle.

A node's accept signal to its children is a register that is high when its
buffer will have a free entry in the next cycle. In every cycle in which both
children present something, the node compares the two and loads the older
stamp and core into its floor register. If the older is an event and accept
is high, the node also takes that event into its buffer and pops its child.
If the older is a floor nothing moves. If either child presents nothing the
node waits and keeps its floor register. With the parent taking an event
every cycle the buffer holds one entry and accept stays high, so each node
passes one event per cycle and the loop from a winner to its refill spans one
level.

A presented item (event or floor) is a lower bound on every later item from
the same child, so the floor register is a lower bound on every event that the
node has not yet taken, and the events leave the tree sorted. A floor can be
older than an event that its node has just passed, because the horizon is
wider than the path from the pin to the leaf, so floors alone may leave the
tree out of order.

Root register and floors
------------------------

The root node's buffer is emptied into the root register in every cycle in
which it holds an event. When it holds none and the root node presents a
floor, the floor goes into the root register, updates the merged time and is
then dropped. An event updates the merged time and is broadcast to every
matcher. The merged time is the stamp of the latest item in the root
register. A floor that is older than the merged time is dropped without
loading the root register, so the merged time never moves backwards.

An event therefore leaves the root only when no queue can still deliver an
older one. With every queue holding data there are no floors, and the tree
delivers one event per uclk cycle. With some cores idle their floors advance
with uclk time, and the other cores' events follow at most (horizon + tree
latency) steps behind, at any rate up to one event per uclk cycle in all.

Horizon
-------

The horizon (16 bits, reset value 32) must cover the longest time from the
sampling of a stamp to the write pointer being seen by the read side, less
the lag of uclk time behind the pin. That is 4 evclk cycles to the port
register, 1 to the write, 3 uclk cycles through the pointer synchronizer and
1 to the empty test, 10.0 ns, less 2 uclk cycles of lag, so 8.1 ns. At one
step per 937.5 ps this is at most 9 steps, and the reset value leaves a
margin of 23 steps. A slower time base needs fewer steps. The horizon may be
written only while no event is in flight between a port and its leaf,
because a lower horizon could let a floor pass such an event.

Matchers
========

Each ``eva_matcher`` is programmed with:

- an A selector and a B selector, each an event ID and flags value with a
  mask (a mask bit of 1 compares that bit);
- a source-core mask for A events;
- a mode: same-core (a B event of core c pairs with the last A event of core
  c) or cross-core (it pairs with the last A event of any core in the mask);
- a window (32 bits) and a bucket shift (5 bits);
- a threshold (16 bits);
- an increment: one per pair, or the B event's count delta.

An event is an A event when it matches the A selector and its core is in the
source-core mask. It is a B event when it matches the B selector. An event
can be both. It is then first taken as a B event against the earlier A
events, and then recorded as an A event.

Last-A table
------------

The table holds, for each core, the stamp and a valid bit of the core's last A
event, and one more entry for the last A event of any core in the mask (17
entries). A valid bit is cleared by a uclk reset, by every CONTROL write and
every accepted write to the matcher's other registers, and by the ageing
sweep.

The ageing sweep tests one entry per cycle, in turn, against the merged time
and clears it when (merged time - stamp) is greater than the window. Every
later B event has a stamp at or after the merged time, so a cleared entry
could never have paired. The sweep keeps stored stamps within the window of
the merged time, so a stamp never aliases across the wrap. Ageing against the
merged time and not the uclk time keeps events that the horizon delays.

Pairs and counts
----------------

For a B event of core c with stamp s, the chosen last-A entry (stamp a) is
used when valid. The difference d = (s - a) modulo 2^40 counts as a pair when
d is at most the window. The pair adds to count[c][bucket], where bucket =
min(d >> shift, 31). Counts are 16 bits and saturate at 65,535.

The 512 counts of a matcher (16 cores, 32 buckets) are kept in its
``fakeregfile_128x64``, four to a word. The word address is
{c, bucket[4:2]} and the count is in bits 16 x bucket[1:0] + 15 to
16 x bucket[1:0]. Both ports are on uclk, and every write is a full word
with the mask pins tied high.

A pair crosses the threshold when the old count is below the threshold and
the new count is at or above it. A saturated count therefore never crosses
again, and a threshold of 0 never fires.

Pipeline
--------

Stage registers load at successive uclk edges. An event enters the root
register at edge n.

======  =====  ==================================================================
stage   edge   work in the cycle before the edge
======  =====  ==================================================================
M1      n+1    selector match, source mask, last-A lookup, table update
M2      n+2    40-bit difference, window test, bucket
M3      n+3    counter read address at the macro
M4      n+4    read data, same-address forward, add and saturate, write pins
M5      n+5    threshold test
T1      n+6    crossings of all matchers gathered at the trigger unit
T2      n+7    pending counts, ``trig_irq``, ``trig_record``
======  =====  ==================================================================

The last-A lookup and the table update happen in the same stage, so the next
event sees this one's update without a bypass. The counter update closes in
one cycle. The read issued for an update at edge n+3 is taken at the same
edge as the write of the update one ahead, and the macro returns the old word
then, so M4 takes the word last written in place of the read data when the
addresses are equal.

Enable and configuration
------------------------

A matcher acts on events only while enabled. The enable is applied at M1, so
events already past M1 finish. The window, bucket shift and threshold are
used live at M2 and M5, so software leaves 4 uclk cycles between a disable
and a write to them, which the register port's own round trip already
guarantees. Registers other than the enable are written
only while the matcher is disabled. A write to them while it is enabled is
ignored (and acknowledged), and a write to the control register then takes
only the enable bit.

Counter clearing
----------------

After a uclk reset each matcher sweeps its store to zero, one word per cycle
(128 cycles), and its enable cannot be set until the sweep ends. A clear
command to a disabled matcher starts the same sweep, once its pipeline is
empty. A clear command while a sweep runs starts one more sweep when it ends.
The control register shows the sweep as busy until the last sweep ends.

Counter readout
---------------

A counter is read through the register port. The uclk side uses the matcher's
read port only in a cycle in which no update reads it, takes the same-address
forward as M4 does, and never stalls the merge. Only a B event that pairs
with a valid A entry within the window reads the store. A B event without
such a pair takes no cycle from the readout. If no free cycle comes within
64 uclk cycles the read completes with the busy bit set and no count, so that
software can disable the matcher and retry. Software that needs a bounded
readout time disables the matcher first. A read that is still waiting is
abandoned if its request is withdrawn. The withdrawal takes two uclk edges to
cross, and a read that completes in them is still acknowledged inside the
block, so the master waits two rclk cycles before its next request
(interface specification, Register port).

Trigger unit
============

All crossings in one cycle come from one event of one core, so
``eva_trigger`` makes at most one record per cycle, at the same latency as
the interrupt. The 32-bit record is:

=======  ==========================================================
bits     field
=======  ==========================================================
31:28    core
27:22    crossing bit of each matcher (bit 22 is matcher 0; bits of
         matchers that are not built read 0)
21:14    event ID
13:0     low 14 bits of the event's stamp
=======  ==========================================================

``trig_record_valid`` is high for one cycle with each record. There is no
back-pressure.

Each core has a pending count (4 bits) of triggers not yet acknowledged. A
trigger adds one and a ``trig_ack[c]`` pulse removes one, and both in one
cycle leave it unchanged. An acknowledge at a count of zero is ignored,
also when a trigger comes in the same cycle, which then makes the count 1. A
trigger at 15 leaves the count at 15 and sets the core's sticky overflow flag,
unless an acknowledge for that core comes at the same edge, which leaves the
count at 15 and the flag unchanged.
``trig_irq[c]`` is high while the count is not zero. ``trig_ack`` is
registered at the pin, so an acknowledge sampled at edge m acts at edge m+1
with a trigger that reaches T2 at the same edge. The 16 irq registers sit
together at the east edge.

The latency from the root register to ``trig_irq`` is 7 uclk cycles, against
the limit of 9.

Register port
=============

``eva_regs`` serves a four-phase request/acknowledge port on rclk. The
configuration and status registers live on the uclk side. A request word
(write bit, address, data) is loaded from the pins only when a new request
starts with the handshake idle, and is not reset, so it stays stable until
the uclk side has seen the request level fall. The request level crosses to
uclk through a synchronizer. The uclk side executes the request once, loads
the read data and raises its acknowledge level, which crosses back to rclk
and drives ``reg_ack``. When ``reg_req`` falls the levels fall in turn.

A request that a uclk reset meets before the uclk side has acknowledged it
executes after the reset, since the level and the word are held on the rclk
side. An acknowledge that the uclk side has raised is kept through a uclk
reset for as long as the request level is seen, so ``reg_ack`` never falls
while ``reg_req`` is high and an executed request is never repeated. The
reset clears the effect of a write executed before it, and ``reg_ack`` can
rise while uclk is in reset. At power-on the rclk reset clears the request
level within the uclk reset's minimum length, so no acknowledge survives it.
After an rclk reset the rclk side starts no request until the synchronized
acknowledge is low.

Release 1.2 brought the kept acknowledge as a metal-only change on two spare
cells (Spare cells, and the integration notes). Release 1.1 cleared the
acknowledge in every uclk reset, so a request acknowledged before the reset
was executed again after it and ``reg_ack`` fell while ``reg_req`` was high.

The merged-event counter (events loaded into the root register) and the uclk
cycle counter are free-running 32-bit counters, cleared by a uclk reset and
captured together by a snapshot command. The throughput is the ratio of their
differences between two snapshots.

Clocks and modes
================

================  =========  ======================  ==================
clock             period     uncertainty (setup)     pin
================  =========  ======================  ==================
uclk              937.5 ps   28.1 ps                 south, centre
evclk             1250 ps    37.5 ps                 north, centre
rclk              5 ns       150 ps                  west
scan_clk          10 ns      300 ps                  west
================  =========  ======================  ==================

The setup uncertainty is 3% of the period, and the hold uncertainty is 8 ps
on every clock. Cell and net delays are derated by 5%, early and late. The
register files have typical views only (read 218 ps, setup and hold 50 ps),
so they take a 10% derate, and every figure on a path through them is an
estimate.

The three functional clocks are asynchronous to each other. Every crossing is
a Gray pointer, a word held while a synchronized level qualifies it, or a
synchronized level, and is bounded by a maximum delay of 937.5 ps without a
hold check.

In shift mode (``scan_mode`` and ``scan_en`` at 1) an ``eva_clock_mux`` at the
root of each functional clock selects ``scan_clk``. ``scan_mode`` changes only
with the clocks stopped, so the muxes need no glitch protection. The block
has 16 scan chains, balanced to within one flop, each stitched by location
within one clock domain at a time, with a lockup latch (DLLx1) wherever a
chain passes between clock trees. No chain ends on a synchronizer's first
stage or on a register that launches a crossing. The scan flops (SDFH) have
only an inverted output, so each chain inverts. The chain lengths and order
are in the integration notes.

Clock trees
-----------

Each functional clock has its own tree, and ``scan_clk`` reaches all three
through the clock muxes.

- The clock mux is placed at the centre of the registers that its clock
  reaches, and the tree grows from there. The wire from the pin to the mux is
  common to every sink and costs no skew.
- Tree buffers are SLVT, with a BUFx16f at the root and BUFx4 to BUFx12f
  below it. A leaf cluster holds at most 24 sinks within 25 um, and the tree
  is built for a clock pin slew of at most 50 ps at SS.
- The register files' clock pins are taken off the clock nets while the tree
  is built and then hung on the register tree, with one leaf buffer for each
  macro and clock beside the nearest register leaf. The macros then clock
  with the registers around them. Their clocks are not advanced for hold,
  which would spread the arrivals past the skew limit.
- The 16 ``trig_irq`` registers are placed together about 4 um inside the
  east edge, level with their pins, and share one leaf buffer.
- Nets between clock cells are routed on M5 to M7 with a wide rule. M5 and M7
  allow only one or five times the least width, so they take five times with
  wide-metal spacing. M6 keeps the least width at double spacing. Nets to
  register pins take the signal layers.
- In shift mode the evclk and rclk trees are shorter than the uclk tree. A
  chain of buffers ahead of each of their muxes delays ``scan_clk`` by the
  difference, to within 8 ps, so every register sees about one arrival.

The trees are measured at the register clock pins over the final layout,
with the macros and the interrupt registers as groups of their own. Skew here
is the spread between the earliest and the latest pin. The mean arrivals,
which the port budgets count from, are in the integration notes.

==========================================  ==========  ==========================
target                                      limit       run 6
==========================================  ==========  ==========================
uclk insertion delay, latest at SS          350 ps      255 ps
uclk skew, SS / FF                          80 ps       28.6 / 23.3 ps
evclk insertion delay, latest at SS         350 ps      207 ps
evclk skew, SS / FF                         80 ps       15.5 / 13.8 ps
skew across the 16 interrupt registers      30 ps       0.4 ps
port registers from the mean arrival        30 ps       11.1 ps (sign-off)
setup, func, SS                             0 ps        +46.6 ps (sign-off)
hold, func and shift, FF                    0 ps        +8.0 ps (sign-off)
==========================================  ==========  ==========================

Port timing
-----------

The chip's share of each port path is given in the integration notes,
counted from the mean clock arrival at the registers. The block keeps the
rest of the period. For setup the timer takes the launching side's clock
arrival late and the capturing side's early, whether that side is a register
or the reference pin of the port budget. About 10% of the insertion delay is
lost that way, and the port register's distance from the mean comes off as
well. For the trigger outputs at SS, with the run 6 clock figures:

.. code-block:: text

     937.5 ps  uclk period
   - 610.0 ps  chip's share
   -  28.1 ps  setup uncertainty
   -  24.2 ps  derate on the clock paths, 10% of the 242 ps mean insertion delay
   -  11.7 ps  launch register 11.1 ps after the mean, derated
   = 263.5 ps  clock-to-Q, port buffer and wire, derated by 5%
     251 ps    the same before the derate (263.5 / 1.05)

An input has the same budget from the pin to the register, setup time
included. The other interfaces work out alike. Each takes the largest port
register offset of run 6, and the block's share is given before the 5%
derate:

====================  ========  ============  ===========  ============  =======  =======
interface             period    chip's share  uncertainty  clock derate  offset   block
====================  ========  ============  ===========  ============  =======  =======
ingress (evclk)       1250 ps   625 ps        37.5 ps      20.0 ps       11.7 ps  529 ps
trigger (uclk)        937.5 ps  610 ps        28.1 ps      24.2 ps       11.7 ps  251 ps
register port (rclk)  5 ns      2.25 ns       150 ps       11.3 ps       11.7 ps  2.45 ns
====================  ========  ============  ===========  ============  =======  =======

In shift mode every port has 5 ns of the 10 ns ``scan_clk`` period, which
leaves the block more than 4.4 ns.

For hold at FF the same derate works the other way. An input with a minimum
delay of 0 must take at least the 8 ps hold uncertainty, 10% of the FF
insertion delay (12 ps on evclk, 15 ps on uclk, 7 ps on rclk), the
register's offset and its hold time. The ingress and register port inputs
therefore get delay cells. The 50 ps minimum input delay on ``trig_ack``
covers these terms in functional mode, but in shift mode every input has a
minimum delay of 0, and the trigger inputs got delay cells in run 6 as well.

Hold budget
-----------

Hold repair may add delay cells and buffers up to 10% of the standard-cell
area. We budget that area by source:

=====================  ======  ==================  ==================  ==================
source                 budget  run 6               run 9               run 11
=====================  ======  ==================  ==================  ==================
register-file inputs   4%      1.21%               1.78%               1.64%
scan shift             3%      4.08%               0.71%               0.60%
ports and the rest     2%      1.15%               1.39%               1.36%
total                  9%      6.44% (664 um2)     3.88% (385 um2)     3.59% (361 um2)
=====================  ======  ==================  ==================  ==================

The register files have the largest budget because their 50 ps hold time is
derated to 55 ps. A shift path is one wire from a flop's output to the next
scan input, with no logic to cover the spread of ``scan_clk`` between leaves.
In run 6, with chains stitched in rows at placement, scan shift went 1.08
points over its share, almost all of it on hops between two leaves of one
tree. From run 8 on, the chains are stitched again after the clock tree in
the order of its leaf clusters, so most hops share a leaf buffer, and scan
shift takes 0.71% (run 9) and 0.60% (run 11). The split is the project's
hold-buffer check on each run's final layout (run 11: 4,942 cells over
10,063 um2 of standard cells, spares included and never counted as hold
cells).

Resets
======

Each reset pin is active low and passes a two-flop synchronizer in its own
domain, which then resets the domain synchronously. At power-on all three
resets are asserted together, with every clock running, for at least their
minimum lengths.

uclk or evclk alone
-------------------

A reset of evclk or uclk alone empties every queue and leaves the other
domains running. Each of the two synchronized resets also crosses to the
other domain through a synchronizer. A queue side holds (clears its pointer,
and on the read side its head buffer and read in flight, and ignores the
pointer that it samples) while its own reset or the synchronized peer reset
is asserted, and resumes when both are low. Only the own reset drives the crossing signal, so resets that overlap cannot
hold each other. A side clears its pointer from the third (evclk) or fourth
(uclk) cycle of its own reset, not the first, because the peer reset can
resolve one cycle late in the other synchronizer. The peer then never samples
a pointer that is half cleared while it still uses it.

- evclk reset: ingress, credits and drop counts are cleared. The uclk sides of
  the queues present floors while they hold. Events already in the tree and
  the matchers are not lost.
- uclk reset: the tree, matchers, trigger, configuration and the uclk side of
  the register port are reset, and the counter stores are swept to zero. The
  ingress units keep their outstanding credits and drop every packet that
  arrives while they hold.

The minimum length covers the peer seeing the reset, clearing its pointer,
and the cleared pointer crossing back. For an evclk reset: 2 evclk cycles to
the synchronized reset, 3 uclk cycles to cross, 1 to clear the read pointer
and 3 evclk cycles back, about 10 ns, and the uclk side resumes only after
the reset has crossed again. Every pointer synchronizer therefore holds zero
when either side resumes, and the multi-bit jump of a cleared pointer is
never used.

rclk alone
----------

An rclk reset clears the rclk side of the register port only. The queues and
the configuration are untouched. A request that was waiting is withdrawn, and
the uclk side abandons or completes it and drops its acknowledge.

Minimum lengths
---------------

===========  =======================  ==========================================================
reset        minimum length           covers
===========  =======================  ==========================================================
evclk_rst_n  16 evclk cycles, 20 ns   pointer round trip (about 10 ns), time pipeline fill at power-on
uclk_rst_n   24 uclk cycles, 22.5 ns  pointer round trip, time pipeline fill
rclk_rst_n   4 rclk cycles, 20 ns     the reset synchronizer and one rclk cycle of reset
===========  =======================  ==========================================================

No port accepts a transfer while the logic behind it is in reset or flushing:
the ingress ports grant no credit and drop packets, ``trig_ack`` is ignored,
and the register port executes no request while uclk is in reset. It may
still raise ``reg_ack`` then, for a request executed before the reset.

Floorplan
=========

The block is a 3:2 rectangle with the wide sides north and south, sized for
54% utilization of every cell of the scan netlist, macros included, over the
core. We derived it from the netlist at the RTL freeze with ``N_MATCH`` = 4
(run records, RTL freeze at full size), and it stays fixed from then on.

.. code-block:: text

   cells    8,912 um2, flops counted at their scan twins' area
   macros   16 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 3,745 + 1,124 = 4,869 um2
   core     (8,912 + 4,869) / 0.54 = 25,520 um2
   height   sqrt(25,520 / 1.5) = 130.4 um, rounded to 60 steps of 2.16 um = 129.6 um
   width    25,520 / 129.6 = 196.9 um, rounded to the 0.054 um site = 196.938 um
   die      core + 2 x 2.16 um = 201.258 x 133.920 um, core from (2.16, 2.16) um

The 2.16 um step is 8 rows and 45 M4 tracks, so a macro flush with a core
edge keeps its pins on track.

Tiles
-----

- Queue tiles are one eighth of the core width, 24.62 um. The two cores of a
  first-level merge node share a double tile of 49.23 um, with their macros at
  its ends and the pins facing inwards. Both ingress and read blocks then meet
  in the middle of the tile, under the cores' port pins.
- Cores 0 to 7 take the north band, west to east, with their macros flush
  with the top of the core (y 103.76 to 131.76 um). Cores 8 to 15 take the
  south band below them, flush with the bottom (y 2.16 to 30.16 um). The
  centre band between the macros is 73.6 um high.
- Neighbouring double tiles stand back to back, with 0.1 um between their
  macros. The macros' obstructions fill M1 to M3, and a narrower sliver
  breaks the spacing rules.
- The centre band holds, west to east, the time-base synchronizers and the
  register port at the west edge, the upper tree levels converging on the
  root at the centre, four matcher tiles, and the trigger unit in one queue
  tile at the east edge.
- The matcher tiles run from half a queue tile east of the centre
  (x 112.94 um) to the trigger tile (x 174.48 um), 15.39 um each. Each
  counter macro sits at the east end of its tile with its pins west, towards
  its matcher and the broadcast event, and is centred in the band
  (y 49.68 to 83.28 um).

Every signal pin of a register file is on one edge. The keep-out on that side
grows with the pin density, at 0.3 um per pin per um of edge, so that the
escapes can fan out onto M3 and M5 before the cells' own pins take those
layers:

.. code-block:: text

   64x64    208 pins / 28.0 um = 7.43 per um, x 0.3 = 2.23 um, 42 sites = 2.268 um
   128x64   210 pins / 33.6 um = 6.25 per um, x 0.3 = 1.88 um, 35 sites = 1.890 um

Both macros take the larger 2.268 um. The row cut takes it on both the east
and the west side, since its keep-out has one width in x, and the north and
south sides keep 0.54 um (two rows). A channel between two macros, or between a macro and the core edge,
that is narrower than 5.4 um gets a soft blockage, so that the placer leaves
it to routing and buffers. The run 6 floorplan has no such channel.

Signals are routed on M2 to M7. M8 and M9 carry only the supply mesh. The
pin sides are given in the integration notes.

Power grid
----------

The block has one supply, VDD and VSS. Its supply pins are the M9 straps,
which the cluster's pads land on as the integration notes describe.

=====  ==========  ==========  ===========  ================================================
layer  width (um)  pitch (um)  direction    use
=====  ==========  ==========  ===========  ================================================
M1     0.018       0.54        east-west    VDD and VSS rails on alternate row boundaries
M2     0.018       0.54        east-west    the same rails, doubled for the via stack
M5     0.12        5.4         north-south  straps
M6     0.288       5.4         east-west    straps
M7     0.544       21.6        north-south  sparse straps, since M7 carries signals
M8     1.8         5.6         east-west    one VDD and one VSS strap in each pitch
M9     1.8         4.0         north-south  four straps of a rail under each pad column
=====  ==========  ==========  ===========  ================================================

Each register file also has M5 straps at 2.7 um that take its M4 stripes up
to the core's M6 straps, and two pairs of M7 straps at 4.0 um that join
those M6 straps to the M8 mesh. Without the M7 straps the queue macros in the
corners, 30 um from the nearest pad column, dropped more than 4%.

The mesh sizes follow from the rules and the pads:

- M8 straps are 1.8 um wide, just under the 1.805 um from which a via needs
  two cuts, and 1.0 um apart, the spacing of wide wires. One VDD and one VSS
  strap repeat every 2 x (1.8 + 1.0) = 5.6 um.
- Four M9 straps at a 4 um pitch put the outer edges 6.9 um from the pad
  centre, inside the pad's 8 um half-width, so every pad lands on all four.
  The grid generator drops a strap that comes within about 2 um of another,
  which rules out a closer pitch.
- Each register file draws 1.2 mW (64x64) or 1.8 mW (128x64) on top of its
  Liberty power, 16 x 1.2 + 4 x 1.8 = 26.4 mW in all.

Static IR drop is limited to 3% of the supply on each rail. We estimate it
on the placed design at SS (0.63 V), fed at the sign-off feed points, with a
data activity of 0.1 and the clock mux switching spread over the cells that
each clock reaches. Sign-off measures it on the routed layout at TT (0.70 V)
with its own workload power, so the two are not directly comparable.

=================  ======  =========  =============  ======  =============  =============  =============
source             layout  M8 and M9  feeds VDD/VSS  corner  VDD            VSS            verdict
=================  ======  =========  =============  ======  =============  =============  =============
estimate, e34eb2d  placed  old        108 / 99       SS      2.86%          2.76%          estimate
estimate, e34eb2d  placed  new        144 / 135      SS      2.46%          2.70%          estimate
run 6, sign-off    routed  old        96 / 80        TT      2.36%          3.02%          fail
run 7, sign-off    routed  new        144 / 135      TT      1.65%          1.40%          pass
=================  ======  =========  =============  ======  =============  =============  =============

The old mesh had 1.6 um M8 straps at 7.2 um and three 1.6 um M9 straps at
5.5 um under each pad column. Run 6 was fed at points drawn for the smaller
``N_MATCH`` = 3 die, and its VSS drop of 3.02% (21.2 mV, at the queue macro
of core 7 in the north-east corner) failed sign-off. The estimate rows come
from the early estimate at commit e34eb2d and are not numbered runs.

Spare cells
===========

The block carries spare cells, so that a late functional change can be made
in the metal layers alone. They are grouped in islands spread over the logic
area, each with the gates that a small change most often needs and one scan
flop for each clock domain around it. Every spare is named
``spare_c<column>r<row>_<kind>_<index>`` after its island's tile.

Island contents
---------------

The likely late changes are a qualifying term in the register decode or the
trigger conditions, a select or enable in a merge node or the ingress, and a
bit more of a count or a compare in the matchers' update and threshold
logic. The island holds the gates for those:

===========  ======  ==========================================================
cell         count   use
===========  ======  ==========================================================
NAND2x1      4       decode and enable terms, AND with an inverter
NOR2x1       4       decode and enable terms, OR with an inverter
NAND3x1      1       three-input decode term
NOR3x1       1       three-input decode term
INVx2        4       polarity, and AND or OR from the NAND and NOR gates
AOI21x1      1       and-or term
OAI21x1      1       or-and term
AOI22x1      2       two-way select, with an inverter a mux
OAI22x1      2       two-way select
XOR2x1       1       sum bit of a count, compare bit
XNOR2x1      1       equality bit of a compare
BUFx2        2       fan-out, slew restore
BUFx4f       1       drive of a patch net that crosses a tile
SDFHx1       1 or 2  one register bit, a flop for each domain around the island
TIELOx1      2       ties every input low, within the tie's load limit
===========  ======  ==========================================================

The gates are LVT, the flavour of most of the logic, so that a patch does
not raise the SLVT share. One island holds 28 or 30 cells and about
3.1 um2.

Spacing and count
-----------------

A patch net runs from the changed logic to an island and back, on M2 to
M7. The islands are one per tile of about 18 um, so that such a net stays
within its tile, at most about 36 um from any cell to the island and back
along the rows, and half that from the tile's centre. The wire costs about
0.17 fF/um (average of the M2 to M7 estimates), so 36 um adds about 6 fF.
At SS that is about 33 ps behind an x1 gate, whose delay grows by about
5.1 ps per fF, and about 9 ps behind the island's BUFx4f (1.3 ps per fF),
with some 4 ps of the wire's own RC on top. A net driven by the BUFx4f
could run several hundred um within one uclk cycle, so the cycle does not
limit the pitch. The slack of the patched path does: a patch with the
buffer costs about 15 ps of wire, which most uclk paths can take. The paths
within about 40 ps of the limit at SS, the matchers' difference and bucket
stage and the trigger acknowledge inputs (run records, worst paths), can
take the wire but hardly a gate in series as well.

The core is cut into 11 x 7 tiles of 17.9 x 18.5 um. A tile gets an island
when its placed logic covers at least 15% of its free area (the area left
after the macros), which leaves out the tiles over the macros and the strips
along the north and south edges, where the queue tiles' logic is 0 to 3%.
The island starts at the placed cell nearest the centre of the tile's
logic, and legalization settles its cells around that point.

A flop joins each domain that clocks at least a third of the tile's
registers. A domain that wins no tile, which is rclk with its 88 registers,
gets its flop in the island nearest the centre of its registers. The queue
bands' islands therefore carry evclk flops beside uclk ones, the register
port's island an rclk flop, and the rest uclk flops.

The figures of the current layout are in the run records (release 1.1):
60 islands, 1,692 cells and about 190 um2, near 2% of the standard-cell
area.

Insertion and later stages
--------------------------

- The islands are inserted by the placement script after global placement,
  the chain stitching and the sharing of tie cells, at places found from
  the placed cells, and are legalized with the rest. From then on they are
  fixed in place.
- Every spare and every island tie net is dont_touch, so repair, the clock
  tree, the chain restitching and the ECO stage leave them as they are. The
  tree builder cannot reach a dont_touch register, so the clock tree stage
  releases the spare flops while the tree is built and holds them again
  after it.
- A spare flop's clock pin is connected to the root net of its domain, after
  the clock mux and ahead of every clock gate, so the tree builder puts it on
  a leaf of that tree like any other register. In shift it takes scan_clk
  through the mux, as every register does.
- The flops' D, SI and SE pins are tied low, and the flops stay out of the
  16 chains. Every output is left open.
- The spares count among the cells in the utilization report, which gives
  their share, and never as hold cells. The clock checks count the spare
  flops as sinks of their trees.

Metal-only changes
------------------

A change is written as gates on the changed register's next state, in terms
of nets of the base layout (``eco/register_ack.tcl`` for release 1.2). The
ECO stage on release 1.1's routed database takes for each gate the nearest
free spare of its cell to the changed register, moves its inputs from the
tie net to their sources and its output to the register's pin, and gives the
spare no other change. Every other wire is held in place while the touched
nets are routed on M2 and M3, the lowest pair of layers that runs both ways,
so that the change needs the masks of M1 to M3 and the vias V1 and V2 only.
The stage starts only when the rebuilt base equals release 1.1's layout,
and ``make signoff`` also proves the patched netlist equal to the new RTL.

Release 1.2 used ``spare_c3r3_inv_3`` (INVx2) and ``spare_c3r3_oai21_0``
(OAI21x1) of the island beside the register port, about 10 um from the
acknowledge register. The other 1,690 spares remain, among them the AOI21
and the three other inverters of that island.

1,200 MHz grade
===============

The 1,200 MHz grade runs uclk at 833.333 ps, one eighth of the LPDDR5X-9600
transfer rate. It is release 1.2's RTL (``rtl/`` with the patch set in
``eco/``, unchanged) laid out again in the same outline of 201.258 x
133.920 um, with every pin at its release 1.2 place, so that the cluster can
take either grade into one slot. Its hand-off views carry the same cell name
and are kept in ``views/1200/``.

The grade has constraints, a build and a sign-off configuration of its own.
The constraints are the same files (``constraints/func.sdc`` and
``constraints/handoff_func.sdc``), which take the grade's period, setup
uncertainty and crossing bounds when ``UCLK_GRADE`` is 1200. The flow runs as
``make GRADE=1200 <stage>`` (or ``make grade-<stage>``) into
``build/dawsonite_eva_1200``, sign-off reads
``signoff/dawsonite_eva_1200.toml``, and the project's own checks hold the
same limits on the grade's layout. The speed must come from the
implementation, that is from the cells' threshold voltage, sizing after
placement, the placement of macros and cells, and useful skew within the
clock tree targets, and not from a larger netlist.

Clocks and limits
-----------------

Only uclk changes. The other clocks, the hold uncertainty of 8 ps and the
derates stay as in Clocks and modes.

==============================  ===========  ===============
figure                          release 1.2  1,200 MHz grade
==============================  ===========  ===============
uclk period                     937.5 ps     833.333 ps
uclk setup uncertainty          28.1 ps      25 ps
crossing bound (maximum delay)  937.5 ps     833.333 ps
power of each 64x64 macro       1.2 mW       1.35 mW
power of each 128x64 macro      1.8 mW       2.025 mW
==============================  ===========  ===============

The setup uncertainty is 3% of the period, rounded up to the whole
picosecond. The macro power is release 1.2's scaled by 1,200/1,066.7 on both
ports, 29.7 mW in all, which overstates the queues because their write side
stays on evclk. The other limits are unchanged: a static IR drop of at most
3% on each rail, signals no higher than M7 with M8 and M9 for the supply, and
a die of at most 26,953 um2. The bench runs at the grade's clock
(``+period_ns=0.833333``) and must still merge one event per uclk cycle with
every queue full (``bench_merged_per_kcycle`` at least 1000).

Trigger port budget
-------------------

The trigger interface keeps 610 ps of input and output delay and the 50 ps
minimum input delay, 73.2% of the new period, because the distributor's
distance across the cluster does not change with the clock. Counted as in
Port timing, with the run 6 clock figures, the outputs at SS keep:

.. code-block:: text

     833.3 ps  uclk period
   - 610.0 ps  chip's share
   -  25.0 ps  setup uncertainty
   -  24.2 ps  derate on the clock paths, 10% of the 242 ps mean insertion delay
   -  11.7 ps  launch register 11.1 ps after the mean, derated
   = 162.4 ps  clock-to-Q, port buffer and wire, derated by 5%
     155 ps    the same before the derate (162.4 / 1.05 = 154.7)

That is 96 ps less than the 251 ps at 1,066 MHz. The ``trig_ack`` inputs
have the same 162.4 ps (155 ps before the derate) from the pin to the
register, setup time included. In release 1.2's layout the data fit, with
126 to 146 ps from clock pin to output and 151 ps from input pin with setup,
but the clock terms of ``trig_record`` (39.7 ps) and the acknowledge
registers (53.1 ps) exceed the 35.9 ps that the budget leaves for derate and
offset (Path classes). For the grade we plan:

- The port registers (``u_trigger.trig_irq``, ``trig_record`` and
  ``trig_record_valid``) and the acknowledge capture registers
  (``u_trigger.ack``) are placed at the east edge, level with their pins.
- The cells between them and the pins are SLVT, the port buffers included.
- Their clock arrivals are held within the budget's offset of the mean. The
  16 interrupt registers already share one leaf buffer.

The ingress and register port budgets do not change, as their clocks do not.

Path classes
------------

We measured the uclk paths of release 1.2's routed layout (runs 14 and 15,
which are equal) in the flow's own timing session at SS, with the 1,066 MHz
constraints, propagated clocks and the layout's parasitics. These are the
flow's figures, not sign-off's, whose extraction reads the worst uclk setup
slack as +38.2 ps where the flow reads +27.6 ps. At 833.333 ps with 25 ps of
uncertainty every path loses 101.0 ps (104.2 ps of period less the 3.1 ps by
which the uncertainty falls), so the 226 endpoints under 101 ps fail unless
they are made faster.

The table gives the failing endpoints of each class, its worst slack at
1,066 MHz and that less 101.0 ps at 1,200 MHz, and the clock term of the
worst path, in ps. The clock term is the launch arrival, taken late, less the
capture arrival, taken early, less the pessimism removed on their common
tree. Levels are the logic cells after the launching register or macro, hold
buffers aside, and the LVT figure is the delay of the LVT cells among them.

===================  ====  =====  ======  =====  ==========================================================
class                ends  1,066  1,200   clock  worst path at 1,066 MHz
===================  ====  =====  ======  =====  ==========================================================
M2 difference        24    27.6   -73.4   18.0   ``m1_last`` to ``m2_addr``, 20 levels, 17 LVT (668 ps), an
                                                 FAx1 of 104 ps at fan-out 6. ``m2_pair`` has seven LVT MAJx2.
ageing sweep         68    41.8   -59.2   6.7    ``age_index`` decode at fan-out 13, six FAx1 in the compare
                                                 into ``entry_valid``, 27 levels, 11 LVT (402 ps).
time base            2     43.6   -57.4   14.5   Gray-to-binary into ``uclk_time``, 21 XOR and XNOR levels,
                                                 all LVT (768 ps).
counter update       59    45.9   -55.1   0.5    macro read 240 ps, increment and forward into ``wdata_in``,
                                                 14 levels, 9 LVT (323 ps), 63 ps hold buffer at the pin.
register port        6     50.8   -50.2   17.0   ``merged_count`` increment, 25 AND and OR levels, 13 LVT
                                                 (362 ps). ``reply`` at 94.6 ps.
merge tree           22    54.8   -46.2   25.0   ``first_item`` compare, 24 levels, 7 LVT (260 ps), select net
                                                 through BUFx6f at fan-out 19 and 42 (96 ps), 48 ps of hold
                                                 buffers. ``root_packet`` at 67.5, ``accept`` at 94.7 ps.
floor stamp          14    60.4   -40.6   -1.2   ``uclk_time`` less horizon, 98 ps clock-to-Q at 7.3 fF, 16
                                                 FAx1 (14 SLVT), 6 LVT (215 ps), 46 ps of hold buffers.
threshold test       2     69.7   -31.3   21.3   macro read 240 ps, compare into ``m4_below``, 13 levels,
                                                 all LVT (549 ps) at about 50 ps each.
queue heads          24    91.7   -9.3    34.1   compare of a node's two queues into ``head0`` to ``head3``,
                                                 fan-outs up to 64 behind rebuffers, 13 LVT (385 ps).
trigger acknowledge  5     95.2   -5.8    53.1   ``trig_ack`` to ``u_trigger.ack`` 136 ps, of which 83 ps are
                                                 hold buffers for shift mode.
trigger outputs      0     113.4  12.4    39.7   ``trig_record`` to its pin 146 ps, all LVT. ``trig_irq``
                                                 139.6 ps with a clock term of 17.1 ps.
===================  ====  =====  ======  =====  ==========================================================

The merge tree's ``second_item``, ``first_valid`` and node ``floor_stamp``
(104.2 to 109.7 ps) keep 3 to 9 ps, and the trigger outputs pass only if the
port budget holds. The plan is given by cause below. Its gains are
expectations, and the grade's runs measure every class again.

- SLVT. A cell swapped from LVT to SLVT keeps its footprint, so the swap is
  made after placement and moves nothing. At SS we expect it to take roughly
  a fifth off a cell's delay, which on the worst paths would be 134 ps for
  the M2 difference, 154 ps for the time base, 110 ps for the threshold test,
  80 ps for the ageing sweep and 65 ps for the counter update. The merge tree
  (52 ps against 46 ps), the root registers (45 against 34) and the floor
  stamp (43 against 41) are mostly SLVT already and need the causes below.
- Sizing after placement, for the select nets behind rebuffers at fan-outs
  of 19 to 64, launching flops that drive 7 to 15 fF (``root_stamp``
  108 ps, ``uclk_time`` 98 ps, ``command_addr`` 122 ps) and the 104 ps FAx1.
- Placement. The counter update and the threshold test start at the counter
  macro's read data and are placed by its pins on the west side.
- Useful skew. A later capture clock, inside the 80 ps skew target, gives its
  endpoints time that the paths starting there lose. It helps only where
  those have slack left, and never within one register group, as in the
  counter update, the merge nodes' winner-to-refill loop and the merged-event
  counter. The queue heads' 34.1 ps is mostly skew between two queues of one
  node, to be reduced rather than used.

SLVT share
----------

At most 32% of the cells may be SLVT, about 18,500 of the 58,000 placed
cells. The grade keeps the flops and the clock tree as they are, with the
tree buffers SLVT and the flops in their release 1.2 flavours, mostly LVT.
SLVT goes first to the cells of the failing classes, after placement and in
order of slack, and the share check counts it on every run.

Hold at FF
----------

Hold repair keeps the budget of Hold budget, delay cells and buffers under
10% of the standard-cell area with the same split by source. The grade's hold
report in ``views/1200/`` also splits them by clock domain and macro. SLVT
cells speed the short paths as well, and the counter update, the merge tree
and the floor stamp already end in hold buffers where a short path meets the
long one, so we watch the hold budget in every run of the grade.

Size
----

The grade is synthesized for its own clock. A first synthesis at 833.333 ps
gave 52,084 cells and 12,705 um2, against 51,383 cells and 12,616 um2 at
937.5 ps, 0.7% more area. The floorplan check holds the utilization at
release 1.1's 54% within 2 points, so speed cannot be bought with area.

Outcome
-------

The first run of the grade (run 16), release 1.1's flow with the grade's
constraints alone, met every class above. Synthesis for the grade's clock
and the flow's own repairs, which size cells and swap them to SLVT by slack,
took every path that the plan expected to fail into positive slack, with
SLVT at 6.7% of the cells. The floorplan check reads 54.9%. The pins then
moved to release 1.2's places (run 17), which changed no figure by more than
a few picoseconds. The run records (the 1,200 MHz grade) give the classes
run by run.

The class that the plan named last is the one that binds. The trigger
acknowledge path is a port buffer, one AND gate and the acknowledge register,
and shift mode times it with a minimum input delay of 0, so hold repair pads
it with two delay cells of about 100 ps at SS. Its setup slack at SS is then
4.5 ps (run 17), and its hold slack at FF in shift mode was 8.2 ps in run 16,
so the two checks leave it little room either way. A trial that padded
hold with buffers alone (run 18) gained nothing there and doubled the hold
cells, so the grade keeps the HB delay cells.

Compact derivative
==================

The compact derivative is release 1.2's RTL (``rtl/`` with the patch set in
``eco/``, unchanged) laid out again at 1,066 MHz in a 3:2 outline sized for
65% utilization at the floorplan, for clusters with a denser floorplan. It
keeps release 1.2's cell name, port list, clocks, port budgets and macro
power, and every signal pin stays on release 1.2's edge, in its order along
that edge, on its layer and at its size.

The flow runs as ``make COMPACT=1 <stage>`` (or ``make compact-<stage>``)
into ``build/dawsonite_eva_compact`` with the settings of
``compact/settings.mk``, and sign-off reads
``signoff/dawsonite_eva_compact.toml``. Its limits are release 1.2's but for
the die area, at most 22,550 um2. The design file and sources equal release
1.2's patched copy but for their folder (``make compact-design-check``).
The derivative's first run is run 21.

Outline
-------

The outline is derived from the scan netlist at the RTL freeze, as in
Floorplan:

.. code-block:: text

   core     (8,912 + 4,869) / 0.65 = 21,202 um2
   height   sqrt(21,202 / 1.5) = 118.9 um, rounded to 55 steps of 2.16 um = 118.8 um
   width    21,202 / 118.8 = 178.46 um, rounded to the site = 178.470 um (3,305 sites)
   die      core + 2 x 2.16 um = 182.790 x 123.120 um, core from (2.16, 2.16) um

============================  ====================  ====================
figure                        release 1.2           compact derivative
============================  ====================  ====================
die                           201.258 x 133.920 um  182.790 x 123.120 um
die area                      26,952 um2            22,505 um2 (16.5% less)
core area                     25,523 um2            21,202 um2 (16.9% less)
utilization at the floorplan  54%                   65%
die area limit                26,953 um2            22,550 um2
============================  ====================  ====================

The outline is fixed at these figures, as release 1.1's was, and is not
derived again from a new synthesis. The limit leaves 45 um2 of rounding,
which a netlist 28 um2 larger than the freeze's would use up. The 1,200 MHz
grade's synthesis is 89 um2 larger and would derive a core 179.604 um wide
and a die of 22,645 um2. The floorplan script only reports what a netlist
would derive, and the floorplan check holds the utilization at 65% within
2 points. Run 21's netlist is 12 um2 larger and fills the core to 65.1%.

Floorplan
---------

The macros are placed by the rules of Tiles in the smaller core. The tiles
narrow with the width, while the macros, their keep-outs and the 28 um
queue bands stay as they are.

=======================================  =====================  =====================
figure                                   release 1.2            compact derivative
=======================================  =====================  =====================
queue tile, one eighth of the core       24.62 um               22.31 um
between the two macros of a double tile  32.41 um               27.77 um
centre band between the macros           73.6 um                62.8 um
counter macros                           y 49.68 to 83.28 um    y 45.36 to 78.96 um
matcher tiles, start and width           x 112.94 um, 15.39 um  x 102.55 um, 13.94 um
trigger tile                             x 174.48 um            x 158.32 um
channel between counter macros           7.03 um                5.57 to 5.63 um
rows between their keep-outs             2.48 um                1.03 to 1.08 um
=======================================  =====================  =====================

The north band's macros sit at y 92.96 to 120.96 um. The channels between
the counter macros stay wider than 5.4 um and get no soft blockage. The
core's loss of 4,321 um2 all comes out of the free area, which shrinks by
20.9%. The centre band loses all of the height and gives 3,287 um2 (24.6%
of its free area), and each queue band 517 um2 (14.2%).

Routing
-------

We scaled release 1.2's first global route to the smaller core. The wire
length goes with the linear size (0.911), the supply of M2 to M4, which the
macros obstruct, with the free area (0.791) and that of M5 to M7 with the
core area (0.831). The routed wire length would fall from 544,022 um to
about 496,000 um (estimate). The table gives release 1.2's figures by layer
and the derivative's usage.

=====  ===========  =========  =======  =====  ====================
layer  direction    supply     demand   usage  derivative (estimate)
=====  ===========  =========  =======  =====  ====================
M2     east-west    496,058    92,794   18.7%  21.6%
M3     north-south  762,763    235,955  30.9%  35.7%
M4     east-west    575,138    218,912  38.1%  43.9%
M5     north-south  649,087    163,301  25.2%  27.6%
M6     east-west    423,416    164,770  38.9%  42.7%
M7     north-south  442,366    117,142  26.5%  29.1%
all                 3,348,828  992,874  29.7%  33.4%
=====  ===========  =========  =======  =====  ====================

M4 and M6 are the tight layers. They run east-west along the wide side,
where the merge tree, the event broadcast and the time buses cross the
core, and M6 also carries the clock nets at double spacing and the supply
straps. Run 21's first global route read 35.1% in all, with M6 at 44.7% and
M4 at 42.3%, since its demand fell by 4.5% and not by the 8.9% assumed.

Placement density
-----------------

The placement target density stays at 0.65. In release 1.1 the standard
cells grew by 1,151 um2 (12.9%) after the floorplan, 361 um2 of it hold
cells, 191 um2 spares and about 160 um2 clock buffers. We expect the same
growth with 16 um2 more of spares. Shares are of the free area.

=====================================  =================  ============================
figure                                 release 1.2        compact derivative
=====================================  =================  ============================
free area (core less macros)           20,654 um2         16,333 um2
standard cells at the floorplan        8,912 um2, 43.1%   8,912 um2, 54.6%
placer's utilization, first placement  47.9%              62% (estimate)
standard cells, final layout           10,063 um2, 48.7%  10,080 um2, 61.7% (estimate)
=====================================  =================  ============================

Release 1.2's placer worked well under the target. The centre band held
7,902 um2 of the placed cells (59%), the queue bands 20% and 27%, and the
12 um strips along the north and south edges 2%. The derivative's placer
works within 3 points of the target and must spread the logic almost
evenly. At 0.65 the centre band holds at most 6,555 um2, so about
1,350 um2 of its logic moves into the queue bands, which then reach about
half their free area (estimate), and the port strips take logic as well.

Clock trees and time base
-------------------------

The trees keep the structure and targets of Clock trees, with the clock
pins at the middle of the south and north edges (x 91.40 um) and each mux
at the centre of its registers.

=====================================  ===================  ===================
distance                               release 1.2          compact derivative
=====================================  ===================  ===================
core centre to a core corner           163.3 um             148.6 um
west edge to the farthest ingress pin  188.6 um             171.3 um
``time_gray`` pins                     y 66.25 to 70.00 um  y 61.26 to 65.00 um
=====================================  ===================  ===================

The longest path from a mux to a register is 9% shorter, so we expect the
latest arrivals a few picoseconds earlier and skews near release 1.2's,
33.2 ps on uclk and 8.7 ps on evclk (estimate). The ``time_gray`` pins keep
their pitch at the middle of the west edge, so the bit-to-bit skew should
stay near 37.6 and 50.1 ps (estimate). The time buses to the ingress units
and the queues' floors end 9% nearer the west edge.

Supply and IR drop
------------------

On the derivative's die the cluster's pad rule (integration notes, Power)
would leave the top row of pads covering only 6 um and drop the east VSS
column, 12 VSS pads in place of 15. The derivative therefore states its own
place on the pad grid. VDD pads are centred at (3.9 + 50i, 11.56 + 50j) um
from its lower left corner, with VSS pads 25 um east of them as before:

- three rows at y 11.56, 61.56 and 111.56 um, the outer two over the queue
  bands (pads from 3.56 to 19.56 um and from 103.56 to 119.56 um),
- eight columns at x 3.9 + 25k um, four for each rail, centred on the die in
  both directions, the two edge columns covering 11.9 of their 16 um.

The cluster then puts the die's lower left corner at (21.1 + 50i,
13.44 + 50j) um on its pad grid. The 12 VDD and 12 VSS pads give 126 feed
points on each rail (144 and 135 in release 1.2), which
``flow/power_feeds.py --pad-origin`` writes into
``signoff/dawsonite_eva_compact.feeds.toml`` and
``make compact-check-feeds`` checks. The register files draw the same
26.4 mW on 16.5% less area.

===================================  ======  ======  =====  =====
source                               layout  corner  VDD    VSS
===================================  ======  ======  =====  =====
release 1.1, estimate at e34eb2d     placed  SS      2.46%  2.70%
release 1.1, run 7, sign-off         routed  TT      1.65%  1.40%
compact derivative, run 21 estimate  placed  SS      2.46%  3.03%
===================================  ======  ======  =====  =====

The worst VSS node is at core 0's queue macro in the north-west corner,
about 22 um west of the nearest VSS column, 0.03 points over the limit.
Release 1.1's routed layout read two thirds of its estimate on VDD and half
on VSS, which would put the derivative near 1.6% on each rail (estimate),
though the two are not directly comparable. Sign-off's ``ir`` is the first
figure we read on the first routed run.

Port budgets
------------

The budgets of Port timing are unchanged. The pins stay at the edge of the
logic that they serve, so the distance from a pin to its first register
changes little. The table gives release 1.2's worst port paths at SS in
the flow's timing of its routed layout, and the share of the block's part
that they use, derate included.

===========================  ============  ===========  ===========  ======
ports                        chip's share  block keeps  worst slack  in use
===========================  ============  ===========  ===========  ======
``ev_data``, ``ev_valid``    625 ps        529 ps       +378.5 ps    32%
``ev_credit``                625 ps        529 ps       +385.4 ps    31%
``trig_ack``                 610 ps        251 ps       +95.2 ps     64%
``trig_*`` out               610 ps        251 ps       +113.4 ps    57%
``reg_*`` in                 2.25 ns       2.45 ns      +2,188.5 ps  15%
``reg_*`` out                2.25 ns       2.45 ns      +2,352.7 ps  9%
===========================  ============  ===========  ===========  ======

We expect the derivative's port paths within a few picoseconds of these
(estimate), with the trigger inputs still the tightest.

Spare cells
-----------

The islands keep the contents and pitch of Spare cells, since the pitch
follows from the patch net's length and not from the outline. Every spare
is free, because release 1.2's change is in the netlist from synthesis.

=================================  ========================  ==========================
figure                             release 1.2               compact derivative
=================================  ========================  ==========================
tiles                              11 x 7 of 17.9 x 18.5 um  10 x 7 of 17.85 x 16.97 um
islands                            60                        64 (run 21)
cells                              1,692, 190.5 um2          1,818, about 206 um2 (run 21)
spare flops, uclk, evclk and rclk  55, 10 and 1              62, 14 and 1 (run 21)
=================================  ========================  ==========================

In release 1.2 the 15% rule left the 12 um port strips without islands. At
65% the strips hold logic, so an island starts at least 17 um from the north
and south edges (``SPARE_EDGE_CLEARANCE``). With up to 5 um for its spread,
no spare then comes within 12 um of them, as the floorplan check requires.

Pins
----

The pin script keeps each signal pin's edge, order, layer and size from
release 1.2's abstract (``PIN_ORDER``), scales its place along the edge with
the core and sets it on the nearest track, at least two tracks from the pin
before it. ``make check-abstract-order`` compares the result with the
abstract.

=====================  ====================  ====================
pins                   release 1.2           compact derivative
=====================  ====================  ====================
``ev_*``               x 12.59 to 188.56 um  x 11.63 to 171.28 um
west edge              y 32.17 to 101.68 um  y 29.68 to 93.47 um
``trig_*``, east edge  y 88.14 to 101.68 um  y 80.99 to 93.47 um
=====================  ====================  ====================

The west and east ranges now reach 2.5 um past the centre band. Sixteen
``scan_in`` pins stand level with the macros of cores 0 and 8 or their
keep-outs, and 13 ``trig_record`` pins with core 7's. Their wires cannot
run inwards on M4 across the macro, which obstructs M1 to M4.

What is tight
-------------

- VSS at the west queue macros, 3.03% in the estimate.
- The queue bands, which must also take the ingress inputs' hold cells
  (207 um2 of release 1.2's 361 um2).
- The trigger acknowledge paths, with 83 ps of hold buffers for shift mode
  in a trigger tile 22.31 um wide.
- The matchers' paths, among them release 1.2's worst uclk path (M2
  difference, +38.2 ps at sign-off), in tiles now 13.94 um wide.
- M4 and M6, at about 44% and 43% (estimate).

Outcome
-------

The first run (run 21) met every target with the outline, pins, floorplan, pad grid place
and spare settings above and release 1.1's flow otherwise unchanged, so no closure run
followed. Run 22, the clean sign-off with ``--record``, repeated it:

================================  ==================  ==================
figure                            release 1.2         compact (run 22)
================================  ==================  ==================
setup, functional, SS             +38.2 ps            +49.1 ps
hold, FF (worst mode)             +9.7 ps             +8.7 ps (shift)
hold cells                        3.59%               3.17%
SLVT share                        4.2%                3.7%
uclk latest arrival, skew         261 ps, 33.2 ps     253 ps, 30.9 ps
time-base skew, uclk and evclk    37.6 ps, 50.1 ps    36.9 ps, 47.0 ps
static IR drop                    1.65%               1.73%
standard cells, final             10,063 um2          10,048 um2
utilization, final (sign-off)     59.0%               70.9%
================================  ==================  ==================

The denser placement shortened the matchers' paths, whose difference and bucket stage
gained 20 ps at SS, and the worst setup path is now the counter store's read-modify-write
loop. The trigger acknowledge registers sit within 4 ps of their clock's mean arrival in
both modes (2.0 ps ahead in functional mode, 3.1 ps ahead in shift, at SS), so the shift
hold padding on ``trig_ack`` leaves 110 ps of setup. The VSS estimate at the north-west queue
macro came out at 1.73% routed. The run record is ``runs/010_compact_derivative.rst``.
