source checks/layout.tcl

set limit 32.0

# CELLS BY FLAVOUR
# The share counts cells, not area. Taps, fill, decap and macros are left out.
set count [dict create L 0 SL 0 R 0]
set area [dict create L 0.0 SL 0.0 R 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} { error "[$master getName] has no known flavour" }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [master_area $master]}]
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} { error "the layout has no cells" }
set cell_area [tcl::mathop::+ {*}[dict values $area]]

puts "flavour\tcells\tshare_pct\tarea_um2\tarea_pct"
foreach flavour {L SL R} {
    puts [format "%s\t%d\t%.1f\t%.1f\t%.1f" $flavour [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] \
        [expr {100.0 * [dict get $area $flavour] / $cell_area}]]
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
if {$share > $limit} {
    puts [format "MISS SLVT share %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
    exit 1
}
