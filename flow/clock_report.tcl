proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Register clock pins of a clock: flops and latches, without macros and clock gates.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# Clock pins of the macros on a clock.
proc macro_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {[$master isBlock]} { lappend pins $pin }
    }
    return $pins
}

# Rising-edge arrival at a pin in one scene, midway between early and late.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Arrivals of pins in one scene, with their mean, first, last and spread.
proc arrival_spread {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]
}

# One line per clock and scene over the register clock pins (insertion delay as mean and
# latest arrival, skew as the spread), then one line for the macro clock pins and for each
# of the given groups (a name, its clock and its pins).
proc report_clock_tree {file clocks scenes {groups {}}} {
    puts $file [format "%-8s %-6s %6s %8s %8s %8s %8s" clock scene sinks mean_ps min_ps max_ps skew_ps]
    foreach clock $clocks {
        set pins [register_clock_pins $clock]
        set extra [list macros $clock [macro_clock_pins $clock]]
        foreach {name group_clock group_pins} $groups {
            if {$group_clock eq $clock} { lappend extra $name $group_clock $group_pins }
        }
        foreach scene $scenes {
            set spread [arrival_spread $pins $clock $scene]
            if {![llength $spread]} {
                puts $file [format "%-8s %-6s %6d no arrivals" $clock $scene 0]
                continue
            }
            puts $file [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene {*}$spread]
            foreach {name group_clock group_pins} $extra {
                set spread [arrival_spread $group_pins $clock $scene]
                if {![llength $spread]} continue
                puts $file [format "  %-13s %6d %8.1f %8.1f %8.1f %8.1f" $name {*}$spread]
            }
        }
    }
}

# Worst slack and total negative slack of each scene, late and early.
proc report_slack {file scenes} {
    puts $file [format "%-6s %10s %12s %10s %12s" scene setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach scene $scenes {
        set row [list $scene]
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -scene $scene -path_delay $side -format end -group_path_count 100000 -slack_max 0
            }
            set total 0.0
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
                    set total [expr {$total + $slack}]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            if {$worst eq ""} {
                with_output_to_variable text { report_checks -scene $scene -path_delay $side -format end }
                foreach line [split $text \n] {
                    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                        if {$worst eq "" || $slack < $worst} { set worst $slack }
                    }
                }
            }
            lappend row $worst $total
        }
        puts $file [format "%-6s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
}
