# Extraction, read for each scene
proc extract_and_read {spef scenes} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

# Worst slack and failing endpoints of a scene
proc scene_slack {scene side} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $side -format end -group_path_count 100000 -slack_max 0
    }
    set failing {}
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} {
            dict set failing $endpoint 1
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} {
        with_output_to_variable text { report_checks -scenes $scene -path_delay $side -format end }
        foreach line [split $text \n] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
    }
    if {$worst eq ""} { error "ECO: no $side paths found in scene $scene" }
    list $worst [dict size $failing]
}

# Slew, capacitance and fanout violations of a scene
proc scene_limits {scene} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
    }
    set counts {slew 0 capacitance 0 fanout 0}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} continue
        if {[string match *(VIOLATED)* $line]} {
            if {$kind eq ""} { error "ECO: limit violation outside a section: $line" }
            dict incr counts $kind
        }
    }
    return $counts
}

# Report figures by scene
proc eco_figures {scenes} {
    set figures {}
    foreach scene $scenes {
        lassign [scene_slack $scene max] setup setup_count
        lassign [scene_slack $scene min] hold hold_count
        dict set figures $scene [dict merge \
            [dict create setup $setup setup_count $setup_count hold $hold hold_count $hold_count] \
            [scene_limits $scene]]
    }
    return $figures
}

# One figure, or a dash where there is none
proc figure {figures scene key format} {
    if {![dict exists $figures $scene $key]} { return - }
    format $format [dict get $figures $scene $key]
}

# Worst slack over all scenes
proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} { error "ECO: no worst slack in: $text" }
    return $slack
}

# Master, location and orientation of each cell but fillers
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Sorted pins of each signal and clock net
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Markers in a detailed route report
proc route_markers {report} {
    if {![file exists $report]} { error "ECO: the router wrote no report $report" }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Nets named by the markers of a router report
proc route_marker_nets {report} {
    if {![file exists $report]} { error "ECO: the router wrote no report $report" }
    set file [open $report]
    set nets {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $name }
        }
    }
    close $file
    lsort -unique $nets
}

# Marker boxes of a router report, as lists of layer and corners in um
proc route_marker_boxes {report} {
    set file [open $report]
    set boxes {}
    foreach {match x1 y1 x2 y2 layer} [regexp -all -inline -line \
            {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $file]] {
        lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
    close $file
    return $boxes
}
