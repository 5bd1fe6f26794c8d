source flow/kit.tcl
set results $::env(RESULTS)
read_db $results/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and flavour. The masters differ in their pins,
# so the flop is made anew under its own name and takes back its clock, data and output nets.
# SE goes to scan_en at once; SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "Scan: $master has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$plain > 0} { error "Scan: $plain flops have no scan twin" }
puts "Scan: $swapped flops swapped for SDFH"

write_db $results/2_2_scan.odb
