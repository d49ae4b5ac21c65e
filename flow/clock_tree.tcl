# clk tree of the plan: trunk, taps, gates by tap, leaf buffers, memories beside their pins

if {![info exists clock_taps]} { source flow/clock_plan.tcl }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A clock net is named after the cell that drives it, since one name may not serve both.
proc new_clock_net {name} {
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    return $net
}

proc node_net {node} {
    if {$node eq "clk"} {
        return [$::block findNet clk]
    }
    return [$::block findNet ${node}_out]
}

proc move_pin {pin net} {
    $pin disconnect
    $pin connect $net
}

proc tap_at {x y} {
    foreach {name cell site driver region} $::clock_taps {
        lassign $region left right bottom top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $name
        }
    }
    error "clock_tree: no tap serves $x $y"
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# sinks of clk and the gates above each
# Every clock pin below clk is a sink, with the chain of clock gates that leads to it.
set clk_net [$block findNet clk]
set sinks {}
proc collect_sinks {net chain} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[is_gate $inst]} {
            collect_sinks [[$inst findITerm GCLK] getNet] [concat $chain [list $inst]]
        } else {
            lappend ::sinks [list $pin $chain]
        }
    }
}
collect_sinks $clk_net {}
foreach sink $sinks {
    foreach gate [lindex $sink 1] {
        dict incr gate_sinks [$gate getName]
    }
}

# units
# A unit is one sink, or a small gate with all its sinks. Small gates stay whole and act as
# leaves of the tree. A large gate is split by tap and by branch.
foreach sink $sinks {
    lassign $sink pin chain
    set small ""
    set above {}
    foreach gate $chain {
        if {[dict get $gate_sinks [$gate getName]] < $small_gate} {
            set small $gate
            break
        }
        lappend above $gate
    }
    if {[llength $above] > 1} {
        error "clock_tree: [$pin getName] lies below more than one large gate"
    }
    if {$small ne ""} {
        set unit [$small getName]
        set unit_inst($unit) $small
    } else {
        set unit "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set unit_pin($unit) $pin
    }
    set unit_top($unit) [lindex $above 0]
    lassign [pin_location $pin] x y
    lappend unit_points($unit) $x $y
}
foreach unit [array names unit_points] {
    set points $unit_points($unit)
    set count [expr {[llength $points] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set unit_xy($unit) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set top $unit_top($unit)
    set top_name [expr {$top eq "" ? "" : [$top getName]}]
    dict lappend groups [list $top_name [tap_at {*}$unit_xy($unit)]] $unit
}

# A large gate stays in the tap that holds most of its units, and is copied into the others.
dict for {key units} $groups {
    lassign $key top_name tap
    if {$top_name eq ""} continue
    if {![info exists home_units($top_name)] || [llength $units] > $home_units($top_name)} {
        set home_units($top_name) [llength $units]
        set home_tap($top_name) $tap
    }
}

# Splits items in two across their longer side until no part holds more than the limit.
proc split_items {items limit} {
    if {[llength $items] == 0} {
        return {}
    }
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $::item_xy($item) 0}]
    set ys [lmap item $items {lindex $::item_xy($item) 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap item $items {list $item [lindex $::item_xy($item) $axis]}]]
    set sorted [lmap entry $sorted {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_items [lrange $sorted 0 $half-1] $limit] [split_items [lrange $sorted $half end] $limit]]
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        lassign $::item_xy($item) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc small_gate_cell {loads} {
    foreach {most cell} $::small_gate_cells {
        if {$loads <= $most} {
            return $cell
        }
    }
    return [lindex $::small_gate_cells end]
}

proc leaf_cell {loads} {
    foreach {most cell} $::leaf_cells {
        if {$loads <= $most} {
            return $cell
        }
    }
    return [lindex $::leaf_cells end]
}

# trunk and taps
foreach {name cell site driver} $clock_trunk {
    set inst [new_cell $cell $name {*}$site]
    [$inst findITerm A] connect [node_net $driver]
    [$inst findITerm Y] connect [new_clock_net $name]
}
foreach {name cell site driver region} $clock_taps {
    set inst [new_cell $cell clk_$name {*}$site]
    [$inst findITerm A] connect [node_net $driver]
    [$inst findITerm Y] connect [new_clock_net clk_$name]
}

# port registers
# The registers at the map_ and cp_ ports get leaves of their own, which the balancing holds
# closer to the target, because the chip times those ports against one insertion delay. The
# scan ports' registers change when scan is stitched again, and are balanced after that.
set port_register_names [clock_port_registers {map_* cp_*}]
set port_leaves {}

# leaves and branches
# Under each tap, the sinks of one gate (or the ungated sinks) are grouped into leaves of at
# most leaf_size flops. Leaves, memory buffers and small gates are grouped into branches of
# at most branch_size, and each branch gets its own copy of the gate, with the same enable and
# test enable, or a branch buffer.
set leaf_count 0
set branch_count 0
set copy_count 0
set port_gate_count 0
dict for {key units} $groups {
    lassign $key top_name tap
    array unset item_xy
    set items {}
    set flops {}
    set port_flops {}
    foreach unit $units {
        set item_xy($unit) $unit_xy($unit)
        if {[info exists unit_pin($unit)] && ![[[$unit_pin($unit) getInst] getMaster] isBlock]} {
            if {[dict exists $port_register_names [string map {\\ {}} [[$unit_pin($unit) getInst] getName]]]} {
                lappend port_flops $unit
            } else {
                lappend flops $unit
            }
        } else {
            lappend items $unit
        }
    }
    foreach leaf [concat [split_items $port_flops $leaf_size] [split_items $flops $leaf_size]] {
        set name clk_leaf_[incr leaf_count]
        set item_xy($name) [centroid $leaf]
        set leaf_members($name) $leaf
        if {[lsearch -exact $port_flops [lindex $leaf 0]] >= 0} {
            dict set port_leaves $name 1
        }
        lappend items $name
    }

    # A small gate that clocks port registers gets a branch buffer of its own. Its own delay
    # exceeds a leaf buffer's by more than the port registers' bound, so among other leaves it
    # arrives late even at its largest size; its own branch can be sized to bring it in.
    if {$top_name eq ""} {
        foreach item $items {
            if {![info exists unit_inst($item)]} continue
            set gate $unit_inst($item)
            set port_gate 0
            foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[dict exists $port_register_names [string map {\\ {}} [[$pin getInst] getName]]]} {
                    set port_gate 1
                    break
                }
            }
            if {!$port_gate} continue
            set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
            $gate swapMaster [$db findMaster [small_gate_cell $loads]]
            lassign $item_xy($item) x y
            set inst [new_cell $branch_cell clk_branch_[incr branch_count] $x $y]
            [$inst findITerm A] connect [node_net clk_$tap]
            set branch_net [new_clock_net [$inst getName]]
            [$inst findITerm Y] connect $branch_net
            move_pin [$gate findITerm CLK] $branch_net
            dict set port_leaves [$gate getName] 1
            set items [lsearch -all -inline -not -exact $items $item]
            incr port_gate_count
        }
    }

    set copies 0
    foreach branch [split_items $items $branch_size] {
        lassign [centroid $branch] x y
        if {$top_name eq ""} {
            set inst [new_cell $branch_cell clk_branch_[incr branch_count] $x $y]
            set input [$inst findITerm A]
            set output [$inst findITerm Y]
            $output connect [new_clock_net [$inst getName]]
        } else {
            set gate [$block findInst $top_name]
            if {$home_tap($top_name) eq $tap && ![info exists kept($top_name)]} {
                set inst $gate
                set kept($top_name) 1
                $inst swapMaster [$db findMaster $gate_cell]
                $inst setLocation [to_dbu $x] [to_dbu $y]
            } else {
                set inst [new_cell $gate_cell "${top_name}_${tap}_[incr copies]" $x $y]
                [$inst findITerm ENA] connect [[$gate findITerm ENA] getNet]
                [$inst findITerm SE] connect [[$gate findITerm SE] getNet]
                [$inst findITerm GCLK] connect [new_clock_net "[[[$gate findITerm GCLK] getNet] getName]_${tap}_$copies"]
                incr copy_count
            }
            set input [$inst findITerm CLK]
            set output [$inst findITerm GCLK]
        }
        move_pin $input [node_net clk_$tap]
        set branch_net [$output getNet]

        foreach item $branch {
            if {[info exists leaf_members($item)]} {
                lassign $item_xy($item) x y
                set buffer [new_cell [leaf_cell [llength $leaf_members($item)]] $item $x $y]
                [$buffer findITerm A] connect $branch_net
                set leaf_net [new_clock_net $item]
                [$buffer findITerm Y] connect $leaf_net
                foreach unit $leaf_members($item) {
                    move_pin $unit_pin($unit) $leaf_net
                }
            } elseif {[info exists unit_inst($item)]} {
                set gate $unit_inst($item)
                set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
                $gate swapMaster [$db findMaster [small_gate_cell $loads]]
                move_pin [$gate findITerm CLK] $branch_net
            } else {
                set pin $unit_pin($item)
                set memory [$pin getInst]
                lassign [pin_location $pin] x y
                set name [string map {\\ {} . _ [ _ ] _} [$memory getName]]_[[$pin getMTerm] getName]
                set buffer [new_cell $memory_cell $name $x $y]
                [$buffer findITerm A] connect $branch_net
                set memory_net [new_clock_net $name]
                [$buffer findITerm Y] connect $memory_net
                move_pin $pin $memory_net
            }
        }
    }
}
puts "clock_tree: [llength $sinks] sinks, [dict size $groups] groups, $leaf_count leaf buffers,\
      $branch_count branch buffers, $copy_count gate copies, $port_gate_count port register gates on branches of their own"

# Gates that lost all their sinks to copies in other taps would be left unloaded.
foreach {name count} $gate_sinks {
    set gate [$block findInst $name]
    set net [[$gate findITerm GCLK] getNet]
    if {[llength [$net getITerms]] == 1} {
        puts "clock_tree: $name drives nothing"
    }
}

# the late change's clock point
# A branch on the tap over the sequencer's step registers, loaded with spare clock gates whose
# inputs are tied low. The late change puts its new gates beside those registers and takes
# these spares for them, so it adds no load to a net that clocks a frozen register.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach sink $sinks {
    set pin [lindex $sink 0]
    if {![string match *u_sequencer.*step* [[$pin getInst] getName]]} continue
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count == 0} {
    error "clock_tree: no step registers in the sequencer"
}
set eco_x [expr {$sum_x / $count}]
set eco_y [expr {$sum_y / $count}]
set eco_tap [tap_at $eco_x $eco_y]
set eco_point [new_cell $eco_point_cell clk_eco_point $eco_x $eco_y]
[$eco_point findITerm A] connect [node_net clk_$eco_tap]
set eco_net [new_clock_net clk_eco_point]
[$eco_point findITerm Y] connect $eco_net
set tie [new_cell TIELOx1_ASAP7_75t_R clk_eco_point_tie $eco_x $eco_y]
set low [odb::dbNet_create $block clk_eco_point_low]
[$tie findITerm L] connect $low
for {set index 0} {$index < $eco_spare_gates} {incr index} {
    set x [expr {$eco_x + 3.0 * ($index % 8 - 3.5)}]
    set y [expr {$eco_y + 1.08 * ($index / 8 - 1.5)}]
    set spare [new_cell $eco_spare_cell spare_clock_gate_$index $x $y]
    [$spare findITerm CLK] connect $eco_net
    [$spare findITerm ENA] connect $low
    [$spare findITerm SE] connect $low
    $spare setDoNotTouch 1
}
puts [format "clock_tree: clock point of the late change at (%.1f, %.1f) on tap %s, %d spare gates" \
    $eco_x $eco_y $eco_tap $eco_spare_gates]

# every net of the clk tree, for the later steps that must leave it alone
proc clock_tree_nets {net} {
    dict set ::clock_domain [$net getName] 1
    $net setSigType CLOCK
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {[regexp {^(ICG|BUF)} $master] && [$output getNet] ne "NULL"} {
            clock_tree_nets [$output getNet]
        }
    }
}
set clock_domain {}
clock_tree_nets $clk_net
