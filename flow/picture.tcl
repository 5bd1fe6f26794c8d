set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set show $::env(SHOW)
if {$show ni {units clocks eco}} { error "Picture: SHOW is units, clocks or eco, not $show" }

# Highlight groups draw in fixed colours.
array set colour {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}

# The legend runs along the bottom edge, below the die, or below the area of a detail.
proc legend {entries {origin {0.0 -4.0}} {scale 1.0}} {
    lassign $origin x y
    foreach {colours text} $entries {
        foreach colour $colours {
            add_label -position [list $x $y] -anchor "left center" -size 10 -color $colour "\u25a0"
            set x [expr {$x + 3.0 * $scale}]
        }
        add_label -position [list [expr {$x + 0.5 * $scale}] $y] -anchor "left center" -size 10 -color #c0c0c0 $text
        set x [expr {$x + (1.6 * [string length $text] + 4.5) * $scale}]
    }
}

proc png_chunk {file type data} {
    puts -nonewline $file [binary format I [string length $data]]
    puts -nonewline $file $type$data
    puts -nonewline $file [binary format I [zlib crc32 $type$data]]
}

# Qt writes a full-colour PNG of some 600 kB at this size. The picture is taken as PPM and
# written again with a 6 x 6 x 6 colour cube as palette, which keeps it near 100 kB.
proc save_picture {path {area {}}} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$area eq ""} {
        set area [list -1.0 -8.0 [expr {[$die xMax] / double($dbu) + 1.0}] [expr {[$die yMax] / double($dbu) + 1.0}]]
    }
    set raw $path.ppm
    save_image -area $area -width 800 $raw
    set file [open $raw rb]
    set data [read $file]
    close $file
    file delete $raw
    if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
        error "Picture: $raw is not a binary PPM"
    }
    binary scan [string range $data [string length $header] end] cu* samples
    if {[llength $samples] != 3 * $width * $height} { error "Picture: $raw is cut short" }

    set level {}
    for {set value 0} {$value < 256} {incr value} {
        lappend level [expr {round($value / 51.0)}]
    }
    set pixels {}
    set column 0
    foreach {red green blue} $samples {
        if {$column == 0} { lappend pixels 0 }
        lappend pixels [expr {36 * [lindex $level $red] + 6 * [lindex $level $green] + [lindex $level $blue]}]
        if {[incr column] == $width} { set column 0 }
    }
    set palette {}
    for {set index 0} {$index < 216} {incr index} {
        lappend palette [expr {51 * ($index / 36)}] [expr {51 * ($index / 6 % 6)}] [expr {51 * ($index % 6)}]
    }

    set file [open $path wb]
    puts -nonewline $file "\x89PNG\r\n\x1a\n"
    png_chunk $file IHDR [binary format IIccccc $width $height 8 3 0 0 0]
    png_chunk $file PLTE [binary format c* $palette]
    png_chunk $file IDAT [zlib compress [binary format c* $pixels] 9]
    png_chunk $file IEND ""
    close $file
}

# PLACED CELLS BY UNIT
# Registers and the cells that synthesis named keep the unit in their name. The root's floor
# registers sit at the top level and belong to the tree. Highlights come in eight colours, so
# the fourth matcher takes the first matcher's colour again.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_port\[(\d+)\]\.} $name -> core]} { return [expr {$core % 2 ? 5 : 0}] }
    if {[regexp {^g_match\[(\d+)\]\.} $name -> matcher]} { return [lindex {2 3 6} [expr {$matcher % 3}]] }
    if {[regexp {^(u_tree\.|floor_stamp\[)} $name]} { return 1 }
    if {[regexp {^u_trigger\.} $name]} { return 4 }
    if {[regexp {^(u_regs|u_timebase)\.} $name]} { return 7 }
    return ""
}

if {$show eq "units"} {
    set unit [dict create]
    set unnamed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set name [$inst getName]
        set group [unit_of $name]
        if {$group ne ""} {
            dict set unit $name $group
        } elseif {[regexp {^_\d+_$} $name]} {
            lappend unnamed $inst
        }
    }

    # The logic between registers has numbered names. Each such cell joins the unit that most
    # of its neighbours belong to, over nets of up to 24 pins, so that clocks, resets and
    # broadcasts do not pull cells across the block. Repair buffers and taps stay grey.
    set neighbours [dict create]
    foreach inst $unnamed {
        set peers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach pin $pins {
                if {[$pin getInst] ne $inst} { lappend peers [[$pin getInst] getName] }
            }
        }
        dict set neighbours [$inst getName] $peers
    }
    while {1} {
        set found {}
        dict for {name peers} $neighbours {
            if {[dict exists $unit $name]} continue
            set votes [dict create]
            foreach peer $peers {
                if {[dict exists $unit $peer]} { dict incr votes [dict get $unit $peer] }
            }
            if {[dict size $votes] > 0} {
                lappend found $name [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
            }
        }
        if {[llength $found] == 0} break
        set unit [dict merge $unit $found]
    }
    dict for {name group} $unit {
        gui::highlight_inst $name $group
    }

    # SPARE ISLANDS
    # Eight highlight colours are taken, and an island's cells are too small to see at this
    # size, so each island is marked by a white square at the centre of its cells.
    set islands [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c[0-9]+r[0-9]+)_} [$inst getName] -> island]} continue
        set box [$inst getBBox]
        dict lappend islands $island [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {island points} $islands {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] / $dbu}]
        add_label -position [list $x $y] -anchor "center" -size 8 -color #ffffff "\u25a0"
    }
    puts "Picture: [dict size $islands] spare islands"

    legend [list $colour(0) "even cores" $colour(5) "odd cores" $colour(1) "merge tree" \
        [list $colour(2) $colour(3) $colour(6)] "matchers" $colour(4) "trigger" \
        $colour(7) "register port, time base" #ffffff "spare islands" #808080 "other"]
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    save_picture $::env(PICTURE)
}

# ROUTED CLOCK TREES
# Each tree is followed from its port through buffers, inverters and the nets that the tree
# builder marked as clock. The scan clock reaches the functional trees through the clock muxes,
# so the functional clocks go first and keep their nets.
if {$show eq "clocks"} {
    set owner [dict create]
    foreach {clock group} {uclk 1 evclk 2 rclk 3 scan_clk 4} {
        set port [$block findBTerm $clock]
        if {$port eq "NULL"} { error "Picture: no port $clock" }
        set queue [list [$port getNet]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {[dict exists $owner [$net getName]]} continue
            dict set owner [$net getName] $clock
            gui::highlight_net [$net getName] $group
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set repeater [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                    if {$repeater || [[$output getNet] getSigType] eq "CLOCK"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    set counts [dict create]
    dict for {net clock} $owner { dict incr counts $clock }
    puts "Picture: clock nets $counts"

    legend [list $colour(1) uclk $colour(2) evclk $colour(3) rclk $colour(4) scan_clk #606060 "other signals, M1 to M7"]
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false
    foreach layer {M8 M9 V8 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
        gui::set_display_controls "Layers/$layer" color #383838
    }
    save_picture $::env(PICTURE)
}

# METAL-ONLY CHANGE
# The nets that the change touched, in colours, over the other wiring of M1 to M3 in grey, with
# the spares that it used and the changed register outlined. The area holds those cells with a
# margin, and the legend runs below it.
if {$show eq "eco"} {
    set file [open $::env(ECO_NETS)]
    set touched [split [string trim [read $file]] \n]
    close $file
    set dbu [$block getDbUnitsPerMicron]
    set entries {}
    set group 0
    foreach name $touched {
        if {[$block findNet $name] eq "NULL"} { error "Picture: no net $name" }
        gui::highlight_net $name $group
        lappend entries $colour($group) $name
        incr group
    }
    set box {}
    foreach name [split $::env(ECO_CELLS) ,] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "Picture: no instance $name" }
        gui::highlight_inst $name 7
        set bounds [$inst getBBox]
        set corners [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] { expr {$value / double($dbu)} }]
        if {$box eq ""} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
    lassign $box x_min y_min x_max y_max
    set margin 5.0
    set x_min [expr {$x_min - $margin}]
    set x_max [expr {$x_max + $margin}]
    set y_max [expr {$y_max + $margin}]
    set y_min [expr {$y_min - $margin}]
    set scale [expr {($x_max - $x_min) / 210.0}]
    set row [expr {8.0 * $scale}]
    set rows 0
    for {set first 0} {$first < [llength $entries]} {incr first 6} {
        incr rows
        legend [lrange $entries $first [expr {$first + 5}]] [list [expr {$x_min + $scale}] [expr {$y_min - $rows * $row}]] [expr {1.3 * $scale}]
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach layer {M1 M2 M3 V1 V2} {
        gui::set_display_controls "Layers/$layer" color #383838
    }
    save_picture $::env(PICTURE) [list $x_min [expr {$y_min - ($rows + 1) * $row}] $x_max $y_max]
}
