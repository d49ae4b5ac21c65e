# Scan: the new flops join the chains where they add the least wire, ring flops in the ring tail

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains 12

# chains as built
# A chain is followed from its scan_in port through buffers to each SI pin, and from each flop's
# QN to the next SI, the lockup latch or the scan_out port. Repair has put inverter pairs into
# some of the hops, so inverters are followed too.
proc scan_targets {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach port [$net getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    lappend found [list port $port]
                }
            }
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "D" && [string match DLL* $master]} {
                    lappend found [list lockup $inst]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set out [output_of $inst]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set stages {}
    while 1 {
        set found [scan_targets $net]
        if {[llength $found] != 1} {
            error "eco: chain $index forks or breaks after [llength $stages] stages ([llength $found] successors)"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            return $stages
        }
        lappend stages [list $kind $object]
        set net [[$object findITerm [expr {$kind eq "lockup" ? "Q" : "QN"}]] getNet]
        if {$net eq "NULL"} {
            error "eco: chain $index ends open at [$object getName]"
        }
    }
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            return [$port getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "eco: clock of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[lindex [lmap term [$source getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        } else {
            error "eco: clock of [$inst getName] comes from $master"
        }
    }
    error "eco: clock of [$inst getName] is too deep"
}

set lengths {}
set segments {}
set ring_chain -1
for {set chain 0} {$chain < $chains} {incr chain} {
    set stages [trace_chain $chain]
    set count 0
    set ring_part 0
    set previous ""
    foreach stage $stages {
        lassign $stage kind inst
        if {$kind eq "lockup"} {
            set ring_chain $chain
            set ring_part 1
            set previous ""
            continue
        }
        incr count
        if {$previous ne ""} {
            lappend segments [list $chain $ring_part $previous $inst {*}[centre $previous] {*}[centre $inst]]
        }
        set previous $inst
    }
    lappend lengths $count
}
if {$ring_chain < 0} {
    error "eco: no chain has the lockup latch"
}

# new flops by clock domain
set ring_new {}
set core_new {}
foreach inst $eco_new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_port $inst] eq "ring_clk"} {
        lappend ring_new $inst
    } else {
        lappend core_new $inst
    }
}

# The chains end up as even as they can: each may grow to the mean length, the ring chain by its
# ring flops at least, which it alone may take.
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $ring_new] + [llength $core_new]}]
set target [expr {($total + $chains - 1) / $chains}]
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set grown [lindex $lengths $chain]
    if {$chain == $ring_chain} {
        incr grown [llength $ring_new]
    }
    lappend room [expr {max(0, $target - $grown)}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched 0
foreach inst [concat $ring_new $core_new] {
    set ring [expr {[lsearch -exact $ring_new $inst] >= 0}]
    lassign [centre $inst] x y
    set best -1
    set best_cost inf
    set index 0
    foreach segment $segments {
        lassign $segment chain ring_part from to from_x from_y to_x to_y
        if {$ring != $ring_part || (!$ring && [lindex $room $chain] <= 0)} {
            incr index
            continue
        }
        set cost [expr {abs($from_x - $x) + abs($from_y - $y) + abs($x - $to_x) + abs($y - $to_y) \
                        - abs($from_x - $to_x) - abs($from_y - $to_y)}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        incr index
    }
    if {$best < 0} {
        error "eco: no chain segment for [$inst getName]"
    }
    lassign [lindex $segments $best] chain ring_part from to from_x from_y to_x to_y

    # from -> new -> to; the new flop takes the net that fed the next one, buffers and all
    set next_term [$to findITerm SI]
    set feed [$next_term getNet]
    $next_term disconnect
    [$inst findITerm SI] connect $feed
    set out [output_net $inst QN]
    $next_term connect $out
    [$inst findITerm SE] connect [[$from findITerm SE] getNet]
    lappend touched_nets [$feed getName] [$out getName] [[[$from findITerm SE] getNet] getName]
    set segments [lreplace $segments $best $best [list $chain $ring_part $from $inst $from_x $from_y $x $y] \
        [list $chain $ring_part $inst $to $x $y $to_x $to_y]]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    if {!$ring} {
        lset room $chain [expr {[lindex $room $chain] - 1}]
    }
    incr stitched
}

# new clock gates take scan_en from their nearest register
foreach inst $eco_new_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set best ""
    set best_distance inf
    foreach other [$block getInsts] {
        if {![string match SDF* [[$other getMaster] getName]] || [[$other findITerm SE] getNet] eq "NULL"} continue
        set d [distance $inst $other]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# listing, as the scan stage writes it
set listing [open $::env(RESULTS_DIR)/chains.tsv w]
puts $listing "chain\tposition\tinstance\tcell\tclock"
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach stage [trace_chain $chain] {
        lassign $stage kind inst
        set name [string map {\\ {}} [$inst getName]]
        set cell [[$inst getMaster] getName]
        if {$kind eq "lockup"} {
            puts $listing "$chain\t-\t$name\t$cell\tclk low"
            continue
        }
        puts $listing "$chain\t$position\t$name\t$cell\t[clock_port $inst]"
        incr position
    }
}
close $listing

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts "eco: $stitched new flops stitched, [llength $ring_new] of them into the ring tail of chain $ring_chain;\
      chains of $shortest to $longest flops, [format %.1f $spread]% apart"
if {$spread > 5.0} {
    error "eco: the chains are [format %.1f $spread]% apart, more than 5%"
}
