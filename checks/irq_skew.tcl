source checks/layout.tcl

set skew_limit 30.0

# INTERRUPT REGISTERS
set arrivals {}
puts "mode\tcorner\tport\tregister\tclock_ps"
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^trig_irq\[\d+\]$} $port]} continue
    set driver [driver_behind_buffers [[$block findBTerm $port] getNet]]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ni {QN Q}} { error "$port is not driven by a register" }
    set clock_pin [sta_pin [[$driver getInst] findITerm CLK]]
    set arrival [clock_arrival $clock_pin]
    lappend arrivals $arrival
    puts [format "%s\t%s\t%s\t%s\t%.1f" $mode $corner $port [string map {\\ {}} [[$driver getInst] getName]] $arrival]
}
if {[llength $arrivals] != 16} { error "[llength $arrivals] trig_irq registers found, 16 expected" }

# SKEW
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "%s\t%s\tskew\t%.1f ps\t(limit %.0f ps)" $mode $corner $skew $skew_limit]
if {$skew > $skew_limit} {
    puts [format "MISS %s %s trig_irq register skew %.1f ps over %.0f ps" $mode $corner $skew $skew_limit]
    exit 1
}
