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

The placed floorplan (run 2): queue tiles of cores 0 to 7 in the north band and 8 to 15 in
the south band, the merge tree and register port in the centre band, the three counter
stores east of the root.

The block is **not signed off**. The layout has been taken through placement only, and the
clock trees, routing and the whole sign-off run are the next work.

## Targets

Figures come from commit `d768ebd` (runs 1 and 2 in `runs/runs.rst`) unless a row says
otherwise. "Not measured" means the stage that gives the figure has not been run yet.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, uclk (placement, ideal clocks) | 0 ps, trial bar -47 ps | +81.3 ps | run 2 |
| setup at SS, evclk / rclk (placement) | 0 ps | +183.8 ps / +2,226.7 ps | run 2 |
| setup and hold at SS and FF in func and shift, with OCV | 0 ps | not measured | needs the routed layout |
| hold buffers | < 10% of standard-cell area | not measured | needs hold repair |
| uclk and evclk insertion delay / skew | 350 ps / 80 ps | not measured | needs the clock tree |
| skew across the 16 interrupt registers | 30 ps | not measured | needs the clock tree |
| SLVT share | 32% of cells | not measured at N_MATCH 3 | own check to come |
| tree output to interrupt pin | 9 uclk cycles | 7 by design | own check to come |
| merged events per 1,000 uclk cycles | at least 1,000 | see the bench | `signoff --only bench` |
| static IR drop per rail | 3% | not measured | needs the routed layout |
| utilization at the floorplan | 54% | 54.5% | run 2 |
| cells as placed | about 50,000 | 49,480 (without taps) | run 2 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench and mutants),
the flow through placement with its own checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the equivalence of the placed netlist
with the RTL, the floorplan and scan check, and the early sign-off on the placed layout.

`make place` builds the placed layout in `build/dawsonite_eva/`, each stage kept until the
content of its inputs changes. `build/` may be a link to a cache folder. `make picture`
draws the placed floorplan.

The tools that the project needs are the `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Yosys and Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step.

## Documents

- `doc/spec.rst`: the block specification (function, pipeline, resets, clocks, floorplan)
- `doc/interface.rst`: ports, handshakes, the register map and what happens when requests meet
- `doc/integration.rst`: what the block assumes of the chip, pins, power feed and scan
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Open

- Clock trees, hold repair, routing, GDS, hand-off views and the whole sign-off run.
- The project's own checks of insertion delay, skew, SLVT share, hold-buffer area,
  latency, the time-base skew, the scan shift simulation and the four-state simulation.
- The floorplan IR-drop estimate that the plan asks for.
