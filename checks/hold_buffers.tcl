source checks/layout.tcl

set limit 10.0

# DOMAIN OF AN ENDPOINT
# Scan-in pins, lockup latches and scan outputs are the scan domain. A register belongs to its
# clock tree, and a macro pin to the tree of its port's clock.
proc endpoint {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} { return [list scan ""] }
    if {[[$inst getMaster] isBlock]} {
        set clock [expr {[string index $pin 0] eq "w" ? "wclk" : "rclk"}]
        return [list [tree_of [$inst findITerm $clock]] [$inst getName]]
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} { return [list [tree_of $clock] ""] }
    return ""
}

proc port_domain {name} {
    foreach {prefix domain} {ev_ evclk trig_ uclk reg_ rclk scan_ scan} {
        if {[string match $prefix* $name]} { return $domain }
    }
    return ""
}

# The nearest endpoints of a hold buffer, searched forward through logic.
proc nearest_endpoint {inst} {
    set nets [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0 && [dict size $seen] < 200} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                set domain [port_domain [$bterm getName]]
                if {$domain ne ""} { return [list $domain ""] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set found [endpoint $iterm]
                if {$found ne ""} { return $found }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return ""
}

# HOLD BUFFERS
set cell_area 0.0
set hold_area 0.0
set holds 0
set by_domain [dict create uclk {0 0.0} evclk {0 0.0} rclk {0 0.0} scan {0 0.0}]
set by_macro [dict create]
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {![hold_buffer $inst]} continue
    incr holds
    set hold_area [expr {$hold_area + $area}]
    lassign [nearest_endpoint $inst] domain macro
    if {![dict exists $by_domain $domain]} { lappend unplaced [$inst getName]; continue }
    lassign [dict get $by_domain $domain] count total
    dict set by_domain $domain [list [incr count] [expr {$total + $area}]]
    if {$macro ne ""} {
        if {![dict exists $by_macro $macro]} { dict set by_macro $macro {0 0.0} }
        lassign [dict get $by_macro $macro] count total
        dict set by_macro $macro [list [incr count] [expr {$total + $area}]]
    }
}
if {$cell_area == 0} { error "the layout has no cells" }
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] hold buffers reach no register, macro or port: [lrange $unplaced 0 9]"
}

# REPORT
proc share {area} { expr {100.0 * $area / $::cell_area} }
puts "domain\tbuffers\tarea_um2\tshare_pct"
dict for {domain figures} $by_domain {
    lassign $figures count area
    puts [format "%s\t%d\t%.2f\t%.2f" $domain $count $area [share $area]]
}
puts "macro\tbuffers\tarea_um2\tshare_pct"
set macro_area 0.0
foreach macro [lsort -dictionary [dict keys $by_macro]] {
    lassign [dict get $by_macro $macro] count area
    set macro_area [expr {$macro_area + $area}]
    puts [format "%s\t%d\t%.2f\t%.2f" [string map {\\ {}} $macro] $count $area [share $area]]
}
puts [format "macro inputs\t\t%.2f\t%.2f" $macro_area [share $macro_area]]
puts [format "total\t%d\t%.2f\t%.2f\t(standard cells %.1f um2)" $holds $hold_area [share $hold_area] $cell_area]
if {[share $hold_area] >= $limit} {
    puts [format "MISS hold buffers %.2f%% of standard-cell area, limit under %.0f%%" [share $hold_area] $limit]
    exit 1
}
