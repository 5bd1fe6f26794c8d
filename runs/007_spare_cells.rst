=============================
Spare cells and release 1.1
=============================

Release 1.1 adds islands of spare cells to the layout of release 1.0, on the frozen outline
and with the RTL unchanged. Run 11 is the clean ``make signoff SIGNOFF_ARGS=--record`` of
commit ``87798d3``, which gave SIGNOFF PASS, and run 12 the release from a clean checkout
of commit ``5ac82e9``, which gave SIGNOFF PASS with the release bars.

Spares as placed
================

The placement script cuts the core into 11 x 7 tiles of 17.9 x 18.5 um and puts an island
in each tile whose placed logic covers at least 15% of its free area (block specification,
Spare cells). 60 of the 77 tiles qualified. The 17 without an island are the tiles over
the queue macros and along the north and south edges, where the tiles hold 0 to 14% logic.

===========  =====  ========  =========================
cell         count  um2       per island
===========  =====  ========  =========================
NAND2x1      240    21.00     4
NOR2x1       240    21.00     4
NAND3x1      60     9.62      1
NOR3x1       60     9.62      1
INVx2        240    14.00     4
AOI21x1      60     7.00      1
OAI21x1      60     7.00      1
AOI22x1      120    17.50     2
OAI22x1      120    17.50     2
XOR2x1       60     10.50     1
XNOR2x1      60     10.50     1
BUFx2        120    8.75      2
BUFx4f       60     7.00      1
SDFHx1       66     24.06     1 or 2
TIELOx1      126    5.51      2 or 3
all          1,692  190.53    28 to 30
===========  =====  ========  =========================

By domain, the spare flops are 55 on uclk, 10 on evclk and 1 on rclk. 49 islands are uclk
alone, 5 evclk alone (the tiles in the north and south bands between the queue macros), 5
hold a uclk and an evclk flop, and 1 a uclk and an rclk flop (the register port's tile,
x 64, y 66 um). The 190.5 um2 are 1.89% of the standard-cell area.

Every spare kept its cell and place from placement to the final layout (1,692 fixed
instances in both DEFs). The spare flops sit on leaves of their trees, with clock arrivals
of 232 to 259 ps on uclk at SS, inside the registers' spread. The worst clock slew of the
run at TT, 35.4 ps against 60, is at the clock pin of ``spare_c5r1_flop_uclk_0``.

Before and after
================

Run 9 is release 1.0's sign-off; run 11 the same flow with the spares. Figures are sign-off's
unless the last column names an own check.

=============================  ================  ================  =================
figure                         run 9             run 11            source
=============================  ================  ================  =================
cells, final layout            62,238            63,163            sign-off
standard-cell area             9,934.9 um2       10,063.1 um2      sign-off
spare cells                    0                 1,692, 190.5 um2  utilization
utilization, final             58.0%             58.5%             sign-off areas
setup, func SS                 +38.6 ps          +38.2 ps          sign-off
setup, shift SS                +4.30 ns          +4.27 ns          sign-off
hold, func FF                  +7.1 ps           +9.7 ps           sign-off
hold, shift FF                 +7.1 ps           +9.7 ps           sign-off
hold cells                     5,315, 3.88%      4,942, 3.59%      hold-buffers
uclk latest / skew, SS         251 / 21.7 ps     261 / 33.2 ps     clock-tree
evclk latest / skew, SS        204 / 14.6 ps     208 / 8.7 ps      clock-tree
static IR drop, VDD            1.65%             1.65%             sign-off
wire length                    548,516 um        544,022 um        sign-off
global-route overflow          44 tracks         22, then 4        route stage
router markers                 0                 0                 sign-off
=============================  ================  ================  =================

Legalization settled the islands among the placed logic, so every later stage started
from a slightly different placement, and the clock tree and the hold repair came out
differently. Hold at FF rose by 2.6 ps, with 373 fewer hold cells. uclk skew grew from
21.7 to 33.2 ps, within the 80 ps limit. Its extremes are queue head registers of the south
band (cores 10 and 11 on the earliest leaf, cores 14 and 15 on the latest), not spares: the
tree builder balanced those two leaves less closely in this placement. The final
utilization counts every cell and macro over the core. The overflow is against the adjusted
capacity, first after the first global route and then after repair.

Run 11
======

Commit ``87798d3``, a clean ``make signoff SIGNOFF_ARGS=--record``::

    PASS  rebuilt      8 of 8 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dawsonite_eva: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals check now holds the die to the frozen outline (26,952 um2 against at most
26,953), and ``rebuilt`` compares the spare-cell list with the others. No spare needed an
entry in the structure, equivalence or crossing checks. Every own check passed after it:
utilization, clock-tree, irq-skew, timebase-skew, slvt-share, hold-buffers, clock-slew,
irq-latency, xprop, scan-shift, abstract and abstract-timing. The abstract-timing check
found every port within 6.7 ps of flat timing (setup at ``ev_data[293]``, func SS,
tolerance 12.5 ps) and every early figure within 2.5 ps.

Worst paths of run 11::

    =====  ======  =====  ====================  ========  ==========================================  =================================================
    mode   corner  check  clocks                slack ps  startpoint                                  endpoint
    =====  ======  =====  ====================  ========  ==========================================  =================================================
    func   SS      setup  evclk to evclk        +151.5    u_timebase.u_sync_evclk.stage2[39]$_DFF_P_  u_timebase.evclk_time[0]$_DFF_P_
    func   SS      setup  uclk to uclk          +38.2     g_match[1].u_matcher.m1_last[20]$_DFF_P_    g_match[1].u_matcher.m2_addr[1]$_DFF_P_
    func   SS      hold   uclk to uclk          +34.9     g_port[2].u_queue.head1[44]$_DFFE_PP_       u_tree.g_node[9].u_node.floor_stamp[34]$_DFFE_PP_
    func   FF      setup  uclk to uclk          +194.0    trig_ack[2]                                 u_trigger.ack[2]$_DFF_P_
    func   FF      hold   evclk to evclk        +9.7      u_timebase.evclk_time[29]$_DFF_P_           u_timebase.u_sync_evclk.stage2[28]$_DFF_P_
    func   FF      hold   uclk to uclk          +9.8      g_match[0].u_matcher.add_delta$_DFFE_PP_    g_match[0].u_matcher.m1_inc[0]$_DFF_P_
    shift  SS      hold   scan_clk to scan_clk  +15.8     scan_in[14]                                 g_match[2].u_matcher.g_entry[4].stamp[0]$_DFF_P_
    shift  FF      hold   scan_clk to scan_clk  +9.7      u_timebase.evclk_time[29]$_DFF_P_           u_timebase.u_sync_evclk.stage2[28]$_DFF_P_
    =====  ======  =====  ====================  ========  ==========================================  =================================================

The hold report by domain::

    domain  cells  area_um2  share_pct  SS  FF    SS+FF  none
    uclk    1211   82.14     0.82       0   1152  52     7
    evclk   2591   207.08    2.06       0   1271  963    357
    rclk    50     3.12      0.03       0   49    1      0
    scan    1090   68.91     0.68       2   1068  19     1
    all     4942   361.25    3.59       2   3540  1035   365

Release 1.1: run 12
===================

Release 1.1 is commit ``5ac82e9``, which adds run 11's record and documents to the design of
``87798d3``. From a clean checkout of it, beside the locked limits, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt every stage to GDS and the views, ran the whole sign-off
with the release bars, then the own checks::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dawsonite_eva: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, and every sign-off figure equals run 11's but the bench's run time,
since the flow repeats exactly at a fixed thread count. The reports of the utilization,
clock-tree, hold-buffer, time-base and abstract-timing checks are the same as run 11's line
for line. Nothing is pending.

Not applicable: ``frozen`` (no ECO on a frozen database), ``antenna`` (the kit states no
antenna rules), ``levels`` (one flat level) and ``faults`` (no project-specific fault is
listed).

The bench in four states
========================

Running the bench list in the four-state simulator, which the sign-off does not do, showed
all twelve runs failing in release 1.0's bench. Five ring-buffer lookups indexed with a size
cast of a signed count, such as ``stamp_history[3'(edge - 3)]``, which keeps the sign and
reads an invalid index as 0. Verilator reads the raw bits, which is what the bench meant,
so sign-off's runs passed. The indexes are now unsigned differences (commit ``87798d3``),
Verilator's results are unchanged, and all twelve runs pass in four states. CI now runs the
list in four states (``make bench-four-state``, about ten seconds) with a self-test on the
time-pipeline reset fault. The RTL was not at fault.

Not run: the proofs and the picture targets, which are outside ``make signoff``; CI runs
the proofs on every landing.
