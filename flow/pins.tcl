source flow/kit.tcl
set results $::env(RESULTS)
read_db $results/2_2_scan.odb

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc ports {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }] }

# PINS OF THE LAYOUT IN THE SAME SLOT
# A grade that must fill another layout's slot takes every signal pin from that layout's abstract
# (PIN_ABSTRACT), at the same place, on the same layer and at the same size, and checks each.
if {[info exists ::env(PIN_ABSTRACT)]} {
    set handle [open $::env(PIN_ABSTRACT)]
    set pin ""
    set shapes {}
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1] }
            USE { if {[lindex $words 1] ne "SIGNAL"} { set pin "" } }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$pin ne ""} { dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]] } }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    close $handle
    if {[dict size $shapes] == 0} { error "Pins: no signal pins in $::env(PIN_ABSTRACT)" }
    dict for {name rects} $shapes {
        if {[llength $rects] != 1} { error "Pins: $name has [llength $rects] shapes in $::env(PIN_ABSTRACT)" }
        lassign [lindex $rects 0] layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $shapes $name]} { error "Pins: $name is not in $::env(PIN_ABSTRACT)" }
        lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
        set boxes [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] {
            list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
        } }]
        set placed [lindex $boxes 0 0]
        if {[llength [concat {*}$boxes]] != 1 || [lindex $placed 0] ne $layer ||
                [expr {max(abs([lindex $placed 1] - $x1), abs([lindex $placed 2] - $y1), abs([lindex $placed 3] - $x2),
                abs([lindex $placed 4] - $y2))}] > 0.0005} {
            error "Pins: $name placed at $boxes, not at $layer $x1 $y1 $x2 $y2"
        }
    }
    write_db $results/2_3_pins.odb
    exit
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]

# Queue macros by core, and the edge that each one turns to its logic.
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> core_number]} continue
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] in {R0 MX} ? [um [$box xMin]] : [um [$box xMax]]}]
    dict set queues $core_number $pin_edge
}

# EVENT INGRESS
# The pins of each core stand on the north (cores 0-7) or south (8-15) edge over that core's
# own ingress logic: from its macro's pin edge to the middle of the double tile that it shares
# with the other core of its merge node.
set keep_clear 2.0
dict for {core_number pin_edge} $queues {
    set partner_edge [dict get $queues [expr {$core_number ^ 1}]]
    set middle [expr {($pin_edge + $partner_edge) / 2.0}]
    if {$pin_edge < $middle} {
        set from [expr {$pin_edge + $keep_clear}]
        set to [expr {$middle - $keep_clear / 2}]
    } else {
        set from [expr {$middle + $keep_clear / 2}]
        set to [expr {$pin_edge - $keep_clear}]
    }
    set edge [expr {$core_number < 8 ? "top" : "bottom"}]
    set names {}
    foreach port [ports ev_data*] {
        regexp {\[(\d+)\]} $port -> bit
        if {$bit / 24 == $core_number} { lappend names $port }
    }
    lappend names "ev_valid\[$core_number\]" "ev_credit\[$core_number\]"
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# CENTRE BAND, WEST AND EAST
# West pins stay between the queue bands, where the time-base synchronizers and the register
# port sit. The Gray time bus is kept together in bit order at the middle of the edge.
set band_bottom [expr {[um [$core yMin]] + 30.0}]
set band_top [expr {[um [$core yMax]] - 30.0}]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [ports time_gray*] -group -order
set_io_pin_constraint -pin_names [ports time_gray*] -region [format "left:%.3f-%.3f" [expr {$middle - 8}] [expr {$middle + 8}]]
set west [concat [ports reg_*] [ports *_rst_n] [ports {rclk scan_clk scan_mode scan_en}] [ports scan_in*] [ports scan_out*]]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $band_bottom $band_top]
set_io_pin_constraint -pin_names [ports trig_*] -region [format "right:%.3f-%.3f" $band_bottom $band_top]

# CLOCKS
# uclk enters at the middle of the south edge and evclk at the middle of the north edge, so each
# tree starts at the centre of the logic that it clocks.
place_pin -pin_name uclk -layer M5 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name evclk -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

write_db $results/2_3_pins.odb
