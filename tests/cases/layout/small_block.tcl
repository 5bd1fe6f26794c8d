set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set out $::env(CASE_DEF)

# NETLIST
# The block's port and clock mux names, mostly SLVT cells, and delay cells named as hold repair
# names them on most register inputs.
set lines {}
lappend lines "module dawsonite_eva (uclk, evclk, rclk, scan_clk, scan_mode, scan_en, time_gray, trig_irq, scan_in, scan_out);"
lappend lines "  input uclk, evclk, rclk, scan_clk, scan_mode, scan_en, scan_in;"
lappend lines "  input \[39:0\] time_gray;"
lappend lines "  output \[15:0\] trig_irq;"
lappend lines "  output scan_out;"

# Names with a dot are escaped, as the block's flat netlist writes them.
proc cell {master name args} {
    if {[string first . $name] >= 0} { set name "\\$name " }
    lappend ::lines "  $master $name ([join $args {, }]);"
}

# Clock muxes as in the block
foreach clock {uclk evclk rclk} {
    cell INVx2_ASAP7_75t_SL u_${clock}_mux.u_select .A(scan_mode) .Y(${clock}_select)
    cell AO22x2_ASAP7_75t_SL u_${clock}_mux.u_mux .A1($clock) .A2(${clock}_select) .B1(scan_clk) .B2(scan_mode) .Y(${clock}_root)
}

# A chain of buffers from one net to another
proc chain {master prefix from to length} {
    set net $from
    for {set index 0} {$index < $length} {incr index} {
        set next [expr {$index == $length - 1 ? $to : "${prefix}_$index"}]
        cell $master ${prefix}$index .A($net) .Y($next)
        set net $next
    }
}
chain BUFx2_ASAP7_75t_SL late_clock_buffer uclk_root uclk_late 8

# Interrupt registers, the last on the late clock branch
set hold 0
for {set bit 0} {$bit < 16} {incr bit} {
    set clock [expr {$bit == 15 ? "uclk_late" : "uclk_root"}]
    cell HB4xp67_ASAP7_75t_SL hold[incr hold] .A(trig_irq\[$bit\]) .Y(irq_next_$bit)
    cell DFFHQNx1_ASAP7_75t_SL u_trigger.irq_$bit .CLK($clock) .D(irq_next_$bit) .QN(trig_irq\[$bit\])
}

# Time base: two first stages a bit, bit 0 late on delay cells, bit 39 on the late uclk branch,
# and a delay cell ahead of each evclk stage
chain HB4xp67_ASAP7_75t_SL hold_time time_gray\[0\] time_late 10
for {set bit 0} {$bit < 40} {incr bit} {
    set data [expr {$bit == 0 ? "time_late" : "time_gray\[$bit\]"}]
    set uclk [expr {$bit == 39 ? "uclk_late" : "uclk_root"}]
    cell HB4xp67_ASAP7_75t_SL hold[incr hold] .A($data) .Y(evclk_data_$bit)
    cell DFFHQNx1_ASAP7_75t_SL u_timebase.u_sync_evclk.stage1_$bit .CLK(evclk_root) .D(evclk_data_$bit) .QN(evclk_time_$bit)
    cell DFFHQNx1_ASAP7_75t_SL u_timebase.u_sync_uclk.stage1_$bit .CLK($uclk) .D($data) .QN(uclk_time_$bit)
}

# One register on rclk and one scan flop
cell DFFHQNx1_ASAP7_75t_L u_regs.request .CLK(rclk_root) .D(rclk_next) .QN(rclk_next)
cell HB1xp67_ASAP7_75t_L hold[incr hold] .A(scan_in) .Y(scan_in_late)
cell SDFHx1_ASAP7_75t_L u_scan_flop .CLK(uclk_root) .D(trig_irq\[0\]) .SE(scan_en) .SI(scan_in_late) .QN(scan_out)
lappend lines "endmodule"

set netlist [file rootname $out].v
set file [open $netlist w]
puts $file [join $lines \n]
close $file

# LAYOUT
# The core is far larger than the cells need.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_verilog $netlist
link_design dawsonite_eva
initialize_floorplan -site asap7sc7p5t -die_area {0 0 16.2 16.2} -core_area {1.08 1.08 15.12 15.12}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.4
detailed_placement
write_def $out
