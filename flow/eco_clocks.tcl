# Clocks of the new and moved registers: a leaf of the right gate's tree, nearest first

set block [ord::get_db_block]
set db [ord::get_db]

# Leaves of a tree are the nets below its root, through buffers and an even number of inverters
# and behind no further clock gate, that clock flops and have room under the fanout limit.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root 0]
    while {[llength $nets] > 0} {
        set next {}
        foreach {net inverted} $nets {
            set flops 0
            set loads 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                incr loads
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV)} $master]} {
                    set out [output_of $inst]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet] [expr {[string match *INV* $master] ? !$inverted : $inverted}]
                    }
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    incr flops
                }
            }
            if {$flops > 0 && $loads < 24 && !$inverted} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

proc nearest_leaf {leaves inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        set loads [expr {[llength [$leaf getITerms]] - 1}]
        if {$loads >= 24} continue
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) \
                          + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf with room for [$inst getName]"
    }
    return $best
}

proc clock_root_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name
    switch $kind {
        port {
            return [[$block findBTerm $name] getNet]
        }
        gate - newgate {
            set gate [$block findInst $name]
            if {$gate eq "NULL"} {
                error "eco: there is no clock gate $name"
            }
            set net [[$gate findITerm GCLK] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [string map {\\ {} [ _ ] _ . _ $ _} $name]_gclk]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
            }
            return $net
        }
    }
    error "eco: unknown clock $reference"
}

# New clock gates first, so that their own registers can hang on them.
set clock_leaves {}
set gates_first {}
set others {}
foreach entry $eco_clocks {
    set inst [$block findInst [lindex $entry 0]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates_first $entry
    } else {
        lappend others $entry
    }
}

# The frozen tree's clock point, where the designed structure has one: a branch whose spare
# gates the new gates have taken, and which clocks no frozen register.
set clock_point [$block findNet clk_eco_point_out]

# New gates move to the middle of their registers, so that the weak gate drives a short net.
# Placed by their enables, some drove 15 fF of wire with a clock slew of 234 ps. Gates on the
# clock point's spares stay where the spares were.
set leaf_new_names {}
foreach entry $gates_first {
    if {$clock_point ne "NULL"} break
    set gate_name [lindex $entry 0]
    set x 0
    set y 0
    set count 0
    foreach other $others {
        lassign [lindex $other 1] kind source
        if {$kind ne "newgate" || $source ne $gate_name} continue
        lassign [centre [$block findInst [lindex $other 0]]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
    }
    if {$count == 0} continue
    set gate [$block findInst $gate_name]
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    dict set leaf_new_names $gate_name 1
}

set clocked 0

# Registers of an existing clock join no existing leaf. They hang on new buffers of the leaf
# driver's kind, fed from the driver's input net, so that the frozen registers keep their arrival
# and the new ones arrive with them. Joined straight to a leaf, six new registers slowed a BUFx4f
# leaf by 13 ps, and a frozen scan path kept only 0.8 ps of hold at the fast corner. Every new
# buffer loads that input net, and a buffer for each leaf made whole subtrees of the ring clock up
# to 18 ps later. The registers under one input net now share buffers, in groups of eight
# neighbours. A leaf that a clock gate drives directly feeds the new buffer itself.
set sinks_by_feed {}
set master_by_feed {}
set drivers_by_feed {}
foreach entry [concat $gates_first $others] {
    lassign $entry name reference
    set inst [$block findInst $name]
    set term [$inst findITerm CLK]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        lappend touched_nets [$old getName]
    }
    set root [clock_root_net $reference]
    incr clocked
    if {[lindex $reference 0] eq "newgate"} {
        $term connect $root
        lappend touched_nets [$root getName]
        continue
    }

    # On the designed structure the new gates and the new ungated registers of clk take the
    # clock point, the registers through buffers of their own, and no frozen net gains a load.
    if {$clock_point ne "NULL" && [lindex $reference 0] eq "port" && [lindex $reference 1] eq "clk"} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $term connect $clock_point
            lappend touched_nets [$clock_point getName]
            continue
        }
        set feed_name [$clock_point getName]
        dict lappend sinks_by_feed $feed_name [list $term {*}[centre $inst]]
        dict set master_by_feed $feed_name [$db findMaster BUFx6f_ASAP7_75t_R]
        dict lappend drivers_by_feed $feed_name [[net_driver $clock_point] getInst]
        continue
    }
    set key [$root getName]
    if {![dict exists $clock_leaves $key]} {
        dict set clock_leaves $key [tree_leaves $root]
    }
    set leaf [nearest_leaf [dict get $clock_leaves $key] $inst]
    set driver_inst [[net_driver $leaf] getInst]
    set master [$driver_inst getMaster]
    if {[regexp {^BUF} [$master getName]]} {
        set feed [[$driver_inst findITerm A] getNet]
    } else {
        set feed $leaf
        set master [$db findMaster BUFx4_ASAP7_75t_R]
    }
    set feed_name [$feed getName]
    dict lappend sinks_by_feed $feed_name [list $term {*}[centre $inst]]
    dict set master_by_feed $feed_name $master
    dict lappend drivers_by_feed $feed_name $driver_inst
}
puts "eco: $clocked clock pins joined to their trees"

# buffers beside the leaves
# Each buffer stands beside the leaf driver nearest its registers, where the input net already
# runs. Below the clock point that driver is the clock point itself: there the buffers are
# BUFx6f, whose input slew from the heavily loaded clock point costs less, and the clock point's
# net stays short: 6.7 fF of wire, against 4.2 fF in the frozen layout and 14.0 fF when BUFx4
# buffers stood at their registers' centre, which put the 48 new ungated registers 43 to 57 ps
# after the frozen ones of their tap.
set group_size 8
set leaf_buffers 0
dict for {feed_name sinks} $sinks_by_feed {
    set feed [$block findNet $feed_name]
    set master [dict get $master_by_feed $feed_name]
    set drivers [lsort -unique [dict get $drivers_by_feed $feed_name]]
    set sinks [lsort -integer -index 1 [lsort -integer -index 2 $sinks]]
    while {[llength $sinks] > 0} {
        lassign [lindex $sinks 0] seed seed_x seed_y
        set ranked {}
        foreach sink $sinks {
            lappend ranked [list [expr {abs([lindex $sink 1] - $seed_x) + abs([lindex $sink 2] - $seed_y)}] $sink]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set group [lmap entry [lrange $ranked 0 [expr {$group_size - 1}]] {lindex $entry 1}]
        set sinks [lmap entry [lrange $ranked $group_size end] {lindex $entry 1}]
        set sinks [lsort -integer -index 1 [lsort -integer -index 2 $sinks]]
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set place [list $x $y]
        set place_distance inf
        foreach driver $drivers {
            if {$driver eq ""} continue
            lassign [centre $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $place_distance} {
                set place [list $driver_x $driver_y]
                set place_distance $distance
            }
        }
        set name eco_leaf_buffer_$leaf_buffers
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block eco_leaf_$leaf_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            [lindex $sink 0] connect $net
        }
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        lappend eco_new_cells $buffer
        dict set new_names $name 1
        dict set leaf_new_names $name 1
        lappend touched_nets [$net getName]
        incr leaf_buffers
    }
    lappend touched_nets $feed_name
}
if {[dict size $leaf_new_names] > 0} {
    legalize_new $leaf_new_names
}

# Spare gates that the late change left free come off the clock point and take the tie that holds
# their other inputs. Each clock pin is 2.1 fF, and the 32 spares were 66 of the 82 fF that the
# clock point drove, which made its new gates' registers 28 to 42 ps late.
if {$clock_point ne "NULL"} {
    set low [$block findNet clk_eco_point_low]
    if {$low eq "NULL"} {
        error "eco: the clock point's tie net clk_eco_point_low is gone"
    }
    set freed 0
    set spare_terms {}
    foreach term [$clock_point getITerms] {
        if {![$term isOutputSignal] && [string match spare_clock_gate_* [[$term getInst] getName]]} {
            lappend spare_terms $term
        }
    }
    foreach term $spare_terms {
        set spare [$term getInst]
        $spare setDoNotTouch 0
        $term disconnect
        $term connect $low
        $spare setDoNotTouch 1
        incr freed
    }
    if {$freed > 0} {
        lappend touched_nets [$clock_point getName] [$low getName]
    }
    puts "eco: $freed free spare gates taken off the clock point"
}
puts "eco: $leaf_buffers clock buffers on [dict size $sinks_by_feed] nets above the leaves"

# buffers below the new clock gates
# A new gate's registers hang on buffers of their own, at most eight to a buffer, in groups
# along the rows. Driven straight from the gate, six registers had a clock slew of 342 ps, over
# the limit, because the clock gate is the weakest one that the flow allows.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffers 0
foreach entry $gates_first {
    if {$clock_point ne "NULL"} break
    set gate [$block findInst [lindex $entry 0]]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated getITerms] {
        if {![$term isOutputSignal]} {
            lappend sinks [list $term {*}[centre [$term getInst]]]
        }
    }
    if {[llength $sinks] == 0} continue
    $gated setSigType CLOCK
    set sinks [lsort -integer -index 1 [lsort -integer -index 2 $sinks]]
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        set group [lrange $sinks $first [expr {$first + 7}]]
        set name eco_clock_buffer_$buffers
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block eco_clock_$buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink term sink_x sink_y
            $term disconnect
            $term connect $net
            incr x $sink_x
            incr y $sink_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend eco_new_cells $buffer
        dict set new_names $name 1
        lappend touched_nets [$net getName]
        incr buffers
    }
    lappend touched_nets [$gated getName]
}
if {$buffers > 0} {
    legalize_new $new_names
}
puts "eco: $buffers clock buffers below the new clock gates"
