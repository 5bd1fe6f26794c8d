set corners {slow fast}
source flow/kit.tcl
source flow/clock_report.tcl
source flow/modes.tcl
source flow/eco_metal_procs.tcl
source $::env(ROUTER_HOOKS)
set results $::env(RESULTS)
set reports $::env(REPORTS)
source $::env(ECO_PATCH)
read_def $results/7_3_eco_spliced.def
read_modes
source $platform/setRC.tcl
set block [ord::get_db_block]

# FINAL FILES
write_db $results/7_eco_metal.odb
write_def $results/7_eco_metal.def
write_verilog $results/7_eco_metal.v

# WIRING
# Opens by metal alone, and the router's markers over the whole layout
set opens [wiring_faults]
write_route_markers $reports/7_eco_metal_drc.rpt
set file [open $reports/7_eco_metal_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco_metal.spef
read_spef $results/7_eco_metal.spef

# REPORTS
set file [open $reports/7_eco_metal_paths.rpt w]
report_pin_paths $file $eco_register/D
close $file

set irq_flops {}
foreach cell [get_fanin -to [get_ports {trig_irq[*]}] -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {$name ne "" && [string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
        lappend irq_flops [get_pins $name/CLK]
    }
}
set file [open $reports/7_eco_metal_clocks.rpt w]
report_clock_tree $file {uclk evclk rclk} {slow fast} [list trig_irq uclk $irq_flops]
set_mode shift
report_clock_tree $file {scan_clk} {shift_slow shift_fast}
set_mode func
puts $file ""
report_slack $file {slow fast shift_slow shift_fast}
puts $file ""
puts $file "wiring faults $opens"
puts $file "router markers $markers"
close $file
if {$opens > 0 || $markers > 0} {
    error "the patched layout has $opens wiring faults and $markers router markers"
}
