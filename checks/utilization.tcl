source checks/layout.tcl

set stage [need CHECK_STAGE]
set target 54.0
if {[info exists ::env(CHECK_UTILIZATION)]} { set target $::env(CHECK_UTILIZATION) }
set tolerance 2.0

# AREAS
# Cells leave out taps, fill and decap, and macros count whole.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} { error "the layout has no core" }
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[physical_only $master]} {
        set tap_area [expr {$tap_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cells
        if {[spare $inst]} {
            set spare_area [expr {$spare_area + [master_area $master]}]
            incr spares
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]

# Spare cells count among the cells; their share is of the standard-cell area.
puts "stage\tcells\tcell_um2\tmacro_um2\tphysical_um2\tcore_um2\tutilization_pct\tspare_cells\tspare_um2\tspare_pct"
puts [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.2f" $stage $cells $cell_area $macro_area $tap_area \
    $core_area $utilization $spares $spare_area $spare_share]

# The outline is sized for the starting utilization. Later stages are reported only.
if {$stage eq "floorplan" && abs($utilization - $target) > $tolerance} {
    puts [format "MISS utilization at the floorplan %.1f%%, target %.0f%% within %.0f" $utilization $target $tolerance]
    exit 1
}
