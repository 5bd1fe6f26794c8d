source flow/kit.tcl
source flow/scan_stitch.tcl
source flow/ties.tcl
source flow/spares.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db $results/2_floorplan.odb

# CONSTRAINTS
# A constraint whose objects match nothing stops the flow.
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts -nonewline $sdc_log
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_log unmatched]} {
    error "Constraints: $unmatched"
}
source $platform/setRC.tcl
# Clock trunks are planned on M5, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7
bar_cells

# PORT BUFFERS
# Every switching port gets a buffer. buffer_ports leaves out the inputs under case analysis in
# functional mode, which still switch in shift, and the scan ports, which have no logic until
# the chains are stitched; those get theirs by hand.
buffer_ports
set block [ord::get_db_block]
proc buffer_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name ${label}buffer -net_name ${label}buffered
}
foreach port {scan_clk scan_mode} {
    buffer_port $port
}

# GLOBAL PLACEMENT
set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} { set density $::env(PLACE_DENSITY) }
global_placement -timing_driven -density $density

# SCAN CHAINS
stitch_scan_chains 16 $reports/3_scan_chains.tsv
foreach port [get_ports {scan_in* scan_out*}] {
    buffer_port [get_full_name $port]
}
global_placement -timing_driven -incremental -density $density
share_ties

# SPARE CELLS
# Islands go where the placed logic is, at the pitch and share that the specification derives.
set spare_pitch 18.0
if {[info exists ::env(SPARE_PITCH)]} { set spare_pitch $::env(SPARE_PITCH) }
insert_spare_islands $spare_pitch 0.15 $reports/3_spare_islands.tsv

# REPAIR AT THE SLOW CORNER
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement
fix_spares

# CHECKS
# Every endpoint is constrained, and every cell reaches both supplies.
estimate_parasitics -placement
check_setup -verbose > $reports/3_check_setup.rpt
set file [open $reports/3_check_setup.rpt]
set setup_log [read $file]
close $file
if {[regexp {Warning} $setup_log]} {
    error "Constraints: check_setup is not clean, see $reports/3_check_setup.rpt"
}
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/3_power_grid_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# REPORTS
proc clock_slack {clock} {
    with_output_to_variable text {
        report_checks -path_group $clock -path_delay max -format end -group_path_count 100000 -slack_max 0
    }
    set worst 0.0
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
    }
    if {$worst == 0.0} {
        with_output_to_variable text { report_checks -path_group $clock -path_delay max -format end }
        regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> worst
    }
    list $worst $total
}

set file [open $reports/3_place_clocks.rpt w]
puts $file "clock\twns_ps\ttns_ps"
foreach clock {uclk evclk rclk} {
    lassign [clock_slack $clock] worst total
    puts $file [format "%s\t%.1f\t%.1f" $clock $worst $total]
}
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -format end -group_path_count 30 > $reports/3_place_endpoints.rpt
report_cell_usage -verbose > $reports/3_place_cells.rpt
report_design_area > $reports/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
