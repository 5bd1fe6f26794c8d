source checks/layout.tcl

set insertion_limit 350.0
set skew_limit 80.0
set judged {uclk evclk}

# SINKS BY TREE
# Spare flops count as sinks of the tree that clocks them.
set registers [dict create]
set spares [dict create]
set macros [dict create]
set untraced 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set tree [tree_of $iterm]
    if {$tree eq ""} { incr untraced; continue }
    dict lappend registers $tree [clock_arrival $pin]
    if {[spare [$iterm getInst]]} { dict incr spares $tree }
}
foreach pin [macro_clock_pins] {
    set tree [tree_of_pin $pin]
    if {$tree eq ""} { incr untraced; continue }
    dict lappend macros $tree [clock_arrival $pin]
}
if {$untraced > 0} { error "$untraced clock pins lead to no root clock mux" }
foreach tree $judged {
    if {![dict exists $registers $tree]} { error "no register on the $tree tree" }
}

# REPORT
# Skew is the spread of late arrivals over register clock pins, so the derate does not count
# twice. Macro clock pins stand beside it, as their offset from the registers' mean.
puts "mode\tcorner\ttree\tsinks\tspare_sinks\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tmacro_pins\tmacro_offset_ps"
set misses 0
foreach tree [lsort [dict keys $registers]] {
    set arrivals [dict get $registers $tree]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set macro_text "0\t-"
    if {[dict exists $macros $tree]} {
        set pins [dict get $macros $tree]
        set macro_text [format "%d\t%+.1f..%+.1f" [llength $pins] \
            [expr {[tcl::mathfunc::min {*}$pins] - $mean}] [expr {[tcl::mathfunc::max {*}$pins] - $mean}]]
    }
    set spare_sinks [expr {[dict exists $spares $tree] ? [dict get $spares $tree] : 0}]
    puts [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $mode $corner $tree [llength $arrivals] \
        $spare_sinks $low $mean $high $skew $macro_text]

    if {$tree ni $judged} continue
    if {$skew > $skew_limit} {
        puts [format "MISS %s %s %s skew %.1f ps over %.0f ps" $mode $corner $tree $skew $skew_limit]
        incr misses
    }
    # The insertion limit is that of the functional clocks. In shift the tree hangs below the
    # scan clock's own path to the mux, so that figure is reported only.
    if {$mode eq "func" && $high > $insertion_limit} {
        puts [format "MISS %s %s %s insertion delay %.1f ps over %.0f ps" $mode $corner $tree $high $insertion_limit]
        incr misses
    }
}
exit [expr {$misses > 0}]
