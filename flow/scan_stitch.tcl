proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A first synchronizer stage samples a port or a register of another clock on its D pin.
proc first_stage {inst clock} {
    foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only] {
        if {[$start is_top_level_port]} { return 1 }
        foreach other [get_property $start clocks] {
            if {[get_name $other] ne $clock} { return 1 }
        }
    }
    return 0
}

# A register that launches a crossing drives a register of another clock from its output. At
# a chain's end its output would also reach scan_out, a port that no synchronizer guards.
proc launches_crossing {inst clock} {
    set block [ord::get_db_block]
    foreach end [get_fanout -from [sta::db_to_sta_pin [$inst findITerm QN]] -endpoints_only] {
        if {[$end is_top_level_port]} continue
        set other [$block findInst [get_full_name [get_cells -of_objects $end]]]
        if {$other eq "NULL" || [$other findITerm CLK] eq "NULL"} continue
        foreach capture [get_property [sta::db_to_sta_pin [$other findITerm CLK]] clocks] {
            if {[get_name $capture] ne $clock} { return 1 }
        }
    }
    return 0
}

proc chain_end_unfit {inst clock} {
    expr {[first_stage $inst $clock] || [launches_crossing $inst $clock]}
}

# Removes tie cells, buffers, inverters and delay cells that no longer drive anything. Repair
# can leave a pair of inverters on a scan net that the stitching later takes away.
proc sweep_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(TIE|BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
            set live 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set live 1 }
            }
            if {!$live} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} { odb::dbNet_destroy $net }
                }
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

# Chains are stitched one clock domain at a time, evclk, uclk, then rclk, each domain in rows
# of 10 um taken west to east and east to west in turn. Cutting that one order into equal parts
# gives chains balanced to within one flop that change clock tree at most once or twice.
proc stitch_scan_chains {chain_count report} {
    set row_height 10.0

    set order {}
    set domain_of {}
    foreach clock {evclk uclk rclk} {
        set flops {}
        foreach inst [scan_flops $clock] {
            lassign [$inst getLocation] x y
            set row [expr {int([um $y] / $row_height)}]
            set key [expr {$row % 2 ? -[um $x] : [um $x]}]
            lappend flops [list $row $key $inst]
            dict set domain_of $inst $clock
        }
        foreach entry [lsort -real -index 1 [lsort -integer -index 0 $flops]] {
            lappend order [lindex $entry 2]
        }
    }
    connect_chains $order $domain_of $chain_count $report
}

proc scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# CHAINS BY CLOCK LEAF
# After the clock tree the chains are stitched again, leaf by leaf: the flops of one leaf buffer
# follow each other, so that nearly every shift hop has both clock pins on one leaf net and sees
# no skew. Leaves are taken in bands of 20 um, west to east and east to west in turn, and the
# flops of a leaf from the one nearest the previous flop onwards.
proc restitch_by_leaf {chain_count report} {
    set block [ord::get_db_block]
    set band_height 20.0

    # The old lockup latches and their outputs go; every SI pin is connected again below.
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} continue
        set output [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }

    set order {}
    set domain_of {}
    foreach clock {evclk uclk rclk} {
        set leaves [dict create]
        foreach inst [scan_flops $clock] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
            dict set domain_of $inst $clock
        }
        set entries {}
        dict for {leaf flops} $leaves {
            set x 0.0
            set y 0.0
            foreach inst $flops {
                lassign [$inst getLocation] flop_x flop_y
                set x [expr {$x + [um $flop_x] / [llength $flops]}]
                set y [expr {$y + [um $flop_y] / [llength $flops]}]
            }
            set band [expr {int($y / $band_height)}]
            lappend entries [list $band [expr {$band % 2 ? -$x : $x}] $flops]
        }
        set here ""
        foreach entry [lsort -real -index 1 [lsort -integer -index 0 $entries]] {
            set rest [lindex $entry 2]
            if {$here eq ""} { set here [[lindex $rest 0] getLocation] }
            while {[llength $rest]} {
                set nearest 0
                set nearest_distance ""
                set index 0
                foreach inst $rest {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$nearest_distance eq "" || $distance < $nearest_distance} {
                        set nearest $index
                        set nearest_distance $distance
                    }
                    incr index
                }
                set inst [lindex $rest $nearest]
                lappend order $inst
                set here [$inst getLocation]
                set rest [lreplace $rest $nearest $nearest]
            }
        }
    }
    connect_chains $order $domain_of $chain_count $report 1
}

# CHAINS FROM ONE ORDER
# The order is cut into equal parts, one a chain. A chain starts behind its scan_in port buffer,
# where there is one.
proc chain_head {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] == 1} {
        set buffer [[lindex $inputs 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
    }
    return $net
}

# With buffered set, the scan_out port gets a new buffer of its own beside the last flop. The old
# port buffer may also drive functional loads of the old last flop, so it stays with them, and
# goes only when the port was its one load.
proc end_chain {chain net buffered} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [llength [$old getITerms]] == 1} { [$driver getInst] setDoNotTouch 0 }
    }
    if {$buffered} {
        set last [[$net getFirstOutput] getInst]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_${chain}_end_buffer]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_out_${chain}_end]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }
    $port connect $net
}

proc connect_chains {order domain_of chain_count report {buffered 0}} {
    set block [ord::get_db_block]
    set flop_count [llength $order]
    # Spare flops stay off the chains.
    set scan_count 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_count }
    }
    if {$flop_count != $scan_count} { error "Scan: $scan_count scan flops but $flop_count on functional clocks" }

    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set file [open $report w]
    puts $file "chain\tflops\tlatches\tfirst\tlast"
    set start 0
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
        set flops [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # No chain may end on a first synchronizer stage or on a register that launches a
        # crossing: the last flop that is neither goes last.
        set last [expr {$length - 1}]
        while {$last > 0 && [chain_end_unfit [lindex $flops $last] [dict get $domain_of [lindex $flops $last]]]} {
            incr last -1
        }
        if {$last != $length - 1} {
            set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
        }

        set net [chain_head $chain]
        set previous ""
        set chain_latches 0
        foreach flop $flops {
            if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
                # Lockup latch on the launching flop's clock, open while that clock is low, so
                # that the next tree may clock its flop late by up to half a period.
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_latches"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_q"]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                incr chain_latches
            }
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $net
            set net [net_of [$flop findITerm QN]]
            set previous $flop
        }
        end_chain $chain $net $buffered

        incr latches $chain_latches
        puts $file [join [list $chain $length $chain_latches [[lindex $flops 0] getName] [[lindex $flops end] getName]] "\t"]
    }
    close $file
    sweep_dead_drivers
    puts "Scan: $flop_count flops in $chain_count chains, $latches lockup latches"
}

# HOLD CELLS
# The worst hold slack of each endpoint in each scene, up to 10 ps past the margin, merged into
# slacks. The repair works on slightly worse wires than the timer, so it also mends some ends
# that the timer finds just past the margin.
proc hold_slacks {scenes margin {slacks {}}} {
    foreach scene $scenes {
        with_output_to_variable text {
            report_checks -scene $scene -path_delay min -format end -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max [expr {$margin + 10}]
        }
        foreach line [split $text \n] {
            if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
            if {![dict exists $slacks $pin $scene] || $slack < [dict get $slacks $pin $scene]} {
                dict set slacks $pin $scene $slack
            }
        }
    }
    return $slacks
}

proc is_hold_cell {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# The worst slack in each scene over the endpoints that a hold cell feeds, searched forward
# through logic.
proc hold_cell_slacks {inst slacks} {
    set found [dict create]
    set nets [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    while {[llength $nets] && [dict size $seen] < 200} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set ends [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_full_name [sta::db_to_sta_pin $iterm]]
            if {[dict exists $slacks $pin]} {
                lappend ends $pin
            } elseif {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] findITerm CLK] eq "NULL"} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
        foreach end $ends {
            if {![dict exists $slacks $end]} continue
            dict for {scene slack} [dict get $slacks $end] {
                if {![dict exists $found $scene] || $slack < [dict get $found $scene]} { dict set found $scene $slack }
            }
        }
    }
    return $found
}

# One line for each hold cell that the repair added, or made of another cell, with the worst
# slack that it had in hand and the scenes whose misses it mends: those under the margin, or
# else the worst one. Returns the count and the area.
proc write_hold_cells {report before slacks margin} {
    set file [open $report w]
    puts $file "cell\tmaster\tarea_um2\tscenes\tslack_ps"
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![is_hold_cell $inst]} continue
        if {[dict exists $before $name] && ([regexp {^hold[0-9]+$} $name] || [string match HB* [dict get $before $name]])} continue
        set master [$inst getMaster]
        set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set found [hold_cell_slacks $inst $slacks]
        set under {}
        set worst ""
        foreach scene [lsort [dict keys $found]] {
            if {[dict get $found $scene] < $margin} { lappend under $scene }
            if {$worst eq "" || [dict get $found $scene] < [dict get $found $worst]} { set worst $scene }
        }
        if {![llength $under] && $worst ne ""} { set under [list $worst] }
        puts $file [format "%s\t%s\t%.4f\t%s\t%s" $name [$master getName] $cell_area \
            [expr {[llength $under] ? [join $under ,] : "-"}] \
            [expr {$worst eq "" ? "-" : [format %.1f [dict get $found $worst]]}]]
        incr count
        set area [expr {$area + $cell_area}]
    }
    close $file
    list $count $area
}
