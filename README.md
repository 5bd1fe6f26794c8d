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

The layout of commit `35ee227` gave **SIGNOFF PASS** in a whole sign-off run (run 4 in
`runs/runs.rst`), after a clean `make signoff` rebuild in which every own check passed.
The RTL is frozen as of commit `5d52792`, with the outline below. Hand-off to chip
integration and the acceptance of the abstract are still ahead.

| outline | value |
|---|---|
| die | 194.508 x 129.600 um (3:2, wide sides north and south) |
| core | 190.188 x 125.280 um, 54.0% utilization at the floorplan |
| cells | 47,905 after synthesis, 53,321 as placed, 62,955 in the final layout |
| macros | 16 `fakeregfile_64x64`, 3 `fakeregfile_128x64` |

## Targets

All figures are from run 4 (commit `35ee227`). Figures on paths through the register
files, the macro power and the IR drop rest on the macros' typical-only views and are
estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| setup, func, SS / FF | 0 ps | +36.6 / +201.1 ps | sign-off |
| hold, func, SS / FF | 0 ps | +29.7 / +8.0 ps | sign-off |
| setup, shift, SS | 0 ps | +4.23 ns | sign-off |
| hold, shift, SS / FF | 0 ps | +24.9 / +8.0 ps | sign-off |
| hold buffers | < 10% of standard-cell area | 6.08% (576 um2) | own check |
| uclk insertion delay / skew | 350 / 80 ps | 251 ps latest, 238 mean / 27.7 ps | own check |
| evclk insertion delay / skew | 350 / 80 ps | 202 ps latest, 197 mean / 11.9 ps | own check |
| skew across the 16 interrupt registers | 30 ps | 0.7 ps | own check |
| time-base bit-to-bit skew to the first stage | 100 ps | uclk 65.3, evclk 48.3 ps | own check |
| SLVT share | 32% of cells | 2.9% | own check |
| tree output to interrupt pin | 9 uclk cycles | 7 | own check |
| merged events per 1,000 uclk cycles | at least 1,000 | 1,000 | bench, workload run |
| static IR drop per rail | 3% | 2.75% (19.2 mV) | sign-off |
| port register skew | 30 ps | 11.8 ps | sign-off |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off |
| utilization at the floorplan | 54% | 54.0% | own check |
| cells as placed | about 50,000 | 53,321 | flow report |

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
- Scan takes 3.83% of standard-cell area in hold buffers, over the 3% that the plan set
  aside for it, within the 10% limit.
- The clock trunks use a 5x-width rule on M5 and M7 and double spacing on M6, since those
  layers allow no double-width wire.
- The kit has one set of RC rules, so the SS and FF parasitics are the same extraction.
- The IR feed points in the sign-off configuration are drawn for this die, and the early
  IR estimate at the floorplan that the plan asked for was not run. The routed layout's
  figure stands in its place.
- The hand-off views are built by `make views` but not committed, so sign-off's `rebuilt`
  check has nothing to compare.
