# LIMIT
# Only a set_max_transition with -clock_path binds here, in the constraints' units (ps). Files
# that the constraints source are read too.
proc clock_path_limit {sdc_file} {
    set limit ""
    set file [open $sdc_file]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)} $line -> other] && [file exists $other]} {
            set value [clock_path_limit $other]
        } elseif {[regexp {^\s*set_max_transition\s} $line] && [regexp -- {-clock_path} $line]} {
            if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s} $line -> value]} {
                error "cannot read the limit in: $line"
            }
        } else {
            continue
        }
        if {$value ne "" && ($limit eq "" || $value < $limit)} { set limit $value }
    }
    return $limit
}

set limit ""
foreach sdc_file $::env(CHECK_SDC) {
    set value [clock_path_limit $sdc_file]
    if {$value ne "" && ($limit eq "" || $value < $limit)} { set limit $value }
}
if {![file exists $::env(CHECK_DEF)]} { error "no layout $::env(CHECK_DEF)" }
if {$limit eq ""} {
    puts "$::env(CHECK_MODE) $::env(CHECK_CORNER): the constraints set no transition limit on clock paths, so none is measured"
    exit 0
}

source checks/layout.tcl

# CLOCK NETWORK
# Every pin from the ports of this mode's clocks through buffers, inverters, muxes and gates to
# the clock pins.
set pins {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} { error "clock [get_name $clock] does not start at a port" }
        lappend nets [$bterm getNet]
    }
}
if {[llength $nets] == 0} { error "the constraints define no clock" }
set seen [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend pins $iterm
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|AO22|ICG)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            lappend pins $output
            lappend nets [$output getNet]
        }
    }
}

# SLEW
set worst 0.0
set over 0
foreach iterm $pins {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {![string is double -strict $slew]} { error "no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {$slew > $worst} { set worst $slew }
    if {$slew > $limit} {
        incr over
        if {$over <= 20} { puts [format "%s\t%s\t%s/%s\t%.1f" $mode $corner [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew] }
    }
}
puts [format "%s\t%s\tclock pins %d\tworst slew %.1f ps\tlimit %.1f ps\tover %d" $mode $corner [llength $pins] $worst $limit $over]
if {$over > 0} {
    puts [format "MISS %s %s %d clock-tree pins over the %.1f ps transition limit, worst %.1f ps" $mode $corner $over $limit $worst]
    exit 1
}
