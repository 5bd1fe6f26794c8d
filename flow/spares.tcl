# Cells of one spare island: name stem, master and count.
set spare_island {
    nand2 NAND2x1_ASAP7_75t_L 4
    nor2 NOR2x1_ASAP7_75t_L 4
    nand3 NAND3x1_ASAP7_75t_L 1
    nor3 NOR3x1_ASAP7_75t_L 1
    inv INVx2_ASAP7_75t_L 4
    buf BUFx2_ASAP7_75t_L 2
    bufx4 BUFx4f_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 2
    xor2 XOR2x1_ASAP7_75t_L 1
    xnor2 XNOR2x1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L

proc spare {inst} { string match spare_* [$inst getName] }

# Clock domain of each register, by the functional clock that reaches its clock pin.
proc register_domains {} {
    set block [ord::get_db_block]
    set domains [dict create]
    foreach clock {uclk evclk rclk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { dict set domains $inst $clock }
        }
    }
    return $domains
}

# Net that leaves a clock's root mux, ahead of every clock gate: of the cells on the clock
# port, the one whose output has the most loads.
proc root_clock_net {clock} {
    set block [ord::get_db_block]
    set root NULL
    set most 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set loads [llength [[$output getNet] getITerms]]
            if {$loads > $most} {
                set root [$output getNet]
                set most $loads
            }
        }
    }
    if {$root eq "NULL"} { error "Spares: no root net found on $clock" }
    return $root
}

# SPARE ISLANDS
# The core is cut into tiles of about pitch um. A tile whose placed logic covers at least
# min_share of its free area gets one island, at the placed cell nearest the centre of that
# logic. Tiles over the macros and the empty strips along the port edges get none. The island
# has a flop for each clock domain that clocks at least a third of the tile's registers, and a
# domain that wins no tile gets its flop in the island nearest the centre of its registers.
proc insert_spare_islands {pitch min_share report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set columns [expr {max(1, round([$core dx] / double($dbu) / $pitch))}]
    set rows [expr {max(1, round([$core dy] / double($dbu) / $pitch))}]
    set tile_width [expr {[$core dx] / double($columns)}]
    set tile_height [expr {[$core dy] / double($rows)}]
    set domains [register_domains]
    set clearance 0
    if {[info exists ::env(SPARE_EDGE_CLEARANCE)]} { set clearance [expr {$::env(SPARE_EDGE_CLEARANCE) * $dbu}] }
    set die_top [[$block getDieArea] yMax]

    # PLACED LOGIC BY TILE
    set tiles [dict create]
    set macro_boxes {}
    set domain_centres [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macro_boxes [$inst getBBox]
            continue
        }
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
        set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set domain [expr {[dict exists $domains $inst] ? [dict get $domains $inst] : ""}]
        dict lappend tiles [list $column $row] [list $inst $x $y $area $domain]
        if {$domain ne ""} { dict lappend domain_centres $domain [list $x $y] }
    }

    # ISLAND PLACES
    set islands {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {[$core xMin] + $column * $tile_width}]
            set y0 [expr {[$core yMin] + $row * $tile_height}]
            set x1 [expr {$x0 + $tile_width}]
            set y1 [expr {$y0 + $tile_height}]

            # Free area of the tile: the macros' footprints are taken out.
            set free [expr {$tile_width * $tile_height}]
            foreach box $macro_boxes {
                set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
                if {$dx > 0 && $dy > 0} { set free [expr {$free - $dx * $dy}] }
            }
            if {![dict exists $tiles [list $column $row]]} continue
            set cells [dict get $tiles [list $column $row]]
            set logic 0.0
            set sum_x 0.0
            set sum_y 0.0
            set votes [dict create uclk 0 evclk 0 rclk 0]
            foreach cell $cells {
                lassign $cell inst x y area domain
                set logic [expr {$logic + $area}]
                set sum_x [expr {$sum_x + $x * $area}]
                set sum_y [expr {$sum_y + $y * $area}]
                if {$domain ne ""} { dict incr votes $domain }
            }
            if {$free <= 0 || $logic < $min_share * $free} continue

            # Centre of the tile's logic, moved onto the nearest placed cell so that the island
            # starts on a legal row and away from the macros. In a dense layout the port strips
            # along the north and south edges hold logic too, and an island then starts at
            # least SPARE_EDGE_CLEARANCE um from those edges.
            set centre_x [expr {$sum_x / $logic}]
            set centre_y [expr {$sum_y / $logic}]
            set nearest ""
            foreach cell $cells {
                lassign $cell inst x y
                if {$clearance > 0 && ($y < $clearance || $y > $die_top - $clearance)} continue
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $inst
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} continue
            set registers [tcl::mathop::+ {*}[dict values $votes]]
            set flops {}
            dict for {domain count} $votes {
                if {$registers > 0 && 3 * $count >= $registers} { lappend flops $domain }
            }
            lassign [$nearest getLocation] origin_x origin_y
            lappend islands [dict create name spare_c${column}r${row} x $origin_x y $origin_y \
                share [expr {100.0 * $logic / $free}] votes $votes flops $flops]
        }
    }
    if {[llength $islands] == 0} { error "Spares: no tile holds enough logic for an island" }
    foreach domain {uclk evclk rclk} {
        if {[lsearch -exact [concat {*}[lmap island $islands { dict get $island flops }]] $domain] >= 0} continue
        if {![dict exists $domain_centres $domain]} { error "Spares: no register of $domain is placed" }
        set points [dict get $domain_centres $domain]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        set best 0
        set best_distance ""
        set index 0
        foreach island $islands {
            set distance [expr {abs([dict get $island x] - $x) + abs([dict get $island y] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set island [lindex $islands $best]
        dict lappend island flops $domain
        lset islands $best $island
    }

    # CELLS
    set masters {}
    foreach {stem master_name count} $::spare_island {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "Spares: no master $master_name" }
        lappend masters $stem $master $count
    }
    set flop_master [[ord::get_db] findMaster $::spare_flop]
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
    set tie_limit [liberty_max_capacitance INVx1_ASAP7_75t_L]
    if {$tie_limit eq ""} { error "Spares: Liberty gives INVx1_ASAP7_75t_L no load limit" }
    set wire_per_um [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e-6}]

    set file [open $report w]
    puts $file "island\tx_um\ty_um\tlogic_share_pct\tuclk_registers\tevclk_registers\trclk_registers\tflops\tcells\tties"
    set total 0
    foreach island $islands {
        set name [dict get $island name]
        set origin_x [dict get $island x]
        set origin_y [dict get $island y]
        set kinds $masters
        foreach domain [dict get $island flops] {
            lappend kinds flop_$domain $flop_master 1
        }

        # Cells side by side along the row from the origin; legalization settles them.
        set inputs {}
        set members {}
        set offset 0
        foreach {stem master count} $kinds {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${name}_${stem}_$index]
                $inst setLocation [expr {$origin_x + $offset}] $origin_y
                $inst setPlacementStatus PLACED
                set offset [expr {$offset + [$master getWidth]}]
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect [root_clock_net [string range $stem 5 end]]
                    } else {
                        lappend inputs $iterm
                    }
                }
            }
        }

        # TIES
        # Every input is tied low, through as few tie cells as their load limit allows.
        set pin_cap 0.0
        foreach iterm $inputs {
            set port [[sta::db_to_sta_pin $iterm] liberty_port]
            set pin_cap [expr {max($pin_cap, [sta::capacitance_ui_sta [get_property $port capacitance]])}]
        }
        set span [expr {$offset / double($dbu)}]
        set per_tie [expr {int(($tie_limit - $span * $wire_per_um) / $pin_cap)}]
        if {$per_tie < 1} { error "Spares: the tie cell cannot drive one input of $name" }
        set ties 0
        for {set first 0} {$first < [llength $inputs]} {incr first $per_tie} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$ties]
            set net [odb::dbNet_create $block ${name}_tie_${ties}_net]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $per_tie - 1}]] {
                $iterm connect $net
            }
            $tie setLocation [expr {$origin_x + $offset}] $origin_y
            $tie setPlacementStatus PLACED
            $net setDoNotTouch 1
            set offset [expr {$offset + [$tie_master getWidth]}]
            lappend members $tie
            incr ties
        }

        # Repair leaves the spares as they are. The clock tree stage releases the flops while
        # the tree is built, since the tree builder stops at a dont_touch register.
        foreach inst $members {
            $inst setDoNotTouch 1
        }
        set votes [dict get $island votes]
        puts $file [format "%s\t%.2f\t%.2f\t%.1f\t%d\t%d\t%d\t%s\t%d\t%d" $name \
            [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] [dict get $island share] \
            [dict get $votes uclk] [dict get $votes evclk] [dict get $votes rclk] \
            [join [dict get $island flops] ,] [llength $members] $ties]
        incr total [llength $members]
    }
    close $file
    puts [format "Spares: %d islands, %d cells, in %d x %d tiles of %.1f x %.1f um" [llength $islands] $total \
        $columns $rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]
    return [llength $islands]
}

proc spare_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare $inst]} { lappend cells $inst }
    }
    return $cells
}

proc spare_flops_dont_touch {value} {
    foreach inst [spare_cells] {
        if {[$inst findITerm CLK] ne "NULL"} { $inst setDoNotTouch $value }
    }
}

# After legalization the spares keep their places through every later stage.
proc fix_spares {} {
    foreach inst [spare_cells] {
        $inst setPlacementStatus FIRM
    }
}
