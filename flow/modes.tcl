# Both modes of the flow, each at the slow and the fast corner: func from the flow's constraints
# in SDC, and shift from those in SHIFT_SDC. The clock tree is taken as built. The shift scenes
# are made before their constraints are read, so that the port delays find the clock's mean
# arrival at each corner.
proc read_modes {} {
    global liberty_files
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC)
    if {[lsearch [lmap scene [sta::scenes] { $scene name }] shift_slow] < 0} {
        set_mode shift
        foreach corner {slow fast} {
            define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
        }
    }
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
