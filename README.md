# Dawsonite-EVA

Dawsonite-EVA is the cross-core performance event aggregator of one 16-core cluster. It
takes 24-bit event packets from the 16 cores on evclk, stamps each with the chip's 40-bit
time base, queues them in one two-clock 64x64 register file per core, merges the queue
heads in timestamp order through a 16-leaf tournament tree on uclk (1,066 MHz), counts
correlated event pairs in `N_MATCH` = 4 matchers with 128x64 counter stores, and raises a
precise interrupt with a 32-bit record at the originating core when a count crosses its
threshold. Thresholds, windows and counter readout go through a request/acknowledge
register port on rclk. It is one flat ASAP7 block, signed off at SS and FF in the
functional and scan shift modes. A second grade lays out the same RTL for uclk at 1,200 MHz
in the same outline and with the same pins, so that either fills one slot of the cluster, and
a compact derivative lays it out at 1,066 MHz in an outline 16.5% smaller, at 65% utilization,
with the same pins in the same order on each edge.

![Routed block](runs/routed.png)

The routed block with its clock trees: uclk (yellow) from the south pin, evclk (cyan) from
the north pin to the queue tiles, rclk (magenta) and the scan clock (red) from the west,
over the M1 to M7 signal wiring; the M8 and M9 supply mesh is left out. The queue macros of
cores 0 to 7 lie in the north band and those of cores 8 to 15 in the south band, and the
four counter stores stand east of the centre. `runs/placed.png` shows the placed cells
coloured by unit, with the spare islands as white squares. The picture is the 1,066 MHz
grade's; the 1,200 MHz grade's layout, with the same macros and trees, is
`runs/grade_1200_routed.png`, and the compact derivative's is `runs/compact_routed.png`.

## Release 1.4

Release 1.4 is commit `15b047b`. It adds the compact derivative to release 1.3: release 1.2's
RTL (rtl/ with the patch set in `eco/`) laid out again at 1,066 MHz in a 3:2 outline at 65%
utilization at the floorplan, a die of 182.790 x 123.120 um (22,505 um2, 16.5% under release
1.2's), for a denser cluster floorplan. Its clocks, port budgets, macro power and limits are
release 1.2's but for the die area. Every signal pin stands on release 1.2's edge, in release
1.2's order along it, on its layer and at its size, scaled along the edge with the core. The
block must sit at a stated place of the cluster's pad grid, and its views are in
`views/compact/` under the same cell name (integration notes, Compact derivative). The first
run with the new outline, pins, floorplan and spare settings met every target, with release
1.1's flow otherwise unchanged (`runs/010_compact_derivative.rst`).

All three layouts are released:

| layout | uclk | die | sign-off configuration | views |
|---|---|---|---|---|
| release 1.2, 1,066 MHz | 937.5 ps | 201.258 x 133.920 um | `signoff/dawsonite_eva_eco.toml` | `views/` |
| 1,200 MHz grade | 833.333 ps | 201.258 x 133.920 um | `signoff/dawsonite_eva_1200.toml` | `views/1200/` |
| compact derivative | 937.5 ps | 182.790 x 123.120 um | `signoff/dawsonite_eva_compact.toml` | `views/compact/` |

From a clean checkout of the release commit, `make signoff SIGNOFF_ARGS=--release` rebuilt
release 1.1's layout, passed its base check, carried release 1.2's change, and gave
**SIGNOFF PASS** for all three configurations: `signoff/dawsonite_eva_eco.toml` with 31
checks passed, its frozen check against release 1.1's layout among them,
`signoff/dawsonite_eva_1200.toml` with 30 and `signoff/dawsonite_eva_compact.toml` with
30, each with `rebuilt`, `record` and `goals`. Every own check passed on all three
layouts, the pin order check of the derivative among them (run 23 in `runs/runs.rst`, record
`runs/010_compact_derivative.rst`). The grade's final DEF equalled release 1.3's build. Release
1.4 changed scripts that the released layouts share only where their results stay the same,
as the hashes of release 1.1's placement and of the grade's placed and final layouts show.
Later commits change documents and run records, hold the derivative's own placed and final
DEFs to hashes of its released build, and run the landing checks' lanes on two threads each;
none changes a layout or a sign-off result.

Block power at the workload, measured by sign-off at TT in functional mode from the bench's
sustained workload (integration notes, Block power), in the record runs that the release run
repeated:

| layout | run | total | clock | sequential | combinational | macro: models + specification's power | leakage |
|---|---|---|---|---|---|---|---|
| release 1.2 | 19, 20, 23 | 153.4 mW | 6.4 mW | 12.8 mW | 1.9 mW | 105.9 + 26.4 mW | 2.7 mW |
| 1,200 MHz grade | 19, 20, 23 | 167.4 mW | 7.1 mW | 14.0 mW | 2.1 mW | 114.5 + 29.7 mW | 2.7 mW |
| compact derivative | 22, 23 | 153.4 mW | 6.4 mW | 12.8 mW | 1.9 mW | 105.9 + 26.4 mW | 2.7 mW |

The totals already hold the specification's macro power, which the cluster must not add again.
The register files' models are typical-only, so these figures are estimates.

What the release leaves open is listed under Known weaknesses below, chiefly the acceptance of
the abstracts by the cluster owner, the grade's thin setup margin on the trigger acknowledge
input, and the derivative's pad grid place, which the parent must take.

The previous releases are 1.3, commit `0c99361` (run 20, record `runs/009_1200_grade.rst`),
the 1,200 MHz grade; 1.2, commit `9e29e5a` (run 15, record `runs/008_metal_only_change.rst`),
the metal-only change of the register port; 1.1, commit `5ac82e9` (run 12, record
`runs/007_spare_cells.rst`), with the spare cells; and 1.0, commit `beb69cb` (run 10, record
`runs/006_hold_and_release.rst`). Each builds from its own commit.

### Release 1.3

Release 1.3 is commit `0c99361`. It adds the 1,200 MHz grade to release 1.2: release 1.2's
RTL (rtl/ with the patch set in `eco/`) laid out again for uclk at 833.333 ps, in release
1.1's outline and with every pin at release 1.2's place, layer and size, so that the cluster
can take either grade into one slot. The speed comes from synthesis for the grade's clock and
from the flow's sizing and SLVT swaps (6.7% of the cells), with the netlist held at the
floorplan's 54% utilization. The grade's hand-off views are in `views/1200/` under the same
cell name, and the integration notes (1,200 MHz grade) say what the cluster changes to take
it.

Both grades are released:

| grade | uclk | layout | sign-off configuration | views |
|---|---|---|---|---|
| 1,066 MHz | 937.5 ps | release 1.2's patched layout, unchanged | `signoff/dawsonite_eva_eco.toml` | `views/` |
| 1,200 MHz | 833.333 ps | its own full-layer layout (`make grade-finish`) | `signoff/dawsonite_eva_1200.toml` | `views/1200/` |

From a clean checkout of the release commit, `make signoff SIGNOFF_ARGS=--release` rebuilt
release 1.1's layout, passed its base check, carried release 1.2's change, and gave
**SIGNOFF PASS** for both configurations: `signoff/dawsonite_eva_eco.toml` with 31 checks
passed, its frozen check against release 1.1's layout among them, and
`signoff/dawsonite_eva_1200.toml` with 30, both with `rebuilt`, `record` and `goals`. Every
own check passed on both layouts (run 20 in `runs/runs.rst`, record
`runs/009_1200_grade.rst`). Release 1.3 changed scripts that release 1.1 and 1.2 share only
where their results stay the same, as the placement hash, the base check and release 1.2's
unchanged figures show. Commits after the release change documents and run records, and add
the grade's four-state bench to the landing checks (`242293f`), which changes no stage or
result of `make signoff`.
What the release leaves open is listed under Known weaknesses below, chiefly the acceptance
of the abstract by the cluster owner and the grade's thin setup margin on the trigger
acknowledge input.

### Release 1.2

Release 1.2 is commit `9e29e5a`. It changes the register port in metal alone on
release 1.1's layout: a uclk reset no longer lowers `reg_ack` while `reg_req` is high, and a
request that the block has executed is not executed again before `reg_ack` falls. A write
executed before a uclk reset is therefore not repeated, so the reset clears its effect, and
`reg_ack` can rise while uclk is in reset (`doc/interface.rst`, Register port). Release 1.1
dropped the acknowledge in such a reset and executed the request a second time.

rtl/ and the flow stay as release 1.1 built them. The RTL and test change is the patch set
in `eco/`, applied by `make eco-sources` to a copy; `make eco-metal` rebuilds release 1.1's
layout, checks that it equals run 12's, and carries the change on two spare cells with every
cell, the clock tree and the masks from V3 up unchanged. From a clean checkout of the release
commit, `make signoff SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** on the patched layout with
31 checks passed, its frozen check against release 1.1's layout, `rebuilt`, `record` and
`goals` among them, and every own check passed (run 15 in `runs/runs.rst`, record
`runs/008_metal_only_change.rst`). Every sign-off figure equals run 14's and release 1.1's.
What the release leaves open is listed under Known weaknesses below, chiefly the acceptance
of the abstract by the cluster owner. Later commits change documents and run records, and
one (`f349363`) names the synthesis stage as a prerequisite of the cone comparison, which
changes no stage or result.

## Status

All three layouts are signed off. The release run 23 (commit `15b047b`, clean checkout,
`make signoff SIGNOFF_ARGS=--release`) gave **SIGNOFF PASS** for release 1.2's patched layout
at 1,066 MHz (31 checks), the 1,200 MHz grade (30) and the compact derivative (30), and every
own check passed on each. Their recorded figures come from run 19 (commit `0873f2b`, both
grades) and run 22 (commit `e2c4a91`, the derivative), the clean sign-offs with `--record`,
which the release run repeated. Release 1.2's figures equal run 14's and release 1.1's. The
design is at its full size, `N_MATCH` = 4 with the 20 macros of the specification, and the
RTL and release 1.1's outline are frozen as of commit `a0c83d7`
(`runs/004_full_size_freeze.rst`); release 1.2's change to the RTL is the patch in `eco/`, and
the grade and the derivative lay out the same patched RTL. The committed hand-off views in
`views/` are release 1.2's, those in `views/1200/` the grade's and those in `views/compact/`
the derivative's. Acceptance of the abstracts by the cluster owner is still ahead.

| outline | value |
|---|---|
| die | 201.258 x 133.920 um (3:2, wide sides north and south) |
| core | 196.938 x 129.600 um, 54.0% utilization at the floorplan |
| cells | 51,363 after synthesis, 58,130 as placed without taps, 63,163 in the final layout (run 11) |
| macros | 16 `fakeregfile_64x64`, 4 `fakeregfile_128x64` |
| spare cells | 1,692 in 60 islands, 190.5 um2, 1.89% of the standard-cell area (run 11); 2 used by release 1.2 (run 14) |
| 1,200 MHz grade | 52,064 cells after synthesis, 54.3% utilization at the floorplan, 63,980 in the final layout with 1,748 spares (run 19) |
| compact derivative | die 182.790 x 123.120 um, core 178.470 x 118.800 um; 51,319 cells after synthesis, 65.1% utilization at the floorplan, 62,702 in the final layout with 1,818 spares in 64 islands (run 22) |

The specification estimated about 50,000 cells as placed before trial synthesis. The
measured size at the planned four matchers is about 51,000 cells after synthesis and
58,000 as placed, the 1,692 spares included, and the specification now plans for that.

## Targets

The 1,066 MHz figures are from run 14 (commit `941f8e7`), the sign-off of release 1.2's
patched layout, which the release run 15 (commit `9e29e5a`) repeated; each equals release
1.1's (runs 11 and 12). The 1,200 MHz figures are from run 19 (commit `0873f2b`), the clean
sign-off of both grades, which repeated run 17's, and the release run 20 (commit `0c99361`)
repeated every one of them. The compact derivative's figures are from run 22 (commit
`e2c4a91`), its clean sign-off, which repeated run 21's; the release run 23 (commit `15b047b`)
repeated them, and the own checks' figures are run 22's. The grade's limits are the same but
for uclk (833.333 ps, 25 ps setup uncertainty) and the macro power behind its IR drop, and
the derivative's but for the die area. Figures on paths through the register
files, the macro power and the IR drop rest on the macros' typical-only views and are
estimates.

| target | limit | 1,066 MHz (release 1.2) | 1,200 MHz grade | compact derivative | measured by |
|---|---|---|---|---|---|
| setup, func, SS / FF | 0 ps | +38.2 / +194.0 ps | +4.5 / +99.4 ps | +49.1 / +198.7 ps | sign-off |
| hold, func, SS / FF | 0 ps | +32.4 / +9.7 ps | +34.0 / +11.3 ps | +34.0 / +11.5 ps | sign-off |
| setup, shift, SS | 0 ps | +4.27 ns | +4.24 ns | +4.32 ns | sign-off |
| hold, shift, SS / FF | 0 ps | +15.8 / +9.7 ps | +19.3 / +9.1 ps | +16.3 / +8.7 ps | sign-off |
| hold buffers | < 10% of standard-cell area | 3.59% (361 um2, 4,942 cells) | 3.62% (367 um2, 5,061 cells) | 3.17% (319 um2, 4,299 cells) | own check |
| uclk insertion delay / skew | 350 / 80 ps | 261 ps latest, 245 mean / 33.2 ps | 258 ps latest, 246 mean / 24.7 ps | 253 ps latest, 236 mean / 30.9 ps | own check |
| evclk insertion delay / skew | 350 / 80 ps | 208 ps latest, 203 mean / 8.7 ps | 210 ps latest, 204 mean / 10.7 ps | 210 ps latest, 204 mean / 11.5 ps | own check |
| skew across the 16 interrupt registers | 30 ps | 0.2 ps | 0.5 ps | 0.2 ps | own check |
| time-base bit-to-bit skew to the first stage | 100 ps | uclk 37.6, evclk 50.1 ps | uclk 47.6, evclk 48.1 ps | uclk 36.9, evclk 47.0 ps | own check |
| SLVT share | 32% of cells | 4.2% | 6.7% | 3.7% | own check |
| tree output to interrupt pin | 9 uclk cycles | 7 | 7 | 7 | own check |
| merged events per 1,000 uclk cycles | at least 1,000 | 1,000 | 1,000 (bench at 833.333 ps) | 1,000 | bench, workload run |
| static IR drop per rail | 3% | 1.65% (11.5 mV) | 1.78% (12.5 mV) | 1.73% (12.1 mV) | sign-off |
| port register skew | 30 ps | 12.2 ps | 11.7 ps | 11.7 ps | sign-off |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| utilization at the floorplan | 54% | 54.0% | 54.3% | 65.1% (target 65%) | own check |
| die area | at most 26,953 um2 | 26,952 um2 | 26,952 um2 | 22,505 um2 (at most 22,550 um2) | sign-off, goals |
| pins and outline against release 1.2's abstract | equal | (the reference) | 647 of 647 pins equal | 645 of 645 signal pins on the same edge, in the same order, layer and size | own check |
| timing models against flat timing, every port | 5 ps, or 1% of the period for late figures | within 6.7 ps late, 2.5 ps early | within 6.9 ps late, 2.0 ps early | within 6.0 ps late, 2.0 ps early | own check |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage and
mutants), the flow through placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the equivalence of
the placed netlist with the RTL, the floorplan and scan check and the supply-feed check
with their bad-input tests, the early IR estimate, the early sign-off on the placed layout,
the proofs in `tb/proofs` and the four-state bench, with their self-tests. It checks that
release 1.1's placement still hashes to its committed figure. It then runs the source
checks, the bench in four states, the handshake proofs and the mutant tests on release 1.2's
patched copy, each with its self-test on release 1.1's acknowledge, and the cone
comparison's self-test. For the 1,200 MHz grade it runs the source checks with the bench at
833.333 ps, the whole bench list in four states at that clock with its self-test, the flow
through placement with its placement hash against release 1.3's and the floorplan check, the
early IR estimate, the equivalence of the placed netlist and the early sign-off, and the
comparison of the two committed abstracts with its self-test. For the compact derivative it
runs the flow through placement with its placement hash, the floorplan check at 65%, the pin
order check against release 1.2's abstract, its own feed check, the early IR estimate, the
equivalence of the placed netlist, the early sign-off and the lock check, each check with its
self-test, and checks that its design file equals release 1.2's copy, on which the other
source checks already run. The checks run in seven lanes side by side, each on two threads
(`build/ci/*.log`). On a clean clone of commit `ee26f3d` with an empty HOME, on 15 cores and
nothing else running, `.ci/run` took 8.5 minutes, of which the lanes took 507 s (the release
flow lane the longest, the others 405 to 469 s), with a load average of at most 13.2.

- `make place`, `make cts`, `make route`, `make eco`, `make gds`: the layout in `build/dawsonite_eva/`,
  each stage kept until the content of its inputs changes. `build/` may be a link to a
  cache folder.
- `make signoff`: a clean rebuild of release 1.1's layout, the metal-only change of release
  1.2 on it and the hand-off views, the equivalence of the patched netlist with release 1.2's
  RTL, the whole sign-off of the patched layout (`signoff/dawsonite_eva_eco.toml`) in both
  modes at SS, TT and FF, then `make own-checks` on it, and then `make grade-signoff` for the
  1,200 MHz grade and `make compact-signoff` for the compact derivative. Add
  `SIGNOFF_ARGS=--record` after a change that moves the figures.
- `make eco-sources`, `make eco-synth`: the patched copy of the RTL and tests in
  `build/dawsonite_eva/eco/src`, and its synthesis.
- `make eco-cones`, `make eco-metal`, `make eco-gds`, `make eco-views`, `make eco-handoff`:
  the changed cones between the base and new netlists, the metal-only change on the spares
  (`7_eco_metal.odb`), its GDS, its hand-off views, and their copy into `views/`.
- `make eco-equivalence`, `make eco-picture`: the patched netlist against the new RTL (and the
  base netlist failing against it at `reg_ack`), and a picture of the patched area.
- `make eco-base-check`: the rebuilt base DEF against the hash of release 1.1's (run 12) in
  `eco/base_layout.sha256`.
- `make own-checks` and `make own-checks-selftest`: the project's checks of the targets that
  sign-off does not measure (`checks/`), and each of them failing on its own bad input.
- `make views`: the hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlist,
  SPEF and SDC) in `build/dawsonite_eva/views/`.
- `make picture` and `make picture-routed`: the placed cells coloured by unit, and the routed
  clock trees.
- `make handoff`: copies the abstract, the timing models and the hand-off constraints of the
  base layout into `views/`. Since release 1.2 the committed views are the patched layout's,
  which `make eco-handoff` copies.
- `make ir-estimate`: the early static IR drop on the placed cells at SS.
- `make proofs`, `make proofs-selftest` and `make bench-selftest`: the formal proofs in
  `tb/proofs`, each proof failing on its own bad input, and the bench's reset phases
  failing on the faults they look for.
- `make bench-four-state` and `make bench-four-state-selftest`: the whole bench list in the
  four-state simulator, which sign-off does not run, and the same list failing on an RTL
  fault.
- `make grade-place`, `make grade-route`, `make grade-finish`, `make grade-views` and the
  other `grade-` stages: the 1,200 MHz grade in `build/dawsonite_eva_1200/`, the same stages
  as `make GRADE=1200 place` and so on. `make grade-sources` writes its sources, release
  1.2's patched copy, and a design file whose uclk and bench runs are at 833.333 ps.
- `make grade-signoff`: a clean rebuild of the grade, its views and hold report, the
  equivalence of its final netlist with release 1.2's RTL, the sign-off of
  `signoff/dawsonite_eva_1200.toml` and the own checks on it, the abstract comparison among
  them. `make signoff` runs it after release 1.2's sign-off.
- `make grade-handoff`: copies the grade's views and hold report into `views/1200/`.
- `make check-abstract-match`, `make check-base-place` and their self-tests: the grade's
  abstract against release 1.2's in outline and pins, and release 1.1's placed DEF against
  its committed hash (`grade/base_place.sha256`).
- `make compact-place`, `make compact-finish`, `make compact-views` and the other `compact-`
  stages: the compact derivative in `build/dawsonite_eva_compact/`, the same stages as
  `make COMPACT=1 place` and so on, with the settings of `compact/settings.mk`.
  `make compact-sources` writes its sources, release 1.2's patched copy at 1,066 MHz.
- `make compact-signoff`: a clean rebuild of the derivative, its views and hold report, the
  equivalence of its final netlist with release 1.2's RTL, the sign-off of
  `signoff/dawsonite_eva_compact.toml` and the own checks on it at 65%, the pin order check
  among them. `make signoff` runs it after the 1,200 MHz grade's.
- `make compact-handoff`: copies the derivative's views and hold report into `views/compact/`.
- `make check-abstract-order` and its self-test: the derivative's placed DEF or abstract
  against release 1.2's abstract, pin by pin, for edge, order along the edge, layer and size.
- `make compact-power-feeds`, `make compact-check-feeds`: the derivative's supply feeds from
  its place on the pad grid, and their check.
- `make check-grade-place`, `make check-grade-final` and their self-tests: the 1,200 MHz
  grade's placed and final DEFs against the hashes of release 1.3's build
  (`grade/grade_place.sha256`, `grade/grade_final.sha256`). `make signoff` runs the second.
- `make eco-signoff-sources`, `make eco-proofs`, `make eco-bench-selftest`,
  `make eco-bench-four-state` and their self-tests: the same landing checks on release 1.2's
  patched copy. Its bench and proofs must fail on release 1.1's acknowledge.

The tools that the project needs are the `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Yosys and Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step.

## Documents

- `doc/spec.rst`: the block specification (function, pipeline, resets, clocks, floorplan)
- `doc/interface.rst`: ports, handshakes, the register map and what happens when requests meet
- `doc/integration.rst`: what the block assumes of the chip, pins, power feed and scan
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
- `views/`: the committed hand-off views (abstract, spare-cell list, timing models, hand-off
  constraints), generated by `make eco-handoff` from the patched layout of run 14
- `tb/proofs/README.rst`: the formal proofs of two surviving mutants, of the live floors and
  of the register port's handshake
- `eco/`: release 1.2's change (the RTL and test patches, the patch's gates, the base
  layout's hash and the make include of its stages)
- `grade/`: the 1,200 MHz grade's make include, its design-file writer and the hashes of
  release 1.1's placement and of release 1.3's placed and final layout; `views/1200/`: the
  grade's hand-off views and hold report, generated by `make grade-handoff`;
  `signoff/dawsonite_eva_1200.toml`: its sign-off
- `compact/`: the compact derivative's make include and layout settings; `views/compact/`:
  its hand-off views and hold report, generated by `make compact-handoff`;
  `signoff/dawsonite_eva_compact.toml` and `signoff/dawsonite_eva_compact.feeds.toml`: its
  sign-off and supply feeds

## Known weaknesses and what was not done

- Mutant 12 of the sign-off draw survives: the counter store of matcher 3 written on the
  falling uclk edge. It changes only a counter read that takes the read port in the cycle
  in which the clear sweep writes the same word, which then returns 0 in place of the count
  before the clear, and the interface specification allows both. No test kills it yet.
- Mutants 7 and 100 survive the bench but are proved equal to the RTL at the ports for an
  rclk period of at least two uclk cycles (`tb/proofs/README.rst`). Sign-off's mutant check
  does not read those proofs and still counts them as survivors. The mutant bars are met
  (28 of 30, 19 of 20 in release 1.1; 28 of 30, 18 of 20 in release 1.2, with survivor 91).
- Zero floors for a few cycles after a uclk reset cannot show at the ports, because no
  event reaches a leaf that early, so a formal check in `tb/proofs` keeps the uclk time and
  the floor live through every reset. Two bench phases reach the other reset cases: a core
  that breaks the credit rule sends right after an evclk reset, and uclk stops across an
  rclk reset. The proofs start from zeros, leave the macro contents out and do not cover a
  stopped uclk.
- The clock trunks use a 5x-width rule on M5 and M7 and double spacing on M6, since those
  layers allow no double-width wire.
- The kit has one set of RC rules, so the SS and FF parasitics are the same extraction.
- Figures on paths through the register files, their power and the IR drop rest on the
  macros' typical-only views and are estimates.
- The timing models leave the block's derates out of their arcs, so a parent must derate
  the block instance as the hand-off constraints do. `time_gray` and the resets are bounded
  by a skew rule, which the models' setup arcs do not express (integration notes, Views).
- About 370 hold cells (430 in the 1,200 MHz grade) sit where no scene missed by less than
  20 ps; the route-stage repair turned existing buffers into delay cells there, and the
  corner they serve cannot be told.
- Release 1.2's base is shown equal to release 1.1's layout by a hash of its DEF. A rebuild
  that differs in any byte, on another machine for example, stops the metal-only change
  rather than patching another layout.
- A request that ends without `reg_ack` (a withdrawn counter read) can still be acknowledged
  inside the block, and a new request started within two rclk cycles takes that acknowledge
  (review row 20, in both releases). The interface specification asks the master for the
  pause, and the held-acknowledge proof assumes it; the RTL is not changed. That proof also
  assumes rclk at least two uclk cycles long and starts from zeros.
- At power-on the acknowledge is cleared only through the request level, so the rclk reset
  and rclk must run during the uclk reset, as the specification's power-on rule states.
- `reg_ack` can rise during a uclk reset for a write whose effect the reset has cleared; the
  master repeats its configuration after every uclk reset.
- Sign-off's mutant draw has no mutant on release 1.2's changed line; three written by hand
  are killed, but one of them (the acknowledge kept in reset whatever the request) only by
  the held-acknowledge proof and the four-state bench, not by the two-state bench. The draw's
  survivor 91 is proved equal at the ports under the pause rule, which sign-off does not read.
- The held-request phase of release 1.2's bench judges the order of reset and execution by a
  model of the port's latency, and accepts either order between 2 and 7 ns after `reg_req`
  rises. It runs at one clock ratio.
- The abstract of release 1.2 lists the supply pins in another order than release 1.1's,
  since the patched database was read back from DEF; the pins themselves are unchanged.
- A spare flop used by a metal-only change is not on a scan chain unless the change also
  takes its scan input from a neighbour (integration notes, Spare cells). The island pitch
  is derived from wire cost at SS; no change has yet been made with the spares.
- The bench ends a failing run with `$finish` after its `BENCH FAIL` line, so its exit
  status is 0; the project's runners judge it by that line.
- The 1,200 MHz grade's worst setup path, `trig_ack` into the acknowledge registers, keeps
  4.5 ps at SS (run 17). Shift mode times that input with a minimum delay of 0, so hold
  repair pads it with delay cells that take about 100 ps at SS, and its hold slack in shift
  mode at FF was 8.2 ps in run 16. Padding with buffers alone gained nothing there (run 18).
  The scan flop (SDFH) carries a hold check on D without a condition, beside the two that
  hold only with SE low, so the scan enable's case analysis leaves it in shift mode, and
  sign-off keeps every clocked port's hold check with no blanket exception. The check
  stands; what moves it is the acknowledge registers' clock arrival in shift, about 12 ps
  behind scan_clk's mean, against 11 ps ahead of uclk's mean in functional mode.
- The handshake proofs and the bench self-tests on release 1.1's acknowledge run at release
  1.2's clock ratio only; the proofs assume rclk at least two uclk cycles long, which holds
  for both grades. The whole bench list runs at 833.333 ps in sign-off's two-state simulator
  and, in the landing checks, in four states with its self-test.
- Release 1.1's placement is held to a hash of its DEF, like release 1.2's base, so a
  rebuild that differs in any byte fails the landing checks.
- The grade's spare islands follow its own placed logic: 1,748 spares against release 1.2's
  1,692, listed in `views/1200/dawsonite_eva_spares.tsv`. A metal-only change made on one
  grade has to be made again on the other.
- The compact derivative needs the parent to place it at a stated point of the cluster's pad
  grid (integration notes, Compact derivative). The early IR estimate at that place read
  3.04% on VSS at the north-west queue macro, over the 3% limit; sign-off's routed figure is
  1.73% (run 22). The estimate, not sign-off, is the conservative one, but the corner queue
  macros are the derivative's weakest supply point.
- In the derivative the route stage's global route after timing repair stored no congestion
  markers, and its report repeats the first route's four, so the overflow after repair was not
  read; detailed routing ended with no violation (run 21).
- The derivative's spare islands follow its own placed logic and start at least 17 um from the
  north and south edges: 1,818 spares in 64 islands (2.05% of the standard-cell area, against
  1.89% in release 1.1), listed in `views/compact/dawsonite_eva_spares.tsv`. A metal-only
  change made on one layout has to be made again on each of the others.
- The compact derivative's placed and final DEFs are held to hashes of its released build,
  like the 1,200 MHz grade's and release 1.1's, so a rebuild that differs in any byte fails.
- Acceptance of the abstract by the cluster owner is outside this repository, for each of the
  three layouts.
