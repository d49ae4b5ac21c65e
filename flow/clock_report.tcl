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

# The scan ports' chain heads and tails, which sign-off holds to the same mean as the above.
# Chain 11 ends in the ring's domain.
set scan_clock_pins {}
set core_scan_outputs [lsearch -all -inline -not -exact [lmap port [get_ports scan_out*] {get_full_name $port}] {scan_out[11]}]
foreach cell [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -only_cells] \
                     [get_fanin -to [get_ports $core_scan_outputs] -startpoints_only -only_cells]] {
    if {[get_property $cell ref_name] ne "" && ![string match ICG* [get_property $cell ref_name]]} {
        lappend scan_clock_pins {*}[get_pins -quiet -of_objects $cell -filter {name == CLK}]
    }
}
report_arrivals "scan port registers" $scan_clock_pins
report_arrivals "phase table" [get_pins {gen_lane*.u_lane.u_updater.u_phase.u_macro/clk}]
report_arrivals "frame buffer" [get_pins {gen_lane*.u_lane.gen_frame*.u_frame.u_macro/clk}]
report_arrivals "ring node" [get_pins -quiet -of_objects [get_cells -quiet u_ring_node.*] -filter {name == CLK}]

# taps of the designed clk structure
# The arrival under a tap is read at the first sink of each of its leaves.
if {$::env(CLOCK_STRUCTURE) eq "designed"} {
    if {![info exists clock_taps]} {
        source flow/clock_plan.tcl
    }
    set tap_means {}
    set report_block [ord::get_db_block]
    foreach {name cell site driver region} $clock_taps {
        set arrivals {}
        foreach branch_pin [[$report_block findNet clk_${name}_out] getITerms] {
            if {[$branch_pin isOutputSignal]} continue
            set branch [$branch_pin getInst]
            set leaf_pins {}
            foreach leaf_pin [[[$branch findITerm [expr {[string match ICG* [[$branch getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
                if {[$leaf_pin isOutputSignal]} continue
                lappend leaf_pins $leaf_pin
                # A small gate on the tap clocks its registers itself and counts as one leaf.
                if {![regexp {^(BUF|ICG)} [[[$leaf_pin getInst] getMaster] getName]]
                    && ![[[$leaf_pin getInst] getMaster] isBlock]} {
                    set leaf_pins [list $branch_pin]
                    break
                }
            }
            foreach leaf_pin $leaf_pins {
                set leaf [$leaf_pin getInst]
                set sink $leaf_pin

                # down through pad buffers and the leaf itself to its first sink
                while {[regexp {^(BUF|ICG)} [[$leaf getMaster] getName]]} {
                    set output [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]]
                    if {[$output getNet] eq "NULL"} {
                        set sink ""
                        break
                    }
                    set sink ""
                    foreach term [[$output getNet] getITerms] {
                        if {![$term isOutputSignal]} {
                            set sink $term
                            break
                        }
                    }
                    if {$sink eq ""} break
                    set leaf [$sink getInst]
                }
                if {$sink eq ""} continue
                set arrival [clock_arrival [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
        if {[llength $arrivals] == 0} {
            puts "$::stage: tap $name clock arrival unknown"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend tap_means $mean
        puts [format "%s: tap %s input %.1f ps, sinks mean %.1f ps, %.1f to %.1f ps over %d leaves" $::stage $name \
            [clock_arrival [get_pins clk_$name/A]] $mean [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    puts [format "%s: taps' mean sink arrivals %.1f to %.1f ps, spread %.1f ps" $::stage \
        [tcl::mathfunc::min {*}$tap_means] [tcl::mathfunc::max {*}$tap_means] \
        [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]]
}

# memories' clock pins, with the distance from the buffer that drives each
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
        set distance ""
        foreach term [[$pin getNet] getITerms] {
            if {[$term isOutputSignal]} {
                lassign [$pin getAvgXY] found pin_x pin_y
                set box [[$term getInst] getBBox]
                set dbu [[ord::get_db_block] getDefUnits]
                set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
                    + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            }
        }
        set name "[$inst getName]/[[$pin getMTerm] getName]"
        puts [format "%s: memory %s clock arrival %.1f ps, driver %.1f um from the pin" $::stage \
            [string map {\\ {}} $name] [clock_arrival [get_pins $name]] $distance]
    }
}
