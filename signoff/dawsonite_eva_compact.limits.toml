# Compact derivative: release 1.2's RTL at 1,066 MHz with the clocks, port budgets and macro
# power of the 1,066 MHz grade, in a smaller 3:2 outline
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.8 }

[timing]
max_delay_ns = 0.9375

[[timing.clock]]
name = "uclk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "evclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.05, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_merged_per_kcycle"
min = 1000

# The 3:2 outline that 65% utilization at the floorplan gives to the scan netlist of the RTL freeze:
# a core of 178.470 x 118.800 um in 2.16 um margins, a die of 182.790 x 123.120 um (22,505 um2)
[[goal]]
figure = "die_area_um2"
max = 22550
