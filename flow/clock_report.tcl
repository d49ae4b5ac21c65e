# Clock arrivals at the port registers and the memories

# Returns the clock arrival at a pin, midway between early and late, or nothing.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\((ring_clk|clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc report_arrivals {label pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        puts "$::stage: $label clock arrival unknown"
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s: %s clock arrival mean %.1f ps, %.1f to %.1f ps over %d pins" $::stage $label \
        $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

set port_registers [concat \
    [get_fanout -from [get_ports {map_* cp_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {map_* cp_*}] -startpoints_only -only_cells]]
set port_clock_pins {}
foreach cell $port_registers {
    if {![string match ICG* [get_property $cell ref_name]]} {
        lappend port_clock_pins {*}[get_pins -quiet -of_objects $cell -filter {name == CLK}]
    }
}
report_arrivals "port registers" $port_clock_pins
report_arrivals "phase table" [get_pins {gen_lane*.u_lane.u_updater.u_phase.u_macro/clk}]
report_arrivals "frame buffer" [get_pins {gen_lane*.u_lane.gen_frame*.u_frame.u_macro/clk}]
report_arrivals "ring node" [get_pins -quiet -of_objects [get_cells -quiet u_ring_node.*] -filter {name == CLK}]
