# Dawsonite-EVA

Dawsonite-EVA is the cross-core performance event aggregator of one 16-core cluster. It
takes 24-bit event packets from the 16 cores on evclk, stamps each with the chip's 40-bit
time base, queues them in one two-clock 64x64 register file per core, merges the queue
heads in timestamp order through a 16-leaf tournament tree on uclk (1,066 MHz), counts
correlated event pairs in `N_MATCH` = 3 matchers with 128x64 counter stores, and raises a
precise interrupt with a 32-bit record at the originating core when a count crosses its
threshold. Thresholds, windows and counter readout go through a request/acknowledge
register port on rclk. It is one flat ASAP7 block, signed off at SS and FF in the
functional and scan shift modes.

![Placed floorplan](runs/placed.png)

The placed floorplan: queue tiles of cores 0 to 7 in the north band and 8 to 15 in the
south band, the merge tree, register port and matchers in the centre band, and the three
counter stores east of the root. The routed block is in `runs/routed.png`.

## Status

A clean `make signoff` at commit `041fb35` gave **SIGNOFF PASS** in the whole sign-off run
(run 5 in `runs/runs.rst`), and every own check passed after it.
The RTL is frozen as of commit `5d52792`, with the outline below. Hand-off to chip
integration and the acceptance of the abstract are still ahead.

| outline | value |
|---|---|
| die | 194.238 x 129.600 um (3:2, wide sides north and south) |
| core | 189.918 x 125.280 um, 54.0% utilization at the floorplan |
| cells | 48,022 after synthesis, 53,319 as placed, 62,975 in the final layout |
| macros | 16 `fakeregfile_64x64`, 3 `fakeregfile_128x64` |

## Targets

All figures are from run 5 (commit `041fb35`). Figures on paths through the register
files, the macro power and the IR drop rest on the macros' typical-only views and are
estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| setup, func, SS / FF | 0 ps | +46.9 / +205.0 ps | sign-off |
| hold, func, SS / FF | 0 ps | +31.4 / +4.3 ps | sign-off |
| setup, shift, SS | 0 ps | +4.25 ns | sign-off |
| hold, shift, SS / FF | 0 ps | +17.4 / +2.8 ps | sign-off |
| hold buffers | < 10% of standard-cell area | 6.06% (574 um2) | own check |
| uclk insertion delay / skew | 350 / 80 ps | 264 ps latest, 244 mean / 32.4 ps | own check |
| evclk insertion delay / skew | 350 / 80 ps | 213 ps latest, 198 mean / 21.2 ps | own check |
| skew across the 16 interrupt registers | 30 ps | 0.8 ps | own check |
| time-base bit-to-bit skew to the first stage | 100 ps | uclk 38.9, evclk 42.8 ps | own check |
| SLVT share | 32% of cells | 4.1% | own check |
| tree output to interrupt pin | 9 uclk cycles | 7 | own check |
| merged events per 1,000 uclk cycles | at least 1,000 | 1,000 | bench, workload run |
| static IR drop per rail | 3% | 2.72% (19.1 mV) | sign-off |
| port register skew | 30 ps | 13.7 ps | sign-off |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off |
| utilization at the floorplan | 54% | 54.0% | own check |
| cells as placed | about 50,000 | 53,319 | flow report |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage and
mutants), the flow through placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the equivalence of
the placed netlist with the RTL, the floorplan and scan check with its bad-input test, and
the early sign-off on the placed layout. It takes about 9 minutes on 8 cores.

- `make place`, `make cts`, `make route`, `make gds`: the layout in `build/dawsonite_eva/`,
  each stage kept until the content of its inputs changes. `build/` may be a link to a
  cache folder.
- `make signoff`: a clean rebuild to GDS, the whole sign-off in both modes at SS, TT and FF,
  then `make own-checks`. Add `SIGNOFF_ARGS=--record` after a change that moves the figures.
- `make own-checks` and `make own-checks-selftest`: the project's checks of the targets that
  sign-off does not measure (`checks/`), and each of them failing on its own bad input.
- `make views`: the hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlist,
  SPEF and SDC) in `build/dawsonite_eva/views/`.
- `make picture`: the placed floorplan.

The tools that the project needs are the `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Yosys and Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step.

## Documents

- `doc/spec.rst`: the block specification (function, pipeline, resets, clocks, floorplan)
- `doc/interface.rst`: ports, handshakes, the register map and what happens when requests meet
- `doc/integration.rst`: what the block assumes of the chip, pins, power feed and scan
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Known weaknesses and what was not done

- Four mutants survive the bench (a matcher's count request stuck at 1 in the readout mux,
  the acknowledge term in the read-data load, the pipeline-empty term of the clear sweep,
  and a refilling leaf shown as a floor). None changes what the ports show within the
  specification, and the mutant bars are met (29 of 30, 17 of 20).
- The bench cannot see a time pipeline that reset and refilled within 5 cycles after an
  evclk reset, the rclk side's wait for the acknowledge to fall after an rclk reset, or zero
  floors for a few cycles after a uclk reset, because a core that keeps the credit rule and
  a master that keeps the handshake never reach them.
- Scan takes 3.99% of standard-cell area in hold buffers, over the 3% that the plan set
  aside for it, within the 10% limit.
- The clock trunks use a 5x-width rule on M5 and M7 and double spacing on M6, since those
  layers allow no double-width wire.
- The kit has one set of RC rules, so the SS and FF parasitics are the same extraction.
- The IR feed points in the sign-off configuration are drawn for this die, and the early
  IR estimate at the floorplan that the plan asked for was not run. The routed layout's
  figure stands in its place.
- The hand-off views are built by `make views` but not committed, so sign-off's `rebuilt`
  check has nothing to compare.
