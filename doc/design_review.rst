=========================
Dawsonite-EVA plan review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Row 18 was found by the bench and reviewed
the same way, because its fix changes the merge tree. Row 19 is the register port's change of
release 1.2, and row 20 was found by its handshake proof. Rows 21 to 25 come from the review of
the 1,200 MHz grade's plan, before its first run. Rows 26 to 30 come from the review of the
compact derivative's plan, before its first run. Each row is
a case that failed the plan as it stood, the fix that the specification now
carries, and the bench run or layout check that covers it. Run names are the
bench's plusargs (``test=NAME``).

=====  ===============================================================  ========  ==============================================================  ===========================
#      failing case                                                     severity  fix                                                             covered by
=====  ===============================================================  ========  ==============================================================  ===========================
1      Four matchers with overlapping selectors and a threshold of 1    high      One record per event at the interrupt's latency, with a         test=triggers
       each cross on one B event. Four records a cycle into a                     crossing bit per matcher. No record queue.
       16-entry queue with one output fill it in five cycles, and
       records are lost since ``trig_record`` has no ready.
2      A core holding the oldest events wins three cycles in a row,     high      A leaf is empty only with equal pointers, no read in flight     test=idle_horizon
       its head buffer is briefly empty, the leaf shows a floor, and              and an empty head buffer. A refilling leaf shows nothing.
       a younger event of another core leaves the root first.                     The head buffer is one entry deeper than the refill latency.
3      An evclk reset at minimum length clears a Gray write pointer     high      Each reset crosses as a level. A side holds while its own or    test=reset_alone,
       through five bits at once, the read side resumes on a mixed                the peer's reset is asserted, and the minimum length covers     test=reset_together
       sample and overruns. With both resets together the pointers                the round trip.
       keep random values.
4      A toggle handshake on the register port replays a request after  high      Four-phase level handshake, all zero when idle and in every     test=reset_alone,
       a uclk reset, acknowledges a new one unexecuted, and an rclk               reset. A request not yet acknowledged executes after a uclk     test=reset_together
       reset alone makes a phantom request.                                       reset; one already acknowledged is not repeated (row 19).
5      Last-A stamps without a valid bit pair a B after reset with a    high      Valid bit per entry, cleared by reset and by every matcher      test=wrap,
       stamp of 0, alias after 2^40 steps, and pair the old A ID with             register write, and an ageing sweep.                            test=reset_alone
       a new B after reprogramming.
6      An acknowledge of trigger A clears the interrupt while trigger   medium    Pending count per core, saturating with a sticky overflow.      test=triggers
       B for the same core is still unacknowledged.
7      A counter readout that steals a merge cycle every 16 drops the   high      Readout only in cycles without an update, with the              test=workload,
       merge to 975 per 1,000 cycles, and a read meeting a write of               same-address forward, never stalling the merge.                 test=readout
       the same word on one edge is undefined.
8      Advancing the macro clocks for hold spreads the arrivals to 85   high      Skew over register clock pins, macro clock pins in a window     own skew and hold checks
       to 90 ps, over the 80 ps skew limit. Without it, 1,570 macro               of their own, HB delay cells first, hold budget by source.      (run 5: 32.4 ps, 6.06%)
       inputs need about 30 ps of hold each.
9      Static IR drop near 3% with one feed point per bump at 1.9       high      Feed pitch fixed in the integration notes, fed at the M9        sign-off ir (run 5:
       W/mm2 (estimate).                                                          strap under each pad, mesh sized for 2%.                        2.72%)
10     uclk insertion delay of 370 to 390 ps with an LVT tree, the      medium    SLVT clock buffers, muxes and gates, gates at the leaves,       own insertion check
       root mux and a gate (estimate).                                            trunks on M5 to M7 with a wide rule.                            (run 5: 244 ps mean)
11     With ``scan_en`` held at 1 the timer passes no edge through      medium    The flow's constraints leave ``scan_en`` free. Only the         sign-off slack in shift
       the clock gates, so shift hold behind them is never repaired.              sign-off shift constraints hold it at 1.                        (run 5: +2.8 ps at FF)
12     Chains stitched by location alone cross clock domains in every   medium    Stitch within one domain at a time, end no chain on a           own floorplan and scan
       tile, can end on a synchronizer's first stage, and a chain hop             synchronizer's first stage, bound func-mode hops.               check, sign-off crossings
       is unbounded in func mode.                                                                                                                 (run 5)
13     The ageing sweep compared stamps with uclk time. An A event      high      Age against the merged time, the stamp of the latest root       test=idle_horizon
       that the horizon holds back is already older than the window               item.
       when it is stored, and is cleared before its B arrives.
14     A uclk reset zeroed the time pipeline. Floors of 0 - horizon     high      The time synchronizers and pipelines have no reset, so the      test=reset_alone
       are far in the future of live stamps modulo 2^40, lose every               time is live in the first cycle after a reset.
       compare, and block other cores for minutes.
15     A readout in a matcher updating every cycle never finds a free   high      The readout waits at most 64 cycles and then returns busy. A    test=readout
       slot, holds the register port, and a later acknowledge is                  waiting readout is abandoned when its request falls, and the
       taken for the next request.                                                rclk side starts nothing until the acknowledge is low.
16     Cores leaving reset a few cycles after the block miss credit     medium    Cores leave reset within 8 evclk cycles of the block, which     test=reset_alone
       pulses, which are then lost until the next evclk reset.                    waits 16 cycles before its first credit.
17     An rclk reset clears the request word while the uclk side is     high      The request word is not reset and is loaded only when a new     test=reset_together
       executing it, so a wrong value is written.                                 request starts with the handshake idle.
18     One core sends at its full rate of one packet per evclk cycle    high      Floors become bounds held in a register at each node and never  test=idle_horizon,
       while the others are idle. Floors queued as items in the node              enter a buffer, so only events take the tree's one item per     test=saturate,
       buffers win every tie against the busy core and take most of               cycle.                                                          test=triggers
       the tree's slots, so the merge passes 709 of the 750 events
       offered per 1,000 cycles and the core runs out of credits.
19     A uclk reset after the uclk side has acknowledged a request,     high      The uclk side keeps its acknowledge through a uclk reset while  test=reset_alone (1.2
       with ``reg_req`` still high, clears the acknowledge.                       the request level is seen (release 1.2, metal-only on two       bench), handshake proofs,
       ``reg_ack`` falls ahead of ``reg_req``, against the four-phase             spares). An executed request is not repeated, and the reset     runs 14 and 15
       rule, and the request executes again. A SNAPSHOT write then                clears the effect of an executed write.
       captures the counts since the reset, and a master that takes
       the fall of ``reg_ack`` as the end of its request starts the
       next one.
20     A counter read withdrawn while it waits completes in the two     medium    The master keeps ``reg_req`` low for two rclk cycles after a    handshake proof (held
       uclk cycles that the withdrawal takes to cross. Its acknowledge            request that ends without ``reg_ack``. The RTL is unchanged,    acknowledge, with that
       is still in the rclk synchronizer when a new request starts,               since the fix would need more than a metal-only change.         pause)
       which takes it: ``reg_ack`` rises before the new request has
       executed and falls with ``reg_req`` high.
21     The trigger budget set at 65% of the 833.3 ps period, 541.7 ps,  high      The grade keeps 610 ps input and output delay with the 50 ps    sign-off slack and port
       leaves the cluster 68 ps short on every trigger output and on              minimum (73.2% of the period). The block's share of about 155   skew, runs 16 to 20
       ``trig_ack``, because the distributor's distance across the                ps is derived in the specification (1,200 MHz grade, Trigger
       cluster does not shrink with the clock.                                    port budget).
22     Nothing bounds the grade's size. A netlist synthesized 6%        medium    The grade is held at release 1.1's 54% by the same floorplan    check-floorplan in the
       larger either fails the floorplan check (54% within 2 points)              check. Speed comes from threshold voltage and sizing after      grade's CI lane, runs 16 to
       or loosens a check that release 1.1 shares.                                placement.                                                      20
23     The landing checks already take 21 minutes one after another,    medium    Each step was timed on a clean clone, and the checks run in     CI on a clean clone, 6.9
       and the grade's flow, early sign-off and equivalence add about             six lanes side by side, with the grade's coverage and mutants   minutes (README, Using the
       8 minutes more, with its coverage and mutants left out.                    in its lane.                                                    repository)
24     The grade's views beside release 1.2's collide: the flow writes  medium    The grade's views go in ``views/1200`` under the same cell      sign-off ``rebuilt`` of
       fixed names, and release 1.2's ``rebuilt`` globs over                      name. The LEF, Liberty, SDC, spare list and hold report are     both configurations, runs
       ``views/*.lef`` and the others would take them in.                         committed; GDS, netlist and SPEF are built, not committed.      19 and 20
25     Releasing the grade with misses listed fails, since a release    high      Release 1.3 is cut only with SIGNOFF PASS under ``--release``   release run 20
       run with an open item fails, and without ``--release`` a layout            for both configurations. A grade that misses after three
       that meets 1,140 MHz would ship as 1,200 MHz.                              attempts stays on main with the clock that its worst path
                                                                                  supports.
26     The die-area goal was derived from the RTL freeze's scan         high      The outline is fixed at a core of 178.470 x 118.800 um. The     sign-off goals
       netlist. Deriving the outline again from a new synthesis, which            floorplan check judges a new netlist at 65% within its band of  (``die_area_um2``), make
       is 89 um2 larger for the 1,200 MHz grade's, gives a 179.60 um              2 points.                                                       compact-check-floorplan
       core and a 22,645 um2 die, over the 22,550 um2 goal.
27     On the smaller die the cluster's pad rule leaves the top VDD     high      The derivative states its place on the pad grid, generates its  make compact-check-feeds
       and VSS row covering 6 um and drops the east VSS column (15 VSS            own feeds file, runs make compact-check-feeds in its landing    and its self-test, make
       pads to 12), at the same power on 16% less area. The feeds file            lane and reads the early IR estimate before the first routed    compact-ir-estimate,
       shared with release 1.2 holds points off the new die.                      run.                                                            sign-off ir
28     The released 1,200 MHz grade was guarded only by a placement     medium    make signoff holds the grade's final DEF to the hash of a       make check-grade-final and
       hash and its figures, and sign-off's record lets figures move              build of release 1.3's commit, seen failing on a moved cell,    check-grade-place, with
       by 2%, so a change to a shared routing script would reroute the            beside the placement hash in the landing checks.                their self-tests
       released grade unnoticed.
29     If 65% does not close, leaving the derivative inside make        high      In that case the derivative's sign-off moves to a target of     release run 23 (all three
       signoff with pending rows makes every later release run fail,              its own outside make signoff.                                   passed, none open)
       since ``--release`` allows nothing open.
30     The power hand-off would have said that the macros' share came   medium    The macro share is stated as the model's part plus the added    integration notes, Block
       from the register-file models, but sign-off adds each macro's              26.4 mW (29.7 mW for the grade), with figures from the          power (runs 19, 22, 23)
       ``macro_mw`` on top of the model's power. A cluster reading it             ``--record`` run that the release run repeats.
       would add 26.4 mW per block again (317 mW over twelve blocks),
       and a release commit cannot hold figures from a run made on
       itself.
=====  ===============================================================  ========  ==============================================================  ===========================

Lesser points taken into the specification without a row: pairs may be
formed across cores, which is why the merge is in timestamp order; the count
delta and flags are used; the bucket is clamped to 31; counter stores are
swept to zero after a uclk reset; the horizon is 16 bits and written only
with traffic stopped; an rclk reset leaves the queues alone; a packet without
a free slot is dropped and counted; counter writes are full words with the
mask pins tied; the area estimate uses 0.1 um2 for a logic cell.

One point raised was not a fault. The shift-mode port budgets of 5 ns do not
touch the trigger budgets, which apply in functional mode only.
