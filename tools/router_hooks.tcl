# ROUTER COMMANDS OF THE METAL-ONLY CHANGE
# Commands and options of the router's own, which OpenROAD lacks, behind plain procedures.

# Touched nets kept within a range of routing layers, such as M2-M3
proc route_within_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Detailed routing of the touched nets alone; the held wires are special and stay
proc route_touched_nets {report} {
    detailed_route -no_timing -droute_end_iter 64 -output_drc $report
}

# Opens, dead ends and rings of the wiring, by metal alone
proc wiring_faults {} {
    return [check_wiring]
}

# The router's markers over the whole layout, written to a report, with nothing routed
proc write_route_markers {report} {
    detailed_route -check_only -output_drc $report
}
