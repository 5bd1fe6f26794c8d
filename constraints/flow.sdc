# Functional constraints as signed off, with scan_en left free: registers behind clock gates
# stay clocked, and the shift paths between scan flops are timed and get hold repair.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable is timed from uclk at the pin, so that its buffer tree reaches every scan flop
# within a uclk cycle. Its paths into evclk and rclk fall under the crossing bounds.
set_input_delay -clock uclk 0 [get_ports scan_en]
