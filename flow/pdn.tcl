source flow/kit.tcl
set results $::env(RESULTS)
read_db $results/2_3_pins.odb

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# The kit's LEF gives M8 and M9 no resistance. These are the extraction rules' figures, without
# which the grid analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 (doubled on M2 for the via stack), M5 and M6 straps over the rows, and an M8/M9
# mesh whose M9 straps are the block's supply pins. M7 carries signals, so its straps are sparse.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4

# M8 runs east-west at one pitch over the centre band and twice as densely over the queue
# bands, where the 64x64 macros and the ingress logic draw most of the current. The extra
# straps fall half a pitch between the regular ones.
set m8_pitch 21.6
set m8_offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch $m8_pitch -offset $m8_offset
set core [$block getCoreArea]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set band_depth 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set band_depth [expr {max($band_depth, [um [[$inst getMaster] getHeight]])}]
    }
}
set band_straps [expr {int(ceil($band_depth / $m8_pitch))}]
set south_offset [expr {$m8_offset + $m8_pitch / 2.0}]
set north_first [expr {int(floor(($core_height - $band_depth - $south_offset) / $m8_pitch))}]
set north_offset [expr {$south_offset + $north_first * $m8_pitch}]
foreach offset [list $south_offset $north_offset] {
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch $m8_pitch -offset $offset \
        -number_of_straps $band_straps
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The register files have M4 supply stripes across their width. M5 straps over each macro
# take them up to the core's M6 straps. The grid keeps no halo of its own, so the core straps
# reach the rail ends that the row cut leaves beside each macro.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/2_4_pdn_$net.rpt
}

write_db $results/2_4_pdn.odb
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
