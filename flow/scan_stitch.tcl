# Scan chains: twelve chains of equal length, stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chains 12

# clock of each scan flop
# A clock pin is traced back through clock gates and buffers to its port.
proc clock_root {net} {
    global roots
    set start $net
    while {![dict exists $roots $net]} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            dict set roots $net [$port getName]
            break
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master"
        }
    }
    set root [dict get $roots $net]
    dict set roots $start $root
    return $root
}

set roots {}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_root [[$inst findITerm CLK] getNet]] {
        clk      { lappend core_flops $flop }
        ring_clk { lappend ring_flops $flop }
        default  { error "scan_stitch: [$inst getName] is clocked by neither clk nor ring_clk" }
    }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]

# chain lengths
# The lengths differ by one flop at most. The ring chain takes the ring domain's flops at
# its tail and fewer core flops before them.
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
    lappend lengths [expr {$total / $chains + ($i < $total % $chains ? 1 : 0)}]
}

# strips
# The core flops are cut west to east into one strip a chain. The ring chain takes the strip
# that holds the ring flops' centre, so that its tail is short.
set ring_x 0
foreach flop $ring_flops {
    incr ring_x [lindex $flop 1]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
set core_flops [lsort -integer -index 1 $core_flops]
set position 0
set ring_chain [expr {$chains - 1}]
for {set i 0} {$i < $chains} {incr i} {
    incr position [lindex $lengths $i]
    if {$position > [llength $core_flops] || [lindex $core_flops $position 1] > $ring_x} {
        set ring_chain $i
        break
    }
}
set counts {}
for {set i 0} {$i < $chains} {incr i} {
    set count [lindex $lengths $i]
    if {$i == $ring_chain} {
        set count [expr {$count - [llength $ring_flops]}]
    }
    lappend counts $count
}

# Orders flops up a strip's west half and down its east half, in bands that alternate
# between west-to-east and east-to-west, so that each chain starts and ends at the south
# edge near the scan pins.
proc band_order {flops band upwards} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        lappend keyed [list $inst $x $y [expr {$y / $band}]]
    }
    set order [expr {$upwards ? "-increasing" : "-decreasing"}]
    set result {}
    set rows {}
    foreach flop [lsort -integer -index 3 $order $keyed] {
        dict lappend rows [lindex $flop 3] $flop
    }
    set eastwards 1
    foreach row [dict keys $rows] {
        set direction [expr {$eastwards ? "-increasing" : "-decreasing"}]
        foreach flop [lsort -integer -index 1 $direction [dict get $rows $row]] {
            lappend result [lrange $flop 0 2]
        }
        set eastwards [expr {!$eastwards}]
    }
    return $result
}

set band [expr {round(2.16 * $dbu)}]
set strips {}
set first 0
foreach count $counts {
    set strip [lrange $core_flops $first [expr {$first + $count - 1}]]
    incr first $count
    set half [expr {[llength $strip] / 2}]
    lappend strips [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                           [band_order [lrange $strip $half end] $band 0]]
}

# ring tail, nearest neighbour from the end of the core part
proc nearest_order {flops x y} {
    set result {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend result $flop
        set flops [lreplace $flops $best $best]
        lassign $flop inst x y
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

# scan ports by the position of their pins, west to east
set ports {}
for {set i 0} {$i < $chains} {incr i} {
    set x 0
    foreach name [list scan_in\[$i\] scan_out\[$i\]] {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            error "scan_stitch: there is no port $name"
        }
        lassign [$term getFirstPinLocation] found pin_x pin_y
        incr x $pin_x
    }
    lappend ports [list $i $x]
}
set ports [lsort -integer -index 1 $ports]

# The ring chain always ends on the last port, so that the constraints can time its tail
# against ring_clk by name. The other strips take the remaining ports west to east.
set ring_port [expr {$chains - 1}]
set ring_entry [lsearch -index 0 -inline $ports $ring_port]
set ports [linsert [lsearch -index 0 -all -inline -not $ports $ring_port] $ring_chain $ring_entry]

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

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitching
# The SDFH flops have only QN, so each stage inverts. Each port gets a buffer of its own,
# and the ties that held the scan outputs low are removed.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set latch [$db findMaster DLLx1_ASAP7_75t_R]
set listing [open $::env(RESULTS_DIR)/chains.tsv w]
puts $listing "chain\tposition\tinstance\tcell\tclock"
foreach strip $strips port $ports {
    set chain [lindex $port 0]
    set flops $strip
    set ring_part {}
    if {$chain == [lindex $ports $ring_chain 0]} {
        set flops [move_meta_off_end $flops]
        lassign [lindex $flops end] inst x y
        set ring_part [move_meta_off_end [nearest_order $ring_flops $x $y]]
    } else {
        set flops [move_meta_off_end $flops]
    }

    set in_term [$block findBTerm scan_in\[$chain\]]
    set in_net [$in_term getNet]
    lassign [$in_term getFirstPinLocation] found pin_x pin_y
    set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous
    place_near $in_buffer $pin_x [expr {$pin_y + 2 * $band}]

    set position 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $listing "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\tclk"
        incr position
    }

    if {[llength $ring_part] > 0} {
        set last [lindex $flops end 0]
        set lockup [odb::dbInst_create $block $latch scan_lockup]
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_q]
        [$lockup findITerm Q] connect $previous
        place_near $lockup {*}[lrange [lindex $flops end] 1 2]
        puts $listing "$chain\t-\tscan_lockup\t[$latch getName]\tclk low"
        foreach flop $ring_part {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            puts $listing "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\tring_clk"
            incr position
        }
    }

    set out_term [$block findBTerm scan_out\[$chain\]]
    set out_net [$out_term getNet]
    foreach pin [$out_net getITerms] {
        set tie [$pin getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName]"
        }
        $pin disconnect
        if {[llength [$tie getITerms]] == 0 || [[$tie findITerm [[$pin getMTerm] getName]] getNet] eq "NULL"} {
            odb::dbInst_destroy $tie
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    lassign [$out_term getFirstPinLocation] found pin_x pin_y
    place_near $out_buffer $pin_x [expr {$pin_y + 2 * $band}]

    puts "scan_stitch: chain $chain scan_in\[$chain\] to scan_out\[$chain\], $position flops\
          ([llength $ring_part] on ring_clk)"
}
close $listing
puts "scan_stitch: $total flops in $chains chains, [llength $ring_flops] of them on ring_clk behind\
      a lockup latch in chain [lindex $ports $ring_chain 0]"
