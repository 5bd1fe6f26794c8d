# Units are those of the kit's Liberty: ps and fF.

# CLOCKS
create_clock -name uclk -period 937.5 [get_ports uclk]
create_clock -name evclk -period 1250 [get_ports evclk]
create_clock -name rclk -period 5000 [get_ports rclk]

set_clock_uncertainty -setup 28.125 [get_clocks uclk]
set_clock_uncertainty -setup 37.5 [get_clocks evclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {uclk evclk rclk}]

# MODE
# Functional mode: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is held off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# PORT ENVIRONMENT
# The inputs get no driving cell, because a timing model counts it into every arc and the
# parent drives them with its own cells.
set_load 5 [all_outputs]

# The budgets stand against the clock at the block's pin. The timing models carry the
# insertion delay from that pin to the registers.

# EVENT INGRESS (evclk)
set ingress [list -clock evclk]
set_input_delay {*}$ingress -max 625 [get_ports {ev_data[*] ev_valid[*]}]
set_input_delay {*}$ingress -min 0 [get_ports {ev_data[*] ev_valid[*]}]
set_output_delay {*}$ingress -max 625 [get_ports {ev_credit[*]}]
set_output_delay {*}$ingress -min 0 [get_ports {ev_credit[*]}]

# TRIGGER INTERFACE (uclk)
set trigger [list -clock uclk]
set_input_delay {*}$trigger -max 610 [get_ports {trig_ack[*]}]
set_input_delay {*}$trigger -min 50 [get_ports {trig_ack[*]}]
set_output_delay {*}$trigger -max 610 [get_ports {trig_irq[*] trig_record[*] trig_record_valid}]
set_output_delay {*}$trigger -min 0 [get_ports {trig_irq[*] trig_record[*] trig_record_valid}]

# REGISTER PORT (rclk)
set register [list -clock rclk]
set_input_delay {*}$register -max 2250 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# The tester holds scan_clk and scan_in low in functional mode.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]
# Nothing reads scan_out in functional mode. It gets a small uclk budget only so that every output
# is timed there.
set_output_delay {*}$trigger -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$trigger -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS INPUTS
# The input delays only give these pins a launching clock for the checks.
set_input_delay -clock uclk 0 [get_ports {time_gray[*] uclk_rst_n}]
set_input_delay -clock evclk 0 [get_ports evclk_rst_n]
set_input_delay -clock rclk 0 [get_ports rclk_rst_n]
# The Gray time bus is sampled by a two-flop synchronizer in evclk and in uclk. Only the spread
# of its bits matters, so the path is bounded by the uclk period and has no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {time_gray[*]}]
set_false_path -hold -from [get_ports {time_gray[*]}]
# Each reset pin enters the two-flop synchronizer of its own domain and is bounded like a crossing.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {uclk_rst_n evclk_rst_n rclk_rst_n}]
set_false_path -hold -from [get_ports {uclk_rst_n evclk_rst_n rclk_rst_n}]

# CLOCK CROSSINGS
# Queue write pointers and the evclk reset level cross into uclk through synchronizers.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks evclk] -to [get_clocks uclk]
set_false_path -hold -from [get_clocks evclk] -to [get_clocks uclk]
# Queue read pointers and the uclk reset level cross into evclk through synchronizers.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks uclk] -to [get_clocks evclk]
set_false_path -hold -from [get_clocks uclk] -to [get_clocks evclk]
# Register requests cross into uclk as a held word qualified by a synchronized request level.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks uclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks uclk]
# Read data and the acknowledge level return to rclk the same way.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks uclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks uclk] -to [get_clocks rclk]
