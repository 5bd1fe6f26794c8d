source checks/layout.tcl

# The timer reads parasitics from SPEF only, so the extraction goes through a file that every
# timing session of the same layout then reads.
set spef_file [need CHECK_SPEF]
file delete $spef_file
if {[routed]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    puts "Parasitics of $def_file in $spef_file"
} else {
    puts "$def_file is not routed, so its wires are estimated"
}
