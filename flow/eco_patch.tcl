set corners {slow fast}
source flow/kit.tcl
source flow/clock_report.tcl
source flow/modes.tcl
source flow/eco_metal_procs.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db $results/6_final.odb
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# BASE TIMING
# The changed register's paths in the base layout, for the record
read_modes
source $platform/setRC.tcl
read_spef $results/6_final.spef
set file [open $reports/7_1_eco_base_paths.rpt w]
report_pin_paths $file $eco_register/D
close $file

proc find_iterm {pin instance} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $instance/$pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES ON OFFER
# A spare is free while its output is open and every input is on its island's tie net.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}

set register [$block findInst $eco_register]
if {$register eq "NULL"} { error "no register $eco_register" }
lassign [centre $register] register_x register_y

# SOURCES
# Every source is read from the base layout before anything is rewired.
set sources {}
foreach gate $eco_gates {
    lassign $gate name cell inputs output
    foreach {pin source} $inputs {
        if {[lindex $source 0] eq "gate"} continue
        set net [[find_iterm {*}$source] getNet]
        if {$net eq "NULL"} { error "source $source has no net" }
        dict set sources $source $net
    }
}
set load_iterm [find_iterm {*}$eco_load]
set base_net [$load_iterm getNet]

# SPARE CHOICE
# Each gate takes the nearest free spare of its cell to the changed register.
set used {}
set chosen {}
foreach gate $eco_gates {
    lassign $gate name cell
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $cell || [$inst getName] in $used || ![spare_free $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $cell" }
    lappend used [$best getName]
    dict set chosen $name $best
}

# REWIRING
# Inputs leave the tie net for their sources, outputs get new nets, and the register's pin
# moves to the last gate. Spares and tie nets are dont_touch, which is lifted for the edit.
set touched {}
set lost_pins {}
set report [open $reports/7_1_eco_patch.rpt w]
puts $report "gate\tspare\tcell\tdistance to register (um, x + y)\tinputs"
foreach gate $eco_gates {
    lassign $gate name cell inputs output
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    set connections {}
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        lappend lost_pins [$tie getName]
        if {[lindex $source 0] eq "gate"} {
            set net [$block findNet eco_[lindex $source 1]]
        } else {
            set net [dict get $sources $source]
        }
        $iterm connect $net
        lappend touched [$net getName] [$tie getName]
        lappend connections "$pin=[$net getName]"
    }
    set net [odb::dbNet_create $block eco_$name]
    $net setSigType SIGNAL
    [$inst findITerm $output] connect $net
    lappend touched [$net getName]
    lassign [centre $inst] x y
    puts $report [format "%s\t%s\t%s\t%.1f\t%s" $name [$inst getName] $cell \
        [um [expr {abs($x - $register_x) + abs($y - $register_y)}]] [join $connections " "]]
}
$load_iterm disconnect
$load_iterm connect [$block findNet eco_[lindex [lindex $eco_gates end] 0]]
lappend lost_pins [$base_net getName]
lappend touched [$base_net getName]
foreach name $used { [$block findInst $name] setDoNotTouch 1 }

# WIRES
# Every net keeps its wire. The router trims the branches that lead to pins that a net lost,
# and adds those to its new pins.
set touched [lsort -unique $touched]
set lost_pins [lsort -unique $lost_pins]
puts $report ""
puts $report "nets that lost a pin: [join $lost_pins { }]"
puts $report "nets that gained a pin: [join [lmap name $touched { expr {$name in $lost_pins || [string match eco_* $name] ? [continue] : $name} }] { }]"
puts $report "new nets: [join [lmap name $touched { expr {[string match eco_* $name] ? $name : [continue]} }] { }]"
close $report

set file [open $results/7_1_eco_nets.txt w]
puts $file [join $touched \n]
close $file
write_db $results/7_1_eco_patch.odb
write_def $results/7_1_eco_patch.def
