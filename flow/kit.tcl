set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Slow corner, or the corners that a stage names in corners before this file.
# The RVT buffers are read for the ports' driving cell only. The register files have one
# typical view, which serves every corner.
set named [info exists corners]
if {$named} {
    define_corners {*}$corners
} else {
    set corners slow
}
set liberty_files {}
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
        dict lappend liberty_files $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            dict lappend liberty_files $corner [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
        }
    }
    dict lappend liberty_files $corner [glob $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib.gz]
    dict lappend liberty_files $corner $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_128x64.lib
    foreach file [dict get $liberty_files $corner] {
        read_liberty {*}[expr {$named ? [list -corner $corner] : {}}] $file
    }
}

proc bar_cells {} {
    # Repair picks LVT and SLVT logic only. DFFHQx4 has no scan twin, and the HB delay cells
    # are kept for hold repair after the clock tree.
    set_dont_use [get_lib_cells {
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* HB*
        *_ASAP7_75t_R
    }]
}
