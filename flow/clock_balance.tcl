# Balancing of the clk tree by sizing: leaves against their branch, branches against their tap,
# taps against the latest tap

set size_ladders {
    {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
     BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
     BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

# Moves an instance one size up (step 1) or down (step -1) on its ladder.
proc resize {inst step} {
    set master [[$inst getMaster] getName]
    foreach ladder $::size_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index < 0} continue
        set index [expr {$index + $step}]
        if {$index < 0 || $index >= [llength $ladder]} {
            return 0
        }
        $inst swapMaster [$::db findMaster [lindex $ladder $index]]
        return 1
    }
    return 0
}

proc output_term {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

proc loads_of {inst} {
    set loads {}
    foreach pin [[[output_term $inst] getNet] getITerms] {
        if {![$pin isOutputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc pin_arrival {pin} {
    return [clock_arrival [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sink arrival under a leaf: the first load of a leaf buffer or small gate, the memory pin
# itself for a memory.
proc leaf_arrival {pin} {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        return [pin_arrival $pin]
    }
    return [pin_arrival [lindex [loads_of $inst] 0]]
}

# Measures every leaf's sink arrival and returns {tap branch leaf_pin arrival} entries.
proc measure_leaves {} {
    set entries {}
    foreach {name cell site driver region} $::clock_taps {
        foreach branch_pin [[$::block findNet clk_$name] getITerms] {
            if {[$branch_pin isOutputSignal]} continue
            set branch [$branch_pin getInst]
            foreach leaf_pin [loads_of $branch] {
                set arrival [leaf_arrival $leaf_pin]
                if {$arrival ne ""} {
                    lappend entries [list $name $branch $leaf_pin $arrival]
                }
            }
        }
    }
    return $entries
}

# The latest tap sets the target. The taps are sized first, then the branches and then the
# leaves, each against the target and one size a round, so that a level starts from the level
# above it once that has settled. Taps are only slowed down.
set balance_tolerance 5.0
set leaf_tolerance 10.0
if {![info exists balance_levels]} {
    set balance_levels {tap tap branch branch branch leaf leaf}
}
set round 0
foreach level $balance_levels {
    incr round
    estimate_parasitics -placement
    set entries [measure_leaves]
    array unset tap_arrivals
    array unset branch_arrivals
    foreach entry $entries {
        lassign $entry name branch leaf_pin arrival
        lappend tap_arrivals($name) $arrival
        lappend branch_arrivals($branch) $arrival
    }
    set tap_means {}
    foreach name [array names tap_arrivals] {
        lappend tap_means [mean $tap_arrivals($name)]
    }
    if {$round == 1} {
        set clock_target [tcl::mathfunc::max {*}$tap_means]
    }
    set changes 0
    switch $level {
        tap {
            foreach name [array names tap_arrivals] {
                if {[mean $tap_arrivals($name)] < $clock_target - 2 * $balance_tolerance} {
                    incr changes [resize [$block findInst clk_$name] -1]
                }
            }
        }
        branch {
            foreach branch [array names branch_arrivals] {
                set branch_mean [mean $branch_arrivals($branch)]
                if {$branch_mean > $clock_target + $balance_tolerance} {
                    incr changes [resize $branch 1]
                } elseif {$branch_mean < $clock_target - $balance_tolerance} {
                    incr changes [resize $branch -1]
                }
            }
        }
        leaf {
            foreach entry $entries {
                lassign $entry name branch leaf_pin arrival
                set leaf [$leaf_pin getInst]
                if {[[$leaf getMaster] isBlock]} continue
                if {$arrival > $clock_target + $leaf_tolerance} {
                    incr changes [resize $leaf 1]
                } elseif {$arrival < $clock_target - $leaf_tolerance} {
                    incr changes [resize $leaf -1]
                }
            }
        }
    }
    set arrivals [lmap entry $entries {lindex $entry 3}]
    puts [format "clock_balance: round %d (%s), target %.1f ps, sinks %.1f to %.1f ps, mean %.1f ps, %d cells resized" \
        $round $level $clock_target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [mean $arrivals] $changes]
}
