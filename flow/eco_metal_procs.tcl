# Setup at the slow corners and hold at the fast ones, to one pin, in both modes
proc report_pin_paths {file pin} {
    foreach {scene side} {slow max fast min shift_slow max shift_fast min} {
        set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        set_mode $mode
        puts $file "== $scene $side"
        with_output_to_variable text {
            report_checks -scene $scene -path_delay $side -to $pin -fields {slew cap} -digits 1
        }
        puts $file $text
    }
    set_mode func
}

# Slack at one pin: scene and side to slack in ps
proc pin_slacks {pin} {
    set slacks {}
    foreach {scene side} {slow max fast min shift_slow max shift_fast min} {
        set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        with_output_to_variable text {
            report_checks -scene $scene -path_delay $side -to $pin -format end
        }
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
            error "no $side path to $pin in scene $scene"
        }
        dict set slacks $scene $slack
    }
    set_mode func
    return $slacks
}
