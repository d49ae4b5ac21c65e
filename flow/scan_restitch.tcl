# Scan chains stitched again by clock leaf, once the clock tree is built

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chains 12
set started [clock milliseconds]

# clock of each scan flop
proc clock_root {net} {
    global roots
    set start $net
    while {![dict exists $roots $net]} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            dict set roots $net [$port getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_restitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_restitch: clock net [$net getName] is driven by $master"
        }
    }
    set root [dict get $roots $net]
    dict set roots $start $root
    return $root
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repair puts buffers and inverter pairs on some hops, so a scan input is traced back through
# them to the flop, latch or input port that feeds it.
proc scan_source {net} {
    set inverted 0
    while 1 {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list $port $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_restitch: scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $driver $inverted]
        }
    }
}

proc scan_input {inst} {
    return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

# chain as wired
proc trace_chain {chain} {
    global block
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set out_driver [net_driver $out_net]
    if {$out_driver eq "" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
        error "scan_restitch: scan_out\[$chain\] has no buffer"
    }
    set pin [[$out_driver getInst] findITerm A]
    set cells {}
    set seen {}
    while 1 {
        if {[$pin getNet] eq "NULL"} {
            error "scan_restitch: chain $chain is open at [[$pin getInst] getName]"
        }
        lassign [scan_source [$pin getNet]] source inverted
        if {$inverted} {
            error "scan_restitch: chain $chain inverts on its way into [[$pin getInst] getName]"
        }
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] ne "scan_in\[$chain\]"} {
                error "scan_restitch: chain $chain starts at [$source getName]"
            }
            return [lreverse $cells]
        }
        set inst [$source getInst]
        if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
            error "scan_restitch: chain $chain is fed by [$inst getName]"
        }
        if {[dict exists $seen $inst]} {
            error "scan_restitch: chain $chain loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend cells $inst
        set pin [scan_input $inst]
    }
}

proc leaf_crossings {cells} {
    set count 0
    foreach from [lrange $cells 0 end-1] to [lrange $cells 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}

# chains as stitched before
set old_chains {}
set old_crossings 0
set old_hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [trace_chain $chain]
    dict set old_chains $chain $cells
    incr old_crossings [leaf_crossings $cells]
    incr old_hops [expr {[llength $cells] + 1}]
}
set lockup [$block findInst scan_lockup]
if {$lockup eq "NULL"} {
    error "scan_restitch: there is no scan_lockup latch"
}
set ring_chain [expr {$chains - 1}]
set lockup_position [lsearch -exact [dict get $old_chains $ring_chain] $lockup]
if {$lockup_position < 0} {
    error "scan_restitch: scan_lockup is not in chain $ring_chain"
}
set old_ring_part [lrange [dict get $old_chains $ring_chain] [expr {$lockup_position + 1}] end]

# scan flops by clock and leaf
set roots {}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set flop [list $inst {*}[centre $inst] $leaf]
    switch [clock_root $leaf] {
        clk      { lappend core_flops $flop }
        ring_clk { lappend ring_flops $flop }
        default  { error "scan_restitch: [$inst getName] is clocked by neither clk nor ring_clk" }
    }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set chained 0
dict for {chain cells} $old_chains {
    incr chained [llength $cells]
}
if {$chained != $total + 1} {
    error "scan_restitch: the chains hold [expr {$chained - 1}] flops, the design $total scan flops"
}
if {[lsort [lmap flop $ring_flops {lindex $flop 0}]] ne [lsort $old_ring_part]} {
    error "scan_restitch: the flops behind scan_lockup are not the ring_clk flops"
}

# chain lengths
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
    lappend lengths [expr {$total / $chains + ($i < $total % $chains ? 1 : 0)}]
}

# strips of whole leaves
# The leaves are cut west to east by the x of their centres into one strip a chain. Only the
# leaves at a cut are shared by two strips.
set leaf_x {}
foreach flop $core_flops {
    lassign $flop inst x y leaf
    dict lappend leaf_x $leaf $x
}
set keyed {}
foreach flop $core_flops {
    set positions [dict get $leaf_x [lindex $flop 3]]
    lappend keyed [list {*}$flop [expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}]]
}
set core_flops [lsort -integer -index 4 [lsort -index 3 [lsort -integer -index 1 $keyed]]]

set ring_x 0
foreach flop $ring_flops {
    incr ring_x [lindex $flop 1]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
set position 0
set ring_strip [expr {$chains - 1}]
for {set i 0} {$i < $chains} {incr i} {
    incr position [lindex $lengths $i]
    if {$position > [llength $core_flops] || [lindex $core_flops $position 4] > $ring_x} {
        set ring_strip $i
        break
    }
}
set counts {}
for {set i 0} {$i < $chains} {incr i} {
    set count [lindex $lengths $i]
    if {$i == $ring_strip} {
        set count [expr {$count - [llength $ring_flops]}]
    }
    lappend counts $count
}

# serpentine over bands
proc band_order {items band upwards} {
    set keyed {}
    foreach item $items {
        lassign $item key x y
        lappend keyed [list $key $x $y [expr {$y / $band}]]
    }
    set order [expr {$upwards ? "-increasing" : "-decreasing"}]
    set result {}
    set rows {}
    foreach item [lsort -integer -index 3 $order $keyed] {
        dict lappend rows [lindex $item 3] $item
    }
    set eastwards 1
    foreach row [dict keys $rows] {
        set direction [expr {$eastwards ? "-increasing" : "-decreasing"}]
        foreach item [lsort -integer -index 1 $direction [dict get $rows $row]] {
            lappend result [lrange $item 0 2]
        }
        set eastwards [expr {!$eastwards}]
    }
    return $result
}

proc nearest_order {items x y} {
    set result {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend result $item
        set items [lreplace $items $best $best]
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $result
}

proc leaf_groups {flops} {
    set members {}
    foreach flop $flops {
        dict lappend members [lindex $flop 3] $flop
    }
    set groups {}
    dict for {leaf group} $members {
        set x 0
        set y 0
        foreach flop $group {
            incr x [lindex $flop 1]
            incr y [lindex $flop 2]
        }
        lappend groups [list $leaf [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
    }
    return $groups
}

proc leaf_flops {groups order x y} {
    set result {}
    foreach item $order {
        set group [lindex [lsearch -index 0 -inline $groups [lindex $item 0]] 3]
        foreach flop [nearest_order $group $x $y] {
            lappend result $flop
            set x [lindex $flop 1]
            set y [lindex $flop 2]
        }
    }
    return $result
}

# A chain must not end on a synchronizer's first stage, nor hand one to the lockup latch,
# because the crossing check then sees it feed more than its second stage.
proc move_meta_off_end {flops} {
    set last [expr {[llength $flops] - 1}]
    set index $last
    while {$index > 0 && [string match *meta* [[lindex $flops $index 0] getName]]} {
        incr index -1
    }
    if {$index != $last} {
        set flops [linsert [lreplace $flops $index $index] end [lindex $flops $index]]
    }
    return $flops
}

# scan ports west to east
set ports {}
for {set i 0} {$i < $chains} {incr i} {
    set x 0
    foreach name [list scan_in\[$i\] scan_out\[$i\]] {
        lassign [[$block findBTerm $name] getFirstPinLocation] found pin_x pin_y
        incr x $pin_x
    }
    lappend ports [list $i $x]
}
set ports [lsort -integer -index 1 $ports]
set ring_entry [lsearch -index 0 -inline $ports $ring_chain]
set ports [linsert [lsearch -index 0 -all -inline -not $ports $ring_chain] $ring_strip $ring_entry]

# leaf order in each strip
# The leaves go up the strip's west half and down its east half in bands of 16 rows, so that
# each chain starts and ends at the south edge near the scan pins. Bands of 12 to 20 rows gave
# the least scan wire on this die.
set band [expr {round(4.32 * $dbu)}]
set new_chains {}
set first 0
foreach count $counts port $ports {
    set chain [lindex $port 0]
    set strip [lrange $core_flops $first [expr {$first + $count - 1}]]
    incr first $count

    set groups [lsort -integer -index 1 [leaf_groups $strip]]
    set west {}
    set east {}
    set position 0
    foreach group $groups {
        if {$position < $count / 2} {
            lappend west [lrange $group 0 2]
        } else {
            lappend east [lrange $group 0 2]
        }
        incr position [llength [lindex $group 3]]
    }
    lassign [[$block findBTerm scan_in\[$chain\]] getFirstPinLocation] found pin_x pin_y
    set flops [move_meta_off_end [leaf_flops $groups \
        [concat [band_order $west $band 1] [band_order $east $band 0]] $pin_x $pin_y]]
    set cells [lmap flop $flops {lindex $flop 0}]

    # ring tail behind the latch
    if {$chain == $ring_chain} {
        set groups [leaf_groups $ring_flops]
        lassign [centre $lockup] x y
        set ring_part [move_meta_off_end [leaf_flops $groups [nearest_order $groups $x $y] $x $y]]
        lappend cells $lockup {*}[lmap flop $ring_part {lindex $flop 0}]
    }
    dict set new_chains $chain $cells
}

# rewiring
# A hop whose source stays keeps its net and any buffers on it. A new hop longer than 10 um gets
# a buffer beside its source: unbuffered, such hops loaded flops on critical functional paths
# with up to 20 fF more and cost 5 ns of setup TNS before repair.
proc output_net {inst pin} {
    global block
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $term connect $net
    }
    return $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set longest_hop [expr {10 * $dbu}]
set rewired 0
set created_nets 0
set hop_buffers 0
set hop_index 0
set left_nets {}
dict for {chain cells} $new_chains {
    # head at the scan_in buffer
    set source [$block findBTerm scan_in\[$chain\]]
    set source_net [$source getNet]
    set loads [$source_net getITerms]
    if {[llength $loads] == 1} {
        set in_buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$in_buffer getMaster] getName]]} {
            set source_net [[$in_buffer findITerm Y] getNet]
        }
    }

    set out_driver [net_driver [[$block findBTerm scan_out\[$chain\]] getNet]]
    set sinks [lmap inst $cells {scan_input $inst}]
    lappend sinks [[$out_driver getInst] findITerm A]

    foreach sink $sinks inst [concat $cells {{}}] {
        set net [$sink getNet]
        if {[lindex [scan_source $net] 0] ne $source} {
            lappend left_nets [$net getName]
            $sink disconnect
            set target_net $source_net

            # long hop buffer
            if {[string match *dbITerm* $source]} {
                lassign [centre [$source getInst]] from_x from_y
                lassign [centre [$sink getInst]] to_x to_y
                if {abs($from_x - $to_x) + abs($from_y - $to_y) > $longest_hop} {
                    while {[$block findInst scan_hop_buffer_$hop_index] ne "NULL"
                           || [$block findNet scan_hop_$hop_index] ne "NULL"} {
                        incr hop_index
                    }
                    set hop_buffer [odb::dbInst_create $block $buffer scan_hop_buffer_$hop_index]
                    [$hop_buffer findITerm A] connect $source_net
                    set target_net [odb::dbNet_create $block scan_hop_$hop_index]
                    [$hop_buffer findITerm Y] connect $target_net
                    $hop_buffer setLocation $from_x $from_y
                    $hop_buffer setPlacementStatus PLACED
                    incr hop_buffers
                }
            }
            $sink connect $target_net
            incr rewired
        }
        if {$inst eq ""} break
        set pin [expr {$inst eq $lockup ? "Q" : "QN"}]
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr created_nets
        }
        set source_net [output_net $inst $pin]
        set source [$inst findITerm $pin]
    }
}

# dangling buffer chains
set removed_cells 0
set removed_nets 0
foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} break
        set driver [net_driver $net]
        set next NULL
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
            set next [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed_cells
        }
        odb::dbNet_destroy $net
        incr removed_nets
        set net $next
    }
}

# check and listing
set listing [open $::env(RESULTS_DIR)/chains.tsv w]
puts $listing "chain\tposition\tinstance\tcell\tclock"
set new_crossings 0
set chain_lengths {}
foreach port $ports {
    set chain [lindex $port 0]
    set cells [trace_chain $chain]
    if {$cells ne [dict get $new_chains $chain]} {
        error "scan_restitch: chain $chain does not trace as it was stitched"
    }
    incr new_crossings [leaf_crossings $cells]
    set position 0
    set clock clk
    foreach inst $cells {
        set name [string map {\\ {}} [$inst getName]]
        set cell [[$inst getMaster] getName]
        if {$inst eq $lockup} {
            puts $listing "$chain\t-\t$name\t$cell\tclk low"
            set clock ring_clk
            continue
        }
        puts $listing "$chain\t$position\t$name\t$cell\t$clock"
        incr position
    }
    dict set chain_lengths $chain $position
}
close $listing

# summary
set lengths [lmap chain [lsort -integer [dict keys $chain_lengths]] {dict get $chain_lengths $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "scan_restitch: chains of $shortest to $longest flops are more than 5% apart"
}
puts "scan_restitch: chains 0 to [expr {$chains - 1}] of [join $lengths /] flops,\
      [llength $ring_flops] ring_clk flops behind scan_lockup in chain $ring_chain;\
      hops across leaf nets $old_crossings before, $new_crossings after;\
      scan wires $rewired new and $rewired removed of $old_hops, $removed_nets unused nets and\
      $removed_cells buffers removed, $hop_buffers buffers on long hops,\
      [expr {$hop_buffers + $created_nets}] new nets;\
      [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
