set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Taps, fill and decap count as neither cells nor macros.
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Spare cells carry the island prefix and serve no path.
proc spare {inst} { string match spare_* [$inst getName] }

# Hold repair inserts delay cells and buffers named holdN.
proc hold_buffer {inst} {
    if {[spare $inst]} { return 0 }
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# CLOCK TREES
# The tree of a clock pin is named by the functional clock port that feeds its root mux, found
# back through buffers, inverters and clock gates. The flow may clone the mux, so its name is
# not used.
set tree_of_net [dict create]

proc port_behind {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc tree_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[dict exists $::tree_of_net $key]} { return [dict get $::tree_of_net $key] }
    set tree ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[buffer $inst]} {
            set tree [tree_of [$inst findITerm A]]
        } elseif {[string match ICG* $master]} {
            set tree [tree_of [$inst findITerm CLK]]
        } else {
            foreach input [$inst getITerms] {
                if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
                set port [port_behind [$input getNet]]
                if {$port in {uclk evclk rclk}} { set tree $port }
            }
        }
    }
    dict set ::tree_of_net $key $tree
    return $tree
}

# TIMER PINS
# The timer's pin for a database pin, found through its instance.
proc sta_pin {iterm} {
    if {![info exists ::sta_cells]} {
        set ::sta_cells [dict create]
        foreach cell [get_cells *] { dict set ::sta_cells [[sta::sta_to_db_inst $cell] getName] $cell }
    }
    set cell [dict get $::sta_cells [[$iterm getInst] getName]]
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "no pin [[$iterm getInst] getName]/$name in the timer"
}

proc tree_of_pin {pin} { tree_of [sta::sta_to_db_pin $pin] }

# NETLIST WALKS
# The cell pin that drives a net, looking back through buffers and inverters.
proc driver_behind_buffers {net} {
    set iterm [$net getFirstOutput]
    while {$iterm ne "NULL" && [buffer [$iterm getInst]]} {
        set iterm [[[[$iterm getInst] findITerm A] getNet] getFirstOutput]
    }
    return $iterm
}

# The cell pins that a net feeds, looking on through buffers and inverters.
proc loads_behind_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} {
            lappend loads {*}[loads_behind_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# CLOCK PINS
# Clock pins of the macros, as the timer names them.
proc macro_clock_pins {} {
    set pins {}
    foreach cell [get_cells *] {
        if {![string match fakeregfile* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {rclk wclk}} { lappend pins $pin }
        }
    }
    return $pins
}

# Late arrival of the rising clock edge, in ps. An unclocked pin stops the check.
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return $arrival
}

# LAYOUT
set def_file [need CHECK_DEF]
if {![file exists $def_file]} { error "no layout $def_file" }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file
set block [ord::get_db_block]

# TIMING
# Only scripts that time the layout set CHECK_CORNER, and each session reads one corner and one mode.
if {![info exists ::env(CHECK_CORNER)]} return
set corner [need CHECK_CORNER]
set mode [need CHECK_MODE]
if {$corner ni {SS FF}} { error "unknown corner $corner" }
# The RVT views serve the ports' driving cell. Their warnings on arcs from output pins are dropped.
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
# The register files have one typical view, which serves at both corners.
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

foreach sdc_file [need CHECK_SDC] {
    if {![file exists $sdc_file]} { error "no constraints $sdc_file" }
    read_sdc $sdc_file
}
# The timer passes no clock edge through a clock gate whose enable is held at 1, which would
# leave the gated registers unclocked in shift. Only arrivals are measured here, and the gate's
# clock arc is the same with scan_en free.
if {[llength [get_ports -quiet scan_en]] == 1} {
    unset_case_analysis [get_ports scan_en]
}

# A routed layout takes the parasitics that checks/extract.tcl wrote for it. A placed one has
# its wires estimated as the flow does, with clock wires on M5.
if {[routed]} {
    set spef_file [need CHECK_SPEF]
    if {![file exists $spef_file]} { error "no parasitics $spef_file for the routed layout" }
    read_spef $spef_file
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# Arrivals are read pin by pin, so the timer's graph must be complete first.
sta::find_timing -full_update
puts "Layout $def_file, corner $corner, mode $mode, [expr {[routed] ? {extracted} : {estimated}}] wires"
