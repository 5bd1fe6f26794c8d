=====================================
Metal-only change and release 1.2
=====================================

Release 1.2 changes the register port's acknowledge on release 1.1's layout, in the metal
layers alone, on two spare cells. Run 13 was the first clean ``make signoff`` of the change
and stopped in the equivalence step, run 14 is the clean ``make signoff
SIGNOFF_ARGS=--record`` that gave SIGNOFF PASS, and run 15 the release from a clean checkout
with the release bars.

The change
==========

In release 1.1 a uclk reset cleared the uclk side's acknowledge. A reset that came after the
uclk side had executed a request, while ``reg_req`` was still high, therefore dropped
``reg_ack`` ahead of ``reg_req`` and executed the request a second time after the reset. A
four-phase master never expects the acknowledge to fall before its request, and the
interface specification had documented the drop and the repeat as a conflict row. The fix
keeps the acknowledge through a uclk reset while the synchronized request level is seen::

    acknowledge <= acknowledge & request_seen;    // in the uclk reset branch, was 1'b0

A request that the reset meets before its acknowledge still executes after the reset. One
that the uclk side has acknowledged is not repeated, so the reset clears the effect of an
executed write, and ``reg_ack`` can rise while uclk is in reset. The design review table
has the finding as row 19.

rtl/ and the flow stay as release 1.1 built them. ``eco/register_ack.patch`` and
``eco/bench.patch`` are applied to a copy by ``make eco-sources``, which the ECO sign-off
configuration reads as the design.

The patch
=========

``make eco-cones`` compares the base synthesized netlist with the synthesized new RTL, with
every register and macro cut, and proves each register input, macro input and port equal or
finds a counterexample::

    differ u_regs.acknowledge/D when u_regs.acknowledge/QN=0 u_regs.u_request_sync.stage2/QN=0 u_uclk_rst_sync.stage2/QN=0
    cones: 1 differ, 32509 equal, 0 only in one netlist

The changed cone is the acknowledge's next state, which gains the acknowledge held while the
request level is seen. Both registers give QN only, so ``eco/register_ack.tcl`` writes it as
an OAI21 of the two QN nets and the inverted base next state. ``make eco-metal`` first checks
that the rebuilt base DEF hashes as run 12's, then takes the nearest free spares of those
cells to the acknowledge register:

==========================  ======================  ========  =============  =================================
gate                        spare                   cell      distance (um)  inputs
==========================  ======================  ========  =============  =================================
acknowledge_next_base_low   ``spare_c3r3_inv_3``    INVx2     10.9           base next state (``_052413_``)
acknowledge_next            ``spare_c3r3_oai21_0``  OAI21x1   10.1           acknowledge QN (``_014409_``),
                                                                             request_seen QN (``_014410_``),
                                                                             the inverter's output
==========================  ======================  ========  =============  =================================

The distance is from cell centre to the register's centre, x plus y. Island c3r3 sits in the
register port's tile. The spares' inputs left the island's tie nets, and the OAI21 now drives
the register's D pin. No cell was added, moved, resized or removed, hold buffers and fill
included, and no spare flop was used, so the scan chains are those of release 1.1.

Seven nets changed: the two new ones, the base next state (which lost the D pin and gained
the inverter), the two QN nets (a new branch each) and the island's two tie nets (which lost
four pins). A scratch router session read the patched DEF, turned the wires of the other
63,836 nets into fixed special wiring, and routed the seven on M2 and M3 within 10 s with no
violation. The router kept every wire that those nets already had, trimmed the branches to
the pins that they lost, and added the branches to their new pins, about 30 um in all.
``flow/eco_splice.py`` put the seven nets back into the patched DEF.

The masks that change are M1, V1, M2, V2 and M3. M1 changes only by the landing pads of the
new and removed V1 vias on the cells' pins, which every new connection needs. The layers from
V3 up are release 1.1's.

First attempt
-------------

The first version of the stage destroyed the wire of every net that lost a pin and routed it
again. The frozen check then failed on three layers::

    fail layer/M1: 6 changes: _014409_ (VIA12 new at 70.659 67.149), _052413_ (VIA12 new at 69.633 66.735), ...
    fail layer/V3: 1 changes: spare_c3r3_tie_1_net (VIA34 gone from 73.737 67.02)
    fail layer/M4: 1 changes: spare_c3r3_tie_1_net (VIA34 gone from 73.737 67.02)

The island's tie net reached across the island through one M4 jumper, which the new route on
M2 and M3 did without. Keeping every wire, so that the router only trims the stubs to the
lost pins, left V3 and M4 alone. M1 left the list of held layers, since a V1 via has pads on
M1.

Timing of the patched path
==========================

The flow's timer on its own extraction, at the acknowledge register's D pin:

========================  ========  ========  =========================================
check                     before    after     worst path after
========================  ========  ========  =========================================
setup, func SS            +444.5    +397.6    ``count_req[3]`` through both spares
hold, func FF             +44.6     +39.0     acknowledge QN through the OAI21
setup, shift SS           +9235.2   +9188.2
hold, shift FF            +44.6     +39.0     acknowledge QN through the OAI21
========================  ========  ========  =========================================

The two gates and their wire cost 47 ps of setup on a path with over 400 ps to spare. The
acknowledge now reaches its own D pin through one gate, which sets the new hold path.

Against run 11
==============

Run 11 is release 1.1's sign-off. Figures are sign-off's unless the last column names an own
check.

==========================  ===================  ===================  =================
figure                      run 11               run 14               source
==========================  ===================  ===================  =================
cells, final layout         63,163               63,163               sign-off
cells added, removed,       (none)               0, 0, 0, 0           frozen
moved, resized
nets rerouted               (none)               7                    frozen
setup, func SS / FF         +38.2 / +194.0 ps    +38.2 / +194.0 ps    sign-off
setup, shift SS             +4.27 ns             +4.27 ns             sign-off
hold, func SS / FF          +32.4 / +9.7 ps      +32.4 / +9.7 ps      sign-off
hold, shift SS / FF         +15.8 / +9.7 ps      +15.8 / +9.7 ps      sign-off
hold cells                  4,942, 3.59%         4,942, 3.59%         hold-buffers
uclk latest / skew, SS      261 / 33.2 ps        261 / 33.2 ps        clock-tree
evclk latest / skew, SS     208 / 8.7 ps         208 / 8.7 ps         clock-tree
irq register skew           0.2 ps               0.2 ps               irq-skew
static IR drop, VDD         1.65%                1.65%                sign-off
wire length                 544,022 um           544,053 um           sign-off
router markers              0                    0                    sign-off
==========================  ===================  ===================  =================

Nothing moved beyond the patched path: the worst paths of every scene are release 1.1's, and
hold at FF stays at +9.7 ps in both modes.

.. image:: eco_patch.png

The patched area (``make eco-picture``): the seven nets in colour over the M1 to M3 wiring,
and the two spares (top left) and the acknowledge register (bottom) outlined. ``_014410_``,
the request level's QN, comes from the synchronizer about 27 um north.

Tests
=====

- The held-request phase of ``test=reset_alone`` (``eco/bench.patch``) places a
  minimum-length uclk reset at 15 points of the handshake for six accesses each, and a
  counter read that a reset meets while it waits. All 12 runs pass on the patched copy in
  Verilator and in four states; on release 1.1's acknowledge the reset_alone run fails in
  that phase (a SNAPSHOT write taken again after the reset).
- The four-state bench powers on in all six release orders of the resets and once with all
  three together; no control output is unknown (own check xprop).
- Two proofs in ``tb/proofs`` (``make eco-proofs``): ``reg_ack`` never falls while ``reg_req``
  is high, and an acknowledged request is not executed again. Both prove on the patched
  copy and fail on release 1.1 (frames 37 and 14). The first needs a pause of two rclk
  cycles after a request that ends without ``reg_ack``, which is now an interface rule
  (review row 20).
- Sign-off's mutant draw on the patched copy drew no mutant on the changed line. The
  project's own three mutants of it are killed, two by the held-acknowledge proof and one by
  the bench (``make eco-mutant-tests``). The draw's new survivor 91 (the reply captured
  again while ``reg_ack`` is high) is proved equal at the ports under the interface rules,
  and the proof fails without the pause (``make eco-mutant-proofs``).

Runs 13 and 14
==============

Run 13, a clean ``make signoff`` of commit ``bc2f4f4``, rebuilt the base, passed the base
check and the changed-cone check, patched the layout and built its views, and then stopped in
``make eco-equivalence``. The patched netlist was equal to the new RTL, and release 1.1's
netlist was not equal to it, as required, but the step also required the checker to name
``reg_ack`` as the first differing output, and this time it named an address input of a
counter store, which the acknowledge reaches through the readout. The step now requires the
NOT-EQUIVALENT verdict alone, and ``make eco-cones`` tells where the netlists differ. An
earlier start of the same run stopped in the routing session, because a script was edited
while it ran; it decided nothing and has no row.

Run 14 is the clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``941f8e7``::

    eco-base-check: PASS, the rebuilt base DEF equals release 1.1's (f09e0fba726380b1993bd3ec30cf32c8e0100b7a7751407c1280b0eb1a95a59f)
    eco-cones: PASS, only the next state of u_regs.acknowledge differs
    eco-equivalence: the base netlist differs from the new RTL, as it must
    PASS  frozen       17 of 17 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  goals        7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dawsonite_eva_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes in ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and each of V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 7, which the ECO's own goals bound. Every own check passed on the
patched layout: utilization, clock-tree, irq-skew, timebase-skew, slvt-share, hold-buffers,
clock-slew, irq-latency, xprop (six release orders and all together), scan-shift, abstract
and abstract-timing. Their reports equal run 12's line for line but for the layout's name
and two abstract-timing figures that moved by 0.1 ps. The mutant check counted survivors 7
and 12 (all), 91 and 100 (control), against bars of 26 of 30 and 14 of 20.

Not applicable: ``antenna`` (the kit states no antenna rules), ``levels`` (one flat level),
``faults`` (no project-specific fault) and ``record`` (written, not compared, with
``--record``). Not run by ``make signoff``: the proofs, the cone self-test and the pictures,
which CI or their own targets run.

Release 1.2: run 15
===================

Release 1.2 is commit ``9e29e5a``, which adds run 14's record and documents to the design of
``941f8e7``. From a clean checkout of it, beside the locked limits, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.1's layout, checked it against run 12's, made the
metal-only change and its views, proved the patched netlist equal to the new RTL, ran the
whole sign-off with the release bars, then the own checks::

    eco-base-check: PASS, the rebuilt base DEF equals release 1.1's (f09e0fba726380b1993bd3ec30cf32c8e0100b7a7751407c1280b0eb1a95a59f)
    eco-cones: PASS, only the next state of u_regs.acknowledge differs
    eco-equivalence: the base netlist differs from the new RTL, as it must
    PASS  lock         1 of 1 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       17 of 17 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dawsonite_eva_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed, and the reports of the utilization, clock-tree, irq-skew,
timebase-skew, slvt-share, hold-buffer and abstract-timing checks equal run 14's line for
line, since the flow repeats exactly at a fixed thread count. The checkout stayed clean (no
file that the run rewrites, ``runs/signoff.csv`` or ``views/`` among them, changed). Nothing
is pending. Not applicable: ``antenna``, ``levels`` and ``faults``, as in run 14.
