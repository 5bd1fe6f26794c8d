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

# M9 runs north-south under the cluster's pads, as the integration notes place them: 16 um
# pads on a 50 um grid for each rail, VDD centred at (25 + 50i, 25 + 50j) um from the die's
# lower left corner and VSS 25 um further east. Four straps of a rail, 1.8 um wide at a 4 um
# pitch, lie under each pad column, so that every pad lands on all four. pdngen silently drops
# a strap that comes within about 2 um of one made by an earlier command, so they can be no
# closer. The VSS pads on the west and east edges of the die cover only the straps that fit
# in the core. A derivative on another die states its own place on the pad grid, as the VDD
# pads' centre nearest the lower left corner in PAD_ORIGIN (x y, um).
set pad_pitch 50.0
set vdd_pad_x 25.0
if {[info exists ::env(PAD_ORIGIN)]} { set vdd_pad_x [lindex $::env(PAD_ORIGIN) 0] }
set core_left [um [[$block getCoreArea] xMin]]
foreach {net pad_x} [list VDD $vdd_pad_x VSS [expr {$vdd_pad_x + 25.0}]] {
    foreach shift {-6.0 -2.0 2.0 6.0} {
        add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch $pad_pitch -nets $net \
            -offset [expr {fmod($pad_x + $shift - $core_left + $pad_pitch, $pad_pitch)}]
    }
}

# M8 carries nothing but supply, so its straps are as wide and as close as the rules allow:
# 1.8 um, just under the 1.805 um from which a via needs two cuts, at the 1.0 um spacing of
# wide wires. Each rail is fed only every 50 um, and the queue macros lie under the VSS pad
# columns, some 20 um from the nearest VDD column, so their current runs sideways on M8.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.8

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
# Each macro draws its current at its pins, so it also gets two pairs of M7 straps of its own
# that join the M6 straps under them to the M8 mesh above. Without them the queue macros in
# the corners, 30 um from the nearest pad column, dropped over 4%.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.64 -pitch 4.0 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/2_4_pdn_$net.rpt
}

write_db $results/2_4_pdn.odb
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
