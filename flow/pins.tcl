source flow/kit.tcl
set results $::env(RESULTS)
read_db $results/2_2_scan.odb

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc ports {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }] }

# Signal pins of an abstract: name to layer and rectangle, with the abstract's size.
proc abstract_pins {path} {
    set handle [open $path]
    set pin ""
    set shapes {}
    set size {}
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { if {$size eq ""} { set size [list [lindex $words 1] [lindex $words 3]] } }
            PIN { set pin [lindex $words 1] }
            USE { if {[lindex $words 1] ne "SIGNAL"} { set pin "" } }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$pin ne ""} { dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]] } }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    close $handle
    if {[dict size $shapes] == 0 || $size eq ""} { error "Pins: no outline or signal pins in $path" }
    dict for {name rects} $shapes {
        if {[llength $rects] != 1} { error "Pins: $name has [llength $rects] shapes in $path" }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $shapes [$bterm getName]]} { error "Pins: [$bterm getName] is not in $path" }
    }
    list $size [dict map {name rects} $shapes { lindex $rects 0 }]
}

# Each signal pin must stand as one rectangle on the layer and at the place given.
proc check_pin {name layer x1 y1 x2 y2} {
    set bterm [[ord::get_db_block] findBTerm $name]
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

# PINS OF THE LAYOUT IN THE SAME SLOT
# A grade that must fill another layout's slot takes every signal pin from that layout's abstract
# (PIN_ABSTRACT), at the same place, on the same layer and at the same size, and checks each.
if {[info exists ::env(PIN_ABSTRACT)]} {
    lassign [abstract_pins $::env(PIN_ABSTRACT)] size shapes
    dict for {name rect} $shapes {
        lassign $rect layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    dict for {name rect} $shapes {
        check_pin $name {*}$rect
    }
    write_db $results/2_3_pins.odb
    exit
}

# PINS IN ANOTHER LAYOUT'S ORDER
# A derivative on another die keeps every signal pin of a layout's abstract (PIN_ORDER) on the
# same edge, in the same order along it, on the same layer and at the same size. Its place along
# the edge is scaled with the core, both cores keeping the same margin, and set on the nearest
# track. A pin that would then come within two tracks of the one before it moves on along the edge.
if {[info exists ::env(PIN_ORDER)]} {
    lassign [abstract_pins $::env(PIN_ORDER)] size shapes
    lassign $size from_width from_height
    set die [$block getDieArea]
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set margin [um [[$block getCoreArea] xMin]]
    set pins {}
    dict for {name rect} $shapes {
        lassign $rect layer x1 y1 x2 y2
        if {$x1 == 0} {
            set edge west
        } elseif {abs($x2 - $from_width) < 0.0005} {
            set edge east
        } elseif {$y1 == 0} {
            set edge south
        } elseif {abs($y2 - $from_height) < 0.0005} {
            set edge north
        } else {
            error "Pins: $name in $::env(PIN_ORDER) is on no edge"
        }
        set along [expr {$edge in {north south} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
        dict lappend pins $edge [list $along $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    set placed {}
    dict for {edge entries} $pins {
        set vertical [expr {$edge in {north south}}]
        set from_core [expr {($vertical ? $from_width : $from_height) - 2 * $margin}]
        set to_core [expr {($vertical ? $width : $height) - 2 * $margin}]
        set last ""
        foreach entry [lsort -real -index 0 $entries] {
            lassign $entry along name layer pin_width pin_height
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
            set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
            set wanted [expr {round(($margin + ($along - $margin) * $to_core / $from_core) * [$block getDbUnitsPerMicron])}]
            set index [lsearch -integer -bisect $tracks $wanted]
            if {$index < 0} { set index 0 }
            if {$index + 1 < [llength $tracks] &&
                    [lindex $tracks [expr {$index + 1}]] - $wanted < $wanted - [lindex $tracks $index]} {
                incr index
            }
            if {$last ne "" && $index < $last + 2} { set index [expr {$last + 2}] }
            set last $index
            set centre [um [lindex $tracks $index]]
            switch $edge {
                west { set location [list [expr {$pin_width / 2.0}] $centre] }
                east { set location [list [expr {$width - $pin_width / 2.0}] $centre] }
                south { set location [list $centre [expr {$pin_height / 2.0}]] }
                north { set location [list $centre [expr {$height - $pin_height / 2.0}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
            lassign $location x y
            check_pin $name $layer [expr {$x - $pin_width / 2.0}] [expr {$y - $pin_height / 2.0}] \
                [expr {$x + $pin_width / 2.0}] [expr {$y + $pin_height / 2.0}]
            dict lappend placed $edge $name
        }
    }
    dict for {edge names} $placed {
        puts [format "Pins: %d on the %s edge, from %s to %s" [llength $names] $edge [lindex $names 0] [lindex $names end]]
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
