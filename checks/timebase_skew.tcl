source checks/layout.tcl

set skew_limit 100.0

# FIRST SYNCHRONIZER STAGES
# Each time_gray bit reaches one register on the evclk tree and one on the uclk tree. Its offset
# there is the data arrival at D less the clock arrival, so a spread of the 40 clock pins counts
# too. Rising and falling bits are both taken, at the late derate: the constraints cut the hold
# check from these ports, which leaves no early arrival.
set offsets [dict create]
puts "mode\tcorner\tport\ttree\tearly_ps\tlate_ps\tclock_ps"
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^time_gray\[\d+\]$} $port]} continue
    set registers [dict create]
    set loads [loads_behind_buffers [[$block findBTerm $port] getNet]]
    if {[llength $loads] != 2} { error "$port reaches [llength $loads] cell pins, not the two first stages" }
    foreach load $loads {
        set inst [$load getInst]
        set clock_iterm [$inst findITerm CLK]
        if {[[$load getMTerm] getName] ne "D" || $clock_iterm eq "NULL"} {
            error "$port reaches [$inst getName]/[[$load getMTerm] getName], not a register's D pin"
        }
        dict set registers [tree_of $clock_iterm] [list $load $clock_iterm]
    }
    if {[lsort [dict keys $registers]] ne {evclk uclk}} {
        error "$port reaches the trees [dict keys $registers], not one register on each of evclk and uclk"
    }
    dict for {tree pins} $registers {
        lassign $pins data_iterm clock_iterm
        set data_pin [sta_pin $data_iterm]
        set rise [get_property $data_pin arrival_max_rise]
        set fall [get_property $data_pin arrival_max_fall]
        set late [tcl::mathfunc::max $rise $fall]
        set early [tcl::mathfunc::min $rise $fall]
        set clock [clock_arrival [sta_pin $clock_iterm]]
        foreach value [list $late $early] {
            if {![string is double -strict $value] || abs($value) > 1e6} { error "$port has no arrival at its $tree register" }
        }
        dict lappend offsets $tree [list [expr {$early - $clock}] [expr {$late - $clock}]]
        puts [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $mode $corner $port $tree $early $late $clock]
    }
}

# SKEW BY DOMAIN
set misses 0
foreach tree {evclk uclk} {
    if {![dict exists $offsets $tree] || [llength [dict get $offsets $tree]] != 40} { error "40 time_gray bits expected on $tree" }
    set early [tcl::mathfunc::min {*}[lmap pair [dict get $offsets $tree] { lindex $pair 0 }]]
    set late [tcl::mathfunc::max {*}[lmap pair [dict get $offsets $tree] { lindex $pair 1 }]]
    set skew [expr {$late - $early}]
    puts [format "%s\t%s\t%s\tskew\t%.1f ps\t(limit %.0f ps)" $mode $corner $tree $skew $skew_limit]
    if {$skew >= $skew_limit} {
        puts [format "MISS %s %s time_gray skew to the first %s stage %.1f ps, limit under %.0f ps" $mode $corner $tree $skew $skew_limit]
        incr misses
    }
}
exit [expr {$misses > 0}]
