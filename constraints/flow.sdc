# Functional constraints as signed off, with scan_en left free: registers behind clock gates
# stay clocked, and the shift paths between scan flops are timed and get hold repair.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable is timed from uclk at the pin, so that its buffer tree reaches every scan flop
# within a uclk cycle. Its paths into evclk and rclk fall under the crossing bounds.
set_input_delay -clock uclk 0 [get_ports scan_en]
# Sign-off holds scan_en still in both modes (0 in func, 1 in shift), so no edge of it is
# ever captured. Its hold check against the functional trees would only pad some 13,000
# scan enable pins with delay cells.
set_false_path -hold -from [get_ports scan_en]
