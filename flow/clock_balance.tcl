# Balancing of the designed clk structure by sizing and padding, toward the latest tap

set size_ladders {
    {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
     BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
     BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

# Moves an instance one size up (step 1) or down (step -1) on its ladder, never below the size
# that the slew bound set for it.
proc resize {inst step} {
    set master [[$inst getMaster] getName]
    if {$step < 0 && [dict exists $::size_floors [$inst getName]]
        && [dict get $::size_floors [$inst getName]] eq $master} {
        return 0
    }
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
    set net [[output_term $inst] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach pin [$net getITerms] {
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

# The leaf behind a load of a branch, past the pad buffers that stand ahead of it.
proc leaf_behind {inst} {
    while {[string match *_pad* [$inst getName]]} {
        set inst [[lindex [loads_of $inst] 0] getInst]
    }
    return $inst
}

# Sink arrival under a leaf: the first load of a leaf buffer or small gate, the memory pin
# itself for a memory.
proc leaf_arrival {pin} {
    set inst [leaf_behind [$pin getInst]]
    if {[[$inst getMaster] isBlock]} {
        return [pin_arrival $pin]
    }
    set loads [loads_of $inst]
    if {[llength $loads] == 0} {
        return {}
    }
    return [pin_arrival [lindex $loads 0]]
}

# The worst clock slew at the registers that a leaf or small gate drives, at the slow corner.
proc leaf_slew {inst} {
    set worst 0.0
    foreach pin [loads_of $inst] {
        set slew [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Grows each leaf whose registers see more clock slew than the bound, and keeps it from being
# shrunk below that size again.
proc bound_leaf_slews {entries} {
    set grown 0
    foreach entry $entries {
        set leaf [leaf_behind [[lindex $entry 2] getInst]]
        if {[[$leaf getMaster] isBlock]} continue
        if {[leaf_slew $leaf] > $::leaf_slew_limit && [resize $leaf 1]} {
            dict set ::size_floors [$leaf getName] [[$leaf getMaster] getName]
            incr grown
        }
    }
    return $grown
}

# Whether a cell of the tree clocks registers itself, as a leaf does.
proc drives_registers {inst} {
    foreach pin [loads_of $inst] {
        set master [[$pin getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|ICG)} [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Measures every leaf's sink arrival and returns {tap branch leaf_pin arrival} entries. A small
# gate on the tap itself is its own branch and leaf.
proc measure_leaves {} {
    set entries {}
    foreach {name cell site driver region} $::clock_taps {
        foreach branch_pin [[$::block findNet clk_${name}_out] getITerms] {
            if {[$branch_pin isOutputSignal]} continue
            set branch [$branch_pin getInst]
            if {[drives_registers $branch]} {
                set arrival [leaf_arrival $branch_pin]
                if {$arrival ne ""} {
                    lappend entries [list $name $branch $branch_pin $arrival]
                }
                continue
            }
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

# settings
# The placement's estimates serve the clock-tree stage; the route stage extracts the routed wires.
if {![info exists balance_estimate]} {
    set balance_estimate -placement
}
if {![info exists balance_parasitics]} {
    set balance_parasitics [list estimate_parasitics $balance_estimate]
}
if {![info exists port_leaves]} {
    set port_leaves {}
}
if {![info exists port_register_names]} {
    set port_register_names [clock_port_registers]
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set balance_tolerance 5.0
set leaf_tolerance 6.0
set port_tolerance 2.5
if {![info exists size_floors]} {
    set size_floors {}
}

# A tap that is early by a whole pad stage or more gets pad buffers ahead of it, which the sizing
# rounds then tune. A port leaf that is early at its smallest size gets one pad buffer.
set pad_cell BUFx4_ASAP7_75t_L
set pad_delay 30.0
set port_pad_cell BUFx2_ASAP7_75t_R

# A branch shrinks no further than these, because it drives up to branch_size leaves. A leaf
# grows no larger than these, since a larger leaf loads its branch and makes the other leaves
# there late.
set smallest_branches {ICGx3_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set largest_leaves {BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# A port leaf shrinks no further than these. A weaker leaf's delay follows its wires so closely
# that the global routes misjudged it by up to 20 ps; an early port leaf gets pad buffers instead.
set smallest_port_leaves {BUFx4_ASAP7_75t_R ICGx3_ASAP7_75t_R}

# rounds
# The latest tap sets the target. The taps are padded and sized first, then the branches, the
# leaves and last the port registers' leaves, one size a round, so that a level starts from the
# level above it once that has settled. Taps are only slowed down.
if {![info exists balance_levels]} {
    set balance_levels {pad tap tap tap branch branch branch leaf leaf leaf port port port port port port port port}
}
set round 0
foreach level $balance_levels {
    incr round
    {*}$balance_parasitics
    set entries [measure_leaves]
    set grown [bound_leaf_slews $entries]
    if {$grown > 0} {
        {*}$balance_parasitics
        set entries [measure_leaves]
    }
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
        pad {
            foreach name [array names tap_arrivals] {
                set stages [expr {int(($clock_target - [mean $tap_arrivals($name)]) / $pad_delay)}]
                for {set stage 1} {$stage <= $stages} {incr stage} {
                    lassign [[$block findInst clk_$name] getLocation] x y
                    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins clk_$name/A] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name clk_${name}_pad -net_name clk_${name}_pad_out
                    incr changes
                }
            }
        }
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
                set master [[$branch getMaster] getName]
                if {$branch_mean > $clock_target + $balance_tolerance} {
                    incr changes [resize $branch 1]
                } elseif {$branch_mean < $clock_target - $balance_tolerance && $master ni $smallest_branches} {
                    incr changes [resize $branch -1]
                }
            }
        }
        port {
            # The port registers' leaves are moved toward their own mean, which holds the spread
            # that the chip sees at the map_ and cp_ ports.
            set port_entries {}
            foreach entry $entries {
                set leaf [leaf_behind [[lindex $entry 2] getInst]]
                if {[[$leaf getMaster] isBlock]} continue
                foreach load [loads_of $leaf] {
                    if {[dict exists $port_register_names [string map {\\ {}} [[$load getInst] getName]]]} {
                        lappend port_entries $entry
                        break
                    }
                }
            }
            if {[llength $port_entries] == 0} {
                error "clock_balance: no leaf drives a port register ([dict size $port_register_names] known)"
            }
            set port_arrivals [lmap entry $port_entries {lindex $entry 3}]
            set port_mean [mean $port_arrivals]
            puts [format "clock_balance: port leaves %d, mean %.1f ps, %.1f to %.1f ps" [llength $port_entries] \
                $port_mean [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]

            # A branch whose leaves all clock port registers moves as one, by its driver: growing
            # every leaf of one branch loads the driver and makes them all later.
            set branch_ports {}
            foreach entry $port_entries {
                dict lappend branch_ports [lindex $entry 1] [lindex $entry 3]
            }
            set moved_branches {}
            dict for {branch arrivals} $branch_ports {
                if {[llength $arrivals] != [llength [loads_of $branch]]} continue
                set branch_mean [mean $arrivals]
                set step 0
                if {$branch_mean > $port_mean + $port_tolerance} {
                    set step 1
                } elseif {$branch_mean < $port_mean - $port_tolerance
                          && [[$branch getMaster] getName] ni $smallest_branches} {
                    set step -1
                }
                if {$step != 0 && [resize $branch $step]} {
                    incr changes
                    dict set moved_branches $branch 1
                }
            }

            # Other port leaves are sized, and one that is early at its smallest gets pad buffers,
            # up to three.
            foreach entry $port_entries {
                lassign $entry name branch leaf_pin arrival
                if {[dict exists $moved_branches $branch]} continue
                set leaf [leaf_behind [$leaf_pin getInst]]
                set leaf_pin [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
                if {$arrival > $port_mean + $port_tolerance} {
                    if {[[$leaf getMaster] getName] ni $largest_leaves} {
                        incr changes [resize $leaf 1]
                    } elseif {[string match ICG* [[$leaf getMaster] getName]] && [llength [loads_of $branch]] > 1
                              && [string match BUF* [[$branch getMaster] getName]]
                              && [$leaf_pin getNet] eq [[output_term $branch] getNet]} {
                        # A small gate that is late at its largest size gets a branch buffer of
                        # its own on the tap, as the tree gives the port registers' gates. Only
                        # an ungated branch's gate moves: one below a gate copy keeps its place,
                        # since on the tap it would lose that gate's enable.
                        set index 1
                        while {[$block findInst clk_port_branch_$index] ne "NULL"} {
                            incr index
                        }
                        set buffer [odb::dbInst_create $block [$db findMaster $branch_cell] clk_port_branch_$index]
                        $buffer setLocation {*}[$leaf getLocation]
                        $buffer setPlacementStatus PLACED
                        [$buffer findITerm A] connect [$block findNet clk_${name}_out]
                        set net [odb::dbNet_create $block clk_port_branch_${index}_out]
                        $net setSigType CLOCK
                        [$buffer findITerm Y] connect $net
                        $leaf_pin disconnect
                        $leaf_pin connect $net
                        incr changes
                    }
                } elseif {$arrival < $port_mean - $port_tolerance} {
                    set resized 0
                    if {[[$leaf getMaster] getName] ni $smallest_port_leaves} {
                        set resized [resize $leaf -1]
                    }
                    incr changes $resized

                    set pad_name [$leaf getName]_pad
                    if {!$resized && $arrival < $port_mean - 2 * $port_tolerance
                        && [llength [get_cells -quiet ${pad_name}*]] < 3} {
                        lassign [$leaf getLocation] x y
                        insert_buffer -buffer_cell $port_pad_cell -load_pins [get_pins "[$leaf getName]/[[$leaf_pin getMTerm] getName]"] \
                            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                            -buffer_name $pad_name -net_name ${pad_name}_out
                        incr changes
                    }
                }
            }
        }
        leaf {
            foreach entry $entries {
                lassign $entry name branch leaf_pin arrival
                set leaf [leaf_behind [$leaf_pin getInst]]
                if {[[$leaf getMaster] isBlock]} continue
                set tolerance [expr {[dict exists $port_leaves [$leaf getName]] ? $port_tolerance : $leaf_tolerance}]
                if {$arrival > $clock_target + $tolerance
                    && [[$leaf getMaster] getName] ni $largest_leaves} {
                    incr changes [resize $leaf 1]
                } elseif {$arrival < $clock_target - $tolerance
                          && !([dict exists $port_leaves [$leaf getName]]
                               && [[$leaf getMaster] getName] in $smallest_port_leaves)} {
                    incr changes [resize $leaf -1]
                }
            }
        }
    }
    set arrivals [lmap entry $entries {lindex $entry 3}]
    puts [format "clock_balance: round %d (%s), target %.1f ps, sinks %.1f to %.1f ps, mean %.1f ps, %d cells resized, %d grown for slew" \
        $round $level $clock_target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [mean $arrivals] $changes $grown]
}

# The last round's sizes get the slew bound too, unless the caller measures again itself.
if {[info exists balance_final_check] && !$balance_final_check} {
    return
}
{*}$balance_parasitics
set grown [bound_leaf_slews [measure_leaves]]
set worst_slew 0.0
foreach entry [measure_leaves] {
    set leaf [leaf_behind [[lindex $entry 2] getInst]]
    if {[[$leaf getMaster] isBlock]} continue
    set worst_slew [expr {max($worst_slew, [leaf_slew $leaf])}]
}
puts [format "clock_balance: %d leaves grown for slew at the end, worst register clock slew %.1f ps by %s, against %.1f ps" \
    $grown $worst_slew [lindex $balance_parasitics 0] $leaf_slew_limit]
