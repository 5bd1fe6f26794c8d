set corners {slow fast}
source flow/kit.tcl
source flow/clock_report.tcl
source flow/modes.tcl
source flow/eco_procs.tcl
source flow/scan_stitch.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file delete $results/5_eco.odb $results/5_eco_failed.odb $reports/5_3_eco_drc.rpt
read_db $results/5_route.odb
read_modes
source $platform/setRC.tcl
bar_cells

set block [ord::get_db_block]
set scenes {slow fast shift_slow shift_fast}
set drc_report $reports/5_3_eco_drc.rpt
set scene_names {slow {func slow} fast {func fast} shift_slow {shift slow} shift_fast {shift fast}}

# MARGINS
# Against sign-off in run 5, the flow's extracted timing read setup 5.7 ps worse at SS and hold
# up to 2.0 ps better at FF (shift mode). The hold margin covers that with 1 ps to spare, and
# the setup margin leaves room for the wires of the rerouted nets.
set setup_margin 3
set hold_margin 3

# EXTRACTION
extract_and_read $results/5_eco.spef $scenes

# BEFORE
set before [eco_figures $scenes]
set limit_violations 0
dict for {scene figures} $before {
    foreach kind {slew capacitance fanout} {
        incr limit_violations [dict get $figures $kind]
    }
}
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
set repair [expr {$limit_violations > 0 || $setup_worst < $setup_margin || $hold_worst < $hold_margin}]

# Nets that the route stage left with markers lose their wires and are routed again here, with
# the marker's place blocked on its layer, because the same guides give the same crowded spot.
set marker_nets [route_marker_nets $reports/5_2_route_drc.rpt]
set marker_boxes [route_marker_boxes $reports/5_2_route_drc.rpt]
if {[llength $marker_nets]} {
    puts "ECO: [llength $marker_nets] nets with router markers: $marker_nets"
    set repair 1
}
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" \
    $setup_worst $hold_worst $limit_violations]

set after $before
set changes {}
set markers ""
set hold_before [cell_masters]
set hold_slacks [hold_slacks $scenes $hold_margin]
if {$repair} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    set cells_before [cell_state]
    set pins_before [net_pins]
    remove_fillers
    global_route -start_incremental

    # REPAIR
    # Each step runs only for the kind of violation that it mends. Setup is first repaired by
    # sizing and threshold swaps, and only what that leaves gets new buffers.
    if {$limit_violations > 0} {
        repair_design
    }
    if {[worst_slack max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,vt_swap" -skip_last_gasp
    }
    if {[worst_slack max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    }
    # Hold repair can also pad the ends that meet the margin narrowly, which here gave 402 delay
    # cells for 14 failing ends. The tool layer can pass the router's own option that keeps the
    # repair to failing ends in HOLD_REPAIR_OPTIONS.
    if {[worst_slack min] < $hold_margin} {
        set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
        unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
        repair_timing -hold -hold_margin $hold_margin {*}$hold_options
        bar_cells
    }

    # LEGALIZATION
    # Only new, resized and moved cells may move. Every other placed cell is locked around the
    # legalizer and placed again after it.
    set cells_after [cell_state]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[dict get $cells_before $name] ne [dict get $cells_after $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # CHANGES
    set cells_after [cell_state]
    set changed_cells {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend changes [list added $name [lindex $state 0]]
            lappend changed_cells $name
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            lappend changes [list resized $name "[lindex $old 0] -> [lindex $state 0]"]
            lappend changed_cells $name
        } elseif {$old ne $state} {
            lappend changes [list moved $name [lindex $state 0]]
            lappend changed_cells $name
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend changes [list removed $name [lindex $state 0]]
        }
    }

    # Nets whose pins changed, or that reach a cell that changed or moved, lose their wires.
    set pins_after [net_pins]
    set rewire {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set rewire $name 1
        }
    }
    foreach name $marker_nets {
        dict set rewire $name 1
    }
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rewire [$net getName] 1 }
        }
    }
    foreach name [dict keys $rewire] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [llength $changes] cells changed, [dict size $rewire] nets to route again"
    set marker_blockages {}
    foreach box $marker_boxes {
        lassign $box layer x1 y1 x2 y2
        set units [$block getDbUnitsPerMicron]
        lappend marker_blockages [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
            [expr {round(($x1 - 0.05) * $units)}] [expr {round(($y1 - 0.05) * $units)}] \
            [expr {round(($x2 + 0.05) * $units)}] [expr {round(($y2 + 0.05) * $units)}]]
    }
    global_route -end_incremental

    # PIN ACCESS
    # The register files' pins get the same M5 blockage as in the first route, for this route only.
    set m5 [[[ord::get_db] getTech] findLayer M5]
    set pin_blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
        lappend pin_blockages [odb::dbObstruction_create $block $m5 \
            [expr {$edge - 30}] [$box yMin] [expr {$edge + 30}] [$box yMax]]
    }

    # DETAILED ROUTE
    # A pin that the router finds no access to (DRT-1231) can lie on a net that the ECO did not
    # touch. That net loses its wires too and the route starts again. A route that ends with
    # markers gets up to two more passes with other random choices.
    set pass 0
    for {set attempt 0} {$attempt < 6 && $pass < 3} {incr attempt} {
        file delete $drc_report
        set log ""
        set failed [catch {
            tee -variable log [list detailed_route \
                -bottom_routing_layer M2 \
                -top_routing_layer M7 \
                -output_drc $drc_report \
                -or_seed $pass \
                -verbose 1]
        } message]
        if {$failed} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
            if {![llength $pins]} { error $message }
            foreach {line pin} $pins {
                set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                if {$inst eq "NULL"} { error "ECO: no cell for the pin $pin" }
                set net [[$inst findITerm [file tail $pin]] getNet]
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                puts "ECO: wires of [$net getName] removed for the access to $pin"
            }
            continue
        }
        set markers [route_markers $drc_report]
        incr pass
        puts "ECO: $markers router markers after pass $pass"
        if {$markers == 0} break
    }
    if {$markers eq ""} { error "ECO: the detailed route did not finish" }

    foreach blockage [concat $pin_blockages $marker_blockages] {
        odb::dbObstruction_destroy $blockage
    }

    # FILL
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement

    # The database goes out ahead of extraction, as in the final stage. A route with markers
    # is kept apart for a look at them.
    write_db $results/[expr {$markers > 0 ? "5_eco_failed.odb" : "5_eco.odb"}]

    # AFTER
    # Extraction refuses a layout with shorts, so a route with markers has no figures after.
    set after {}
    if {$markers == 0} {
        extract_and_read $results/5_eco.spef $scenes
        set after [eco_figures $scenes]
    }
} else {
    write_db $results/5_eco.odb
}

# REPORT
write_hold_cells $reports/5_3_eco_hold_cells.tsv $hold_before $hold_slacks $hold_margin
set file [open $reports/5_3_eco.rpt w]
puts $file [format "margins: setup %g ps, hold %g ps" $setup_margin $hold_margin]
puts $file ""
puts $file [format "%-6s %-6s %12s %12s %12s %12s" mode corner setup_before setup_after hold_before hold_after]
foreach scene $scenes {
    puts $file [format "%-6s %-6s %12s %12s %12s %12s" {*}[dict get $scene_names $scene] \
        [figure $before $scene setup %.1f] [figure $after $scene setup %.1f] \
        [figure $before $scene hold %.1f] [figure $after $scene hold %.1f]]
}
puts $file ""
puts $file "violations, before / after"
puts $file [format "%-6s %-6s %13s %13s %13s %13s %13s" mode corner setup hold slew capacitance fanout]
foreach scene $scenes {
    set row [dict get $scene_names $scene]
    foreach key {setup_count hold_count slew capacitance fanout} {
        lappend row "[figure $before $scene $key %d] / [figure $after $scene $key %d]"
    }
    puts $file [format "%-6s %-6s %13s %13s %13s %13s %13s" {*}$row]
}
puts $file ""
if {!$repair} {
    puts $file "no changes: every scene meets its margins and limits, and the layout was not routed again"
} else {
    set counts {added 0 resized 0 moved 0 removed 0}
    foreach change $changes {
        dict incr counts [lindex $change 0]
    }
    puts $file [format "cells: %d added, %d resized, %d moved, %d removed" {*}[dict values $counts]]
    puts $file "nets routed again: [dict size $rewire]"
    puts $file "router markers after the ECO route: $markers"
    foreach change [lsort -index 0 $changes] {
        puts $file [format "%-8s %-40s %s" {*}$change]
    }
}
close $file

if {$repair && $markers > 0} {
    error "ECO: $markers router markers after the ECO route, see $drc_report"
}
