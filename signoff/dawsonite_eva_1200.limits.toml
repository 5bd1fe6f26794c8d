# 1,200 MHz grade: uclk at one eighth of the LPDDR5X-9600 transfer rate, in the outline and
# with the port budgets of the 1,066 MHz grade
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The 1,066 MHz figures scaled by 1,200 / 1,066.7, on both ports of every macro
[power]
macro_mw = { fakeregfile_64x64 = 1.35, fakeregfile_128x64 = 2.025 }

# The last digit lets an SDC period of 833.333 ps pass
[timing]
max_delay_ns = 0.8333334

[[timing.clock]]
name = "uclk"
modes = ["func"]
period_ns = 0.8333334
uncertainty_ns = [0.008, 0.025]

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

# The distributor's share stays 610 ps, since its distance across the cluster does not change
# with the clock: 73.2% of the period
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

# The outline of the 1,066 MHz grade: 201.258 x 133.920 um
[[goal]]
figure = "die_area_um2"
max = 26953
