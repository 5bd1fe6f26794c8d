source flow/kit.tcl
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design dawsonite_eva
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# OUTLINE
# Utilization counts every cell of the scan netlist, macros included. The flops are still
# DFFHQN here and become SDFH after the floorplan, so each one counts at its scan twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set utilization 0.54
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} { set utilization $::env(FLOORPLAN_UTILIZATION) }
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# 3:2 with the wide sides north and south. The core starts and ends on a 2.16 um step, which
# is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so macros flush with its
# edges keep their pins on track.
set step 2.16
set derived_height [expr {$step * round(sqrt($core_target / 1.5) / $step)}]
set derived_width [expr {0.054 * round($core_target / $derived_height / 0.054)}]

# The outline was derived so from the scan netlist at the RTL freeze, and stays fixed from
# then on. A netlist that would now derive another outline is reported, not followed. A
# derivative layout gives its own frozen core and utilization in FLOORPLAN_CORE and
# FLOORPLAN_UTILIZATION.
set core_width 196.938
set core_height 129.60
if {[info exists ::env(FLOORPLAN_CORE)]} { lassign $::env(FLOORPLAN_CORE) core_width core_height }
if {abs($derived_width - $core_width) > 1e-6 || abs($derived_height - $core_height) > 1e-6} {
    puts [format "Floorplan: the netlist derives a core of %.2f x %.2f um, the frozen core is kept" \
        $derived_width $derived_height]
}
set margin $step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Queue macros by core number, counter macros by matcher number.
set queues {}
set counters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_64x64" && [regexp {g_port\\?\[(\d+)\\?\]} $name -> core]} {
        dict set queues $core $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {g_match\\?\[(\d+)\\?\]} $name -> matcher]} {
        dict set counters $matcher $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "Floorplan: macro $name ($master) has no place in the plan"
    }
}
if {[dict size $queues] != 16} { error "Floorplan: found [dict size $queues] queue macros, expected 16" }
if {[dict size $counters] != 4} { error "Floorplan: found [dict size $counters] counter macros, expected 4" }

# Every signal pin is on the west edge of the LEF view. The keep-out on the pin side grows with
# the pins per micron of that edge: 0.3 um per pin per micron lets the escapes fan out onto M3
# and M5 before the cells' own pins take those layers. Other sides keep two rows.
proc pin_side_halo {master} {
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr pins
    }
    set edge [um [$master getHeight]]
    expr {0.054 * ceil(0.3 * $pins / $edge / 0.054)}
}
set queue_master [$db findMaster fakeregfile_64x64]
set counter_master [$db findMaster fakeregfile_128x64]
set halo_pin [tcl::mathfunc::max [pin_side_halo $queue_master] [pin_side_halo $counter_master]]
set halo_side 0.54
puts [format "Floorplan: macro keep-out %.3f um on the pin side, %.2f um elsewhere" $halo_pin $halo_side]

# place_macro puts the pins on track, which can move a macro by part of a track pitch. One that
# then pokes out of the core is moved in by one pitch.
proc place {inst x y orientation} {
    global core_left core_bottom core_right core_top
    for {set try 0} {$try < 3} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[um [$box yMax]] > $core_top + 1e-6} {
            set y [expr {$y - 0.048}]
        } elseif {[um [$box yMin]] < $core_bottom - 1e-6} {
            set y [expr {$y + 0.048}]
        } elseif {[um [$box xMax]] > $core_right + 1e-6} {
            set x [expr {$x - 0.054}]
        } elseif {[um [$box xMin]] < $core_left - 1e-6} {
            set x [expr {$x + 0.054}]
        } else {
            break
        }
    }
    $inst setPlacementStatus LOCKED
}

# Queue tiles: core_width / 8 each, cores 0-7 west to east in the north band and 8-15 below
# them in the south band. The two cores of a first-level merge node share a double tile: their
# macros sit at its ends with the pins facing inwards, so both ingress and read blocks meet in
# the middle of the tile. Neighbouring pairs stand back to back.
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]
set tile [expr {$core_width / 8.0}]
set north_y [expr {$core_top - $queue_height}]
set south_y $core_bottom
# Back-to-back macros keep at least 0.1 um apart, since their obstructions fill M1 to M3
# and a sliver between them breaks the spacing rules.
set back_gap 0.1
dict for {core inst} $queues {
    set column [expr {$core % 8}]
    set pair_left [expr {$core_left + 2 * $tile * ($column / 2)}]
    if {$column % 2 == 0} {
        set x [expr {0.054 * ceil($pair_left / 0.054)}]
        set orientation [expr {$core < 8 ? "MY" : "R180"}]
    } else {
        set x [expr {0.054 * floor(($pair_left + 2 * $tile - $queue_width - $back_gap) / 0.054)}]
        set orientation [expr {$core < 8 ? "R0" : "MX"}]
    }
    place $inst $x [expr {$core < 8 ? $north_y : $south_y}] $orientation
}

# Counter macros east of the merge root, one matcher tile each, west to east in matcher order.
# The pins face west, where the matcher takes the broadcast event; the trigger unit keeps one
# queue tile of room at the east edge.
set counter_width [um [$counter_master getWidth]]
set counter_height [um [$counter_master getHeight]]
set matchers [dict size $counters]
set matcher_left [expr {$core_left + $core_width / 2.0 + $tile / 2.0}]
set matcher_tile [expr {($core_right - $tile - $matcher_left) / $matchers}]
set counter_y [expr {$step * round(($core_bottom + $core_height / 2.0 - $counter_height / 2.0) / $step)}]
dict for {matcher inst} $counters {
    set x [expr {$matcher_left + ($matcher + 1) * $matcher_tile - $counter_width - $halo_pin}]
    place $inst [expr {0.054 * floor($x / 0.054)}] $counter_y R0
}

# LEGALITY
# Each macro lies inside the core, overlaps no other, sits on the site grid, and turns its pins
# to its logic: queues by their pair position, counters to the west.
set boxes {}
foreach inst [concat [dict values $queues] [dict values $counters]] {
    set box [$inst getBBox]
    set name [$inst getName]
    set lx [um [$box xMin]]; set ly [um [$box yMin]]; set ux [um [$box xMax]]; set uy [um [$box yMax]]
    if {$lx < $core_left - 1e-6 || $ly < $core_bottom - 1e-6 || $ux > $core_right + 1e-6 || $uy > $core_top + 1e-6} {
        error "Floorplan: macro $name lies outside the core"
    }
    set site_offset [expr {fmod($lx - $core_left + 1e-6, 0.054)}]
    if {$site_offset > 2e-6} { error "Floorplan: macro $name is off the site grid by $site_offset um" }
    foreach other $boxes {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux - 1e-6 && $olx < $ux - 1e-6 && $ly < $ouy - 1e-6 && $oly < $uy - 1e-6} {
            error "Floorplan: macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
}

# KEEP-OUTS
# Rows are cut around every macro. Channels between macros, or between a macro and the core
# edge, that are too narrow to hold a useful block of logic get a soft blockage, so that the
# placer leaves them to routing and buffers.
set channel_min 5.4
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_pin \
    -halo_width_y $halo_side
set channels 0
foreach entry $boxes {
    lassign $entry name lx ly ux uy
    set limits [dict create west $core_left south $core_bottom east $core_right north $core_top]
    foreach other $boxes {
        lassign $other other_name olx oly oux ouy
        set rows [expr {$oly < $uy && $ly < $ouy}]
        set columns [expr {$olx < $ux && $lx < $oux}]
        if {$rows && $oux <= $lx} { dict set limits west [expr {max([dict get $limits west], $oux)}] }
        if {$rows && $olx >= $ux} { dict set limits east [expr {min([dict get $limits east], $olx)}] }
        if {$columns && $ouy <= $ly} { dict set limits south [expr {max([dict get $limits south], $ouy)}] }
        if {$columns && $oly >= $uy} { dict set limits north [expr {min([dict get $limits north], $oly)}] }
    }
    # A channel between two macros is taken once, from the macro to its west or south.
    set gaps [dict create \
        west [list [expr {$lx - [dict get $limits west]}] [dict get $limits west] $ly $lx $uy $halo_pin] \
        east [list [expr {[dict get $limits east] - $ux}] $ux $ly [dict get $limits east] $uy $halo_pin] \
        south [list [expr {$ly - [dict get $limits south]}] $lx [dict get $limits south] $ux $ly $halo_side] \
        north [list [expr {[dict get $limits north] - $uy}] $lx $uy $ux [dict get $limits north] $halo_side]]
    dict for {side gap} $gaps {
        lassign $gap width x1 y1 x2 y2 halo
        set at_core [expr {($side eq "west" && $x1 == $core_left) || ($side eq "south" && $y1 == $core_bottom)}]
        if {$side in {west south} && !$at_core} continue
        if {$width > 2 * $halo && $width < $channel_min} {
            create_blockage -soft -region [list $x1 $y1 $x2 $y2]
            incr channels
        }
    }
}
puts "Floorplan: $channels narrow channels kept free"

write_db $results/2_1_floorplan.odb
