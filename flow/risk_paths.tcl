# Slack and clock arrivals of the paths through the thinned macro channels, slow corner

set phase [get_cells {gen_lane*.u_lane.u_updater.u_phase.u_macro}]
set frames [get_cells {gen_lane*.u_lane.gen_frame*.u_frame.u_macro}]
set risk_paths [list \
    phase_address -to [get_pins -of_objects $phase -filter {name =~ addr_in*}] \
    phase_read -from $phase \
    frame_read -from $frames]

foreach {label direction objects} $risk_paths {
    with_output_to_variable text {
        report_checks -path_delay max -scenes slow $direction $objects -format full -digits 1
    }
    set file [open $reports/$label.txt w]
    puts $file $text
    close $file
    set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    regexp {([-0-9.]+)\s+slack} $text -> slack
    if {[llength $latencies] != 4 || ![info exists slack]} {
        error "risk_paths: cannot read the $label path"
    }
    puts [format "%s: slack %s ps, launch clock %s ps, capture clock %s ps" $label $slack \
        [lindex $latencies 1] [lindex $latencies 3]]
    unset slack
}
