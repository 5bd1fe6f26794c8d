set corners {slow fast}
source flow/kit.tcl
source flow/clock_report.tcl
source flow/modes.tcl
source flow/scan_stitch.tcl
source flow/spares.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db $results/3_place.odb
read_sdc -mode func $::env(SDC)
source $platform/setRC.tcl
bar_cells

set block [ord::get_db_block]
set core [$block getCoreArea]

# PORT BUFFERS
# Every port that switches keeps a buffer of its own. Repair after placement can take one
# out where the port is constant in func mode (the scan inputs), so it is put back here and
# held from now on.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {uclk evclk rclk scan_clk}} continue
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} {
        [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
        continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net \
        -buffer_name ${label}port_buffer -net_name ${label}port_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr port_buffers
}
puts "Ports: $port_buffers buffers put back"

# Clock wires are estimated as M5, where the trunks run. Nets between clock cells stay on
# M5 to M7; nets that reach register and macro pins take the signal layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc db_inst {cell} { [ord::get_db_block] findInst [get_full_name $cell] }

# CLOCK ROOTS
# Each functional clock enters through its scan mux. The mux and its select inverter move to
# the middle of the registers that the clock reaches, so that the tree grows from the centre
# of its load; the wire from the pin to the mux is common to every sink.
set clocks {uclk evclk rclk}
set root_of {}
foreach clock $clocks {
    set sinks [lmap cell [all_registers -clock $clock -cells] { db_inst $cell }]
    lassign [centre_of $sinks] x y
    set mux [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    dict set root_of $clock $mux
    $mux setLocation [expr {int($x)}] [expr {int($y)}]
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
        }
    }
    # The tree builder makes no copies of the mux, which the scan clock balance below needs whole.
    $mux setDoNotTouch 1
    puts [format "Clock root: %s mux %s at %.1f, %.1f um" $clock [$mux getName] [um $x] [um $y]]
}

# INTERRUPT REGISTERS
# The 16 registers that drive trig_irq sit together next to their pins, so that one leaf
# buffer clocks them all and their skew stays within the specification's 30 ps.
set irq_flops {}
foreach cell [get_fanin -to [get_ports {trig_irq[*]}] -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {$name eq ""} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { lappend irq_flops $inst }
}
if {[llength $irq_flops] != 16} { error "Clock tree: found [llength $irq_flops] interrupt registers, expected 16" }
set pin_y 0.0
foreach port [get_ports {trig_irq[*]}] {
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 32.0}]
}
set irq_x [expr {[$core xMax] - 4000}]
foreach inst $irq_flops {
    $inst setLocation $irq_x [expr {int($pin_y)}]
}
detailed_placement
check_placement

# MACRO CLOCK PINS
# The register files come off the clock nets while the tree is built, so that the tree
# builder does not give them a tree of their own, and are hung on the register tree after.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set found ""
        dict for {clock mux} $root_of {
            if {$driver eq $mux} { set found $clock }
        }
        if {$found eq ""} { error "Clock tree: [$inst getName]/$pin is not on a clock root" }
        lappend macro_pins [list $iterm $found]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $macro_pins] macro clock pins taken off the roots"

# The spare flops are released while the tree is built, since the tree builder stops at a
# dont_touch register, and held again after it.
spare_flops_dont_touch 0

# TREE
# SLVT buffers throughout, a strong root, and leaf clusters small enough for the clock pin
# slew limit at the slow corner.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 25 \
    -max_slew 50 \
    -max_skew 50 \
    -apply_ndr none
report_cts -out_file $reports/4_cts_tree.rpt
spare_flops_dont_touch 1

# BRANCHES OF OUR OWN
# Buffers of a clock's tree that drive registers and have no clock gate ahead of them.
proc ungated_leaf_buffers {root} {
    set leaves {}
    set nets {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDFH|DLL)} [$master getName]]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves [[$net getFirstOutput] getInst] }
    }
    return $leaves
}

# A new leaf buffer for the given pins, beside the leaf buffers of the tree: it is fed by
# the net that feeds the nearest of them, so its pins arrive with the registers.
proc hang_on_tree {iterms leaves name master} {
    set block [ord::get_db_block]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set old_nets {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
    # A leaf buffer left with no load goes.
    foreach old [lsort -unique $old_nets] {
        set loads [llength [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isInputSignal }] 0]]
        if {$loads == 0 && [$old getFirstOutput] ne "NULL"} {
            set driver [[$old getFirstOutput] getInst]
            odb::dbNet_destroy $old
            odb::dbInst_destroy $driver
        }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Macro clock pins join their clock's register tree, one buffer for each macro and clock.
set groups {}
foreach entry $macro_pins {
    lassign $entry iterm clock
    dict lappend groups [list [$iterm getInst] $clock] $iterm
}
set index 0
dict for {key iterms} $groups {
    lassign $key inst clock
    hang_on_tree $iterms [ungated_leaf_buffers [dict get $root_of $clock]] clkbuf_macro_$index BUFx6f_ASAP7_75t_SL
    incr index
}
puts "Clock tree: $index macro leaf buffers"

# The interrupt registers get one leaf buffer of their own.
set leaves [ungated_leaf_buffers [dict get $root_of uclk]]
set leaf_nets [lmap leaf $leaves { [[$leaf findITerm Y] getNet] getName }]
foreach inst $irq_flops {
    if {[[[$inst findITerm CLK] getNet] getName] ni $leaf_nets} {
        error "Clock tree: [$inst getName] is not on an ungated leaf of uclk"
    }
}
hang_on_tree [lmap inst $irq_flops { $inst findITerm CLK }] $leaves clkbuf_trig_irq BUFx4_ASAP7_75t_SL
detailed_placement
check_placement

# SCAN CHAINS BY LEAF
restitch_by_leaf 16 $reports/4_cts_scan_chains.tsv
detailed_placement
check_placement

# The tree stays as built through the timing repairs.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { [$driver getInst] setDoNotTouch 1 }
}

# TRUNK RULE
# Nets between clock cells are wide on the vertical trunk layers M5 and M7. Their width tables
# allow only one or five times the least width, so the rule takes the five-fold widths with the
# spacing that the tables ask of wide metal; a double width would be cut back to the least one.
# On M6, where the short east-west runs crowd the buffers, the wires keep their width at double
# spacing.
create_ndr -name clock_trunk -width {M5 0.12 M7 0.16} -spacing {M5 0.072 M6 0.064 M7 0.072}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDFH|DLL)} [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "Clock tree: $trunks trunk nets on the wide rule"

# BOTH MODES
# The port budgets now refer to the mean clock arrival, so the constraints are read again,
# and the shift mode joins for the balance of the scan clock and for hold repair.
read_modes
estimate_parasitics -placement

# SCAN CLOCK
# In shift, scan_clk enters every tree at its mux, and chains and former crossings join the
# trees. The shorter trees get scan_clk late by their shortfall against the uclk tree, through
# a chain of buffers ahead of their mux, so that every register sees about one arrival.
proc tree_registers {mux} {
    set pins {}
    set nets {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } elseif {[regexp {^(SDFH|DLL)} [$master getName]]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc shift_arrival {pins} {
    set spread [arrival_spread $pins scan_clk shift_slow]
    lindex $spread 1
}
set_mode shift
set tree_pins {}
dict for {clock mux} $root_of { dict set tree_pins $clock [tree_registers $mux] }
set target [shift_arrival [dict get $tree_pins uclk]]
set balance_buffers 0
foreach clock {evclk rclk} {
    set mux [dict get $root_of $clock]
    set select [$mux findITerm B1]
    lassign [$select getAvgXY] found x y
    set arrival [shift_arrival [dict get $tree_pins $clock]]
    while {$arrival < $target - 8.0 && $balance_buffers < 40} {
        set net [$select getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] scan_clk_delay_$balance_buffers]
        set delayed [odb::dbNet_create $block scan_clk_delay_${balance_buffers}_net]
        $mux setDoNotTouch 0
        $select disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $select connect $delayed
        $mux setDoNotTouch 1
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr balance_buffers
        estimate_parasitics -placement
        set arrival [shift_arrival [dict get $tree_pins $clock]]
    }
    puts [format "Scan clock: %s tree at %.1f ps against %.1f ps for uclk" $clock $arrival $target]
}
set_mode func
detailed_placement
estimate_parasitics -placement

# SETUP
# Setup repair may add hold cells too, so the hold slacks and the cells are taken ahead of it.
set scenes {slow fast shift_slow shift_fast}
set hold_slacks [hold_slacks $scenes 15]
set before [cell_masters]
repair_design
repair_timing -setup -setup_margin 10

# HOLD
# Both modes at both corners. The HB delay cells are allowed for this step only.
set hold_slacks [hold_slacks $scenes 15 $hold_slacks]
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15
bar_cells
detailed_placement
check_placement
lassign [write_hold_cells $reports/4_cts_hold_cells.tsv $before $hold_slacks 15] hold_count hold_area

# REPORTS
estimate_parasitics -placement
set irq_pins [lmap inst $irq_flops { get_pins [$inst getName]/CLK }]
set file [open $reports/4_cts_clocks.rpt w]
report_clock_tree $file {uclk evclk rclk} {slow fast} [list trig_irq uclk $irq_pins]
set_mode shift
report_clock_tree $file {scan_clk} {shift_slow shift_fast}
set_mode func
puts $file ""
report_slack $file {slow fast shift_slow shift_fast}
puts $file ""
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $file [format "hold cells %d, %.1f um2, %.2f%% of standard-cell area %.1f um2" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt

write_db $results/4_cts.odb
