lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# Slow corner only. LVT is the main flavour and SLVT is there for the late paths; the RVT
# buffers come along for the ports' driving cell and are never mapped.
set libs {}
foreach vt {LVT SLVT} {
    lappend libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
lappend libs $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libs $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_128x64.lib
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef
source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the floorplan swaps for SDFH.
# Scan flops, latches, clock gates and flops with asynchronous controls come only from the RTL
# or from the scan scripts. HB delay cells are kept for hold repair.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* ICG* DHL* DLL* HB*
    *_ASAP7_75t_R
    DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
read_rtl -top dawsonite_eva $rtl_files
set_register_policy keep
set_keep_registers
link_design dawsonite_eva

# Instantiated clock gates stay as written, also where synthesis could prove them always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/1_synth_stages

# REPORTS
report_results > $out_dir/1_synth_results.rpt
report_cell_usage -flat > $out_dir/1_synth_cells.rpt
report_estimate > $out_dir/1_synth_estimate.rpt
report_checks -path_count 20 > $out_dir/1_synth_timing.rpt
write_register_record $out_dir/1_synth_registers.tsv
write_netlist $out_dir/1_synth.v
