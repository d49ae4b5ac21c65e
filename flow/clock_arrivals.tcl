# Clock arrival at every register and memory, for the late change's comparison with the frozen design

proc write_clock_arrivals {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set out [open $file_name w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        if {![$master isSequential] && ![$master isBlock]} continue
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getName] ni {CLK clk rclk wclk}} continue
            set name "[$inst getName]/[[$term getMTerm] getName]"
            with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $name]]
            if {![regexp {\((ring_clk|clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} continue
            lassign [$term getAvgXY] found x y
            puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" [string map {\\ {}} $name] $clock \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {($early + $late) / 2}]]
        }
    }
    close $out
}

# Compares the arrivals with those of the frozen design: the frozen registers' change, and the new
# registers of each clock against the frozen ones of their tap (or of their clock, for ring_clk).
proc compare_clock_arrivals {frozen_file eco_file} {
    set frozen {}
    set file [open $frozen_file]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name clock x y arrival
        dict set frozen $name [list $clock $x $y $arrival]
    }
    close $file
    set worst 0.0
    set worst_name ""
    set moved 0
    set compared 0
    set new {}
    set file [open $eco_file]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name clock x y arrival
        if {![dict exists $frozen $name]} {
            dict lappend new $clock [list $name $x $y $arrival]
            continue
        }
        set change [expr {$arrival - [lindex [dict get $frozen $name] 3]}]
        incr compared
        if {abs($change) > 2.0} {
            incr moved
        }
        if {abs($change) > abs($worst)} {
            set worst $change
            set worst_name $name
        }
    }
    close $file
    puts [format "%s: frozen registers' clock arrival moved by %.1f ps at most (%s), %d of %d by more than 2 ps" \
        $::stage $worst $worst_name $moved $compared]

    dict for {clock registers} $new {
        set tap_arrivals {}
        foreach entry $registers {
            lassign $entry name x y arrival
            set tap [expr {$clock eq "clk" ? [clock_tap_at $x $y] : $clock}]
            dict lappend tap_arrivals $tap $arrival
        }
        dict for {tap arrivals} $tap_arrivals {
            set reference {}
            dict for {name entry} $frozen {
                lassign $entry frozen_clock x y arrival
                if {$frozen_clock ne $clock} continue
                if {$clock eq "clk" && [clock_tap_at $x $y] ne $tap} continue
                lappend reference $arrival
            }
            set reference_mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
            set differences [lmap arrival $arrivals {expr {$arrival - $reference_mean}}]
            puts [format "%s: %d new %s registers under %s arrive %.1f to %.1f ps from its frozen registers' mean of %.1f ps" \
                $::stage [llength $arrivals] $clock $tap [tcl::mathfunc::min {*}$differences] \
                [tcl::mathfunc::max {*}$differences] $reference_mean]
        }
    }
}

# The tap whose region holds a point, or "none" for the builder's structure.
proc clock_tap_at {x y} {
    if {![info exists ::clock_taps]} {
        return none
    }
    foreach {name cell site driver region} $::clock_taps {
        lassign $region left right bottom top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $name
        }
    }
    return none
}
