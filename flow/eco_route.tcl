# Scratch session: every wire that the change leaves alone becomes a fixed special wire, so that
# the router can neither move it nor route that net again, and only the touched nets are routed.
source flow/kit.tcl
source $::env(ROUTER_HOOKS)
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_def $results/7_1_eco_patch.def

set block [ord::get_db_block]
set file [open $results/7_1_eco_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# HELD WIRES
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held wires of $held nets"

# ROUTING
# The touched nets keep to the lowest signal layers that reach them.
route_within_layers [get_nets $touched] $::env(ECO_LAYERS)
global_route -verbose
route_touched_nets $reports/7_2_eco_route_drc.rpt
write_def $results/7_2_eco_route.def
