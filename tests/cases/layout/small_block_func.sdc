create_clock -name uclk -period 937.5 [get_ports uclk]
create_clock -name evclk -period 1250 [get_ports evclk]
create_clock -name rclk -period 5000 [get_ports rclk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_input_delay -clock uclk 0 [get_ports {time_gray[*]}]
# Far below what any tree gives, so that the clock slew check finds pins over it.
set_max_transition 5 -clock_path [all_clocks]
