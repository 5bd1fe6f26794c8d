set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Slow corner. The RVT buffers are read for the ports' driving cell only.
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

proc bar_cells {} {
    # Repair picks LVT and SLVT logic only. DFFHQx4 has no scan twin, and the HB delay cells
    # are kept for hold repair after the clock tree.
    set_dont_use [get_lib_cells {
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* HB*
        *_ASAP7_75t_R
    }]
}
