# One session for each mode and corner, named by MODE and CORNER, as a view written with
# several corners loaded takes the slow corner's clock-to-output into the fast one.
set results $::env(RESULTS)
set reports $::env(REPORTS)
set views $results/views
file mkdir $views

set mode $::env(MODE)
set corners $::env(CORNER)
source flow/kit.tcl
source flow/clock_report.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# The mode's sign-off constraints without set_driving_cell: a driving cell on the clock ports
# would be counted into every arc of the model, and the parent gives its own drivers.
set file [open constraints/$mode.sdc]
set text [read $file]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}]
set sdc $views/.${mode}_$corners.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name dawsonite_eva_${mode}_$corners $views/dawsonite_eva_${mode}_$corners.lib
if {$corners eq "slow"} {
    write_sdc -map_hpins $views/dawsonite_eva_$mode.sdc
}

set file [open $reports/6_views_${mode}_$corners.rpt w]
report_clock_tree $file [lmap clock [all_clocks] { get_name $clock }] [list $corners]
puts $file ""
report_slack $file [list $corners]
close $file
