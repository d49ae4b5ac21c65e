# Clock insertion delay at the port registers, one corner a session

# Only this corner's Liberty is loaded. With several corners in one session, the fast view can
# take the slow corner's delays.
set corner [string toupper $::env(CORNER)]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# The kit holds two releases of the fast SIMPLE_RVT library. Sorting takes the older one, as the
# timing models do.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_*
        read_liberty [lindex [lsort [glob $library_dir/$pattern]] 0]
    }
}

# The memories have a typical view only.
foreach macro $::env(MACROS) {
    read_liberty $library_dir/$macro.lib
}

read_db $::env(ROUTE_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Returns the clock pins of the given cells, without clock gates and memories.
proc register_clock_pins {cells} {
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
            continue
        }
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter {name == CLK}]
    }
    return $pins
}

proc port_registers {inputs outputs} {
    set cells {}
    if {$inputs ne ""} {
        lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]
    }
    if {$outputs ne ""} {
        lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]
    }
    return [register_clock_pins $cells]
}

proc clock_registers {clock} {
    set cells {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        lappend cells [$pin instance]
    }
    return [register_clock_pins $cells]
}

# register groups, with the port registers by interface
# Each clock's whole tree comes first, because the port budgets count from its mean arrival.
set groups [list \
    clk all [clock_registers clk] \
    clk map_ [port_registers {map_valid* map_data_i* map_data_q* map_index* map_start* map_profile*} {map_ready*}] \
    clk cp_ [port_registers {} {cp_valid* cp_start* cp_data_i* cp_data_q* cp_index*}] \
    ring_clk all [clock_registers ring_clk] \
    ring_clk ring_ [port_registers {ring_in_valid ring_in_start ring_in_data*} {ring_out_valid ring_out_start ring_out_data*}]]

# The arrival is taken midway between early and late, as the port budgets take it.
set lines [list "# corner clock registers count mean min max (ps, clock arrival from the port)"]
foreach {clock group pins} $groups {
    if {[llength $pins] == 0} {
        error "integration_clocks: no $clock registers in group $group"
    }
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "integration_clocks: no $clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%s %s %s %d %.1f %.1f %.1f" $corner $clock $group [llength $arrivals] $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    lappend lines $line
    puts "integration_clocks: $line"
}

set file [open $::env(CLOCKS_FILE) w]
puts $file [join $lines \n]
close $file
