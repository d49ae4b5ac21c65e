# Placement of the new cells: beside what they connect to, in the reserve or on a spare

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set new_names {}
foreach inst $eco_new_cells {
    dict set new_names [$inst getName] 1
}

# reserve
# The floorplan's one hard placement blockage is the reserve east of the kernel spectra.
set reserves [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] || [$blockage getInstance] ne "NULL" ? [continue] : $blockage}
}]
if {[llength $reserves] != 1} {
    error "eco: expected one hard placement blockage for the reserve, found [llength $reserves]"
}
set reserve [[lindex $reserves 0] getBBox]
set reserve_box [list [$reserve xMin] [$reserve yMin] [$reserve xMax] [$reserve yMax]]
odb::dbBlockage_destroy [lindex $reserves 0]
puts "eco: reserve [join [lmap value $reserve_box {format %.2f [expr {$value / double($dbu)}]}]] um opened"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# targets
# A new cell goes to the mean place of the frozen cells on its nets, and of its new neighbours,
# found by repeated averaging. Nets with many pins (clocks, scan_en, resets) carry no weight.
set anchors {}
set neighbours {}
foreach inst $eco_new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst} continue
            if {[dict exists $new_names [$other getName]]} {
                dict lappend neighbours $name [$other getName]
            } else {
                dict lappend anchors $name [centre $other]
            }
        }
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] found x y
            if {$found} {
                dict lappend anchors $name [list $x $y]
            }
        }
    }
}

set reserve_centre [list [expr {([lindex $reserve_box 0] + [lindex $reserve_box 2]) / 2}] \
    [expr {([lindex $reserve_box 1] + [lindex $reserve_box 3]) / 2}]]
set targets {}
foreach name [dict keys $anchors] {
    dict set targets $name $reserve_centre
}
for {set round 0} {$round < 40} {incr round} {
    foreach name [dict keys $anchors] {
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $targets $other]
        }
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set targets $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# the reserve's unit
# The reserve lies east of the kernel spectra. The memory beside it names the unit whose new
# gates go into the reserve: the first part of its instance name.
lassign $reserve_box reserve_left reserve_bottom reserve_right reserve_top
set neighbour ""
set gap inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $reserve_bottom || [$box yMin] >= $reserve_top || [$box xMax] > $reserve_left} continue
    if {$reserve_left - [$box xMax] < $gap} {
        set gap [expr {$reserve_left - [$box xMax]}]
        set neighbour $inst
    }
}
if {$neighbour eq ""} {
    error "eco: no memory west of the reserve"
}
set reserve_unit [lindex [split [string map {\\ {}} [$neighbour getName]] .] 0]
puts "eco: the reserve serves [$neighbour getName], unit $reserve_unit"

# units that a new gate serves
# A gate belongs to the units of the registers and memories that its loads reach, followed
# through frozen buffers (hold buffers stay in front of changed endpoints) and other new gates.
proc load_units {net new_names} {
    set found {}
    set others {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set other [$pin getInst]
                set master [$other getMaster]
                if {[dict exists $new_names [$other getName]]} {
                    lappend others [$other getName]
                } elseif {[$master isSequential] || [$master isBlock]} {
                    lappend found [lindex [split [string map {\\ {}} [$other getName]] .] 0]
                } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                    set out [output_of $other]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                } else {
                    lappend found other
                }
            }
        }
        set nets $next
    }
    return [list [lsort -unique $found] $others]
}

set units {}
set sink_neighbours {}
foreach inst $eco_new_cells {
    set name [$inst getName]
    dict set units $name {}
    dict set sink_neighbours $name {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lassign [load_units $net $new_names] found others
        dict set units $name [lsort -unique [concat [dict get $units $name] $found]]
        dict set sink_neighbours $name [concat [dict get $sink_neighbours $name] $others]
    }
}
for {set round 0} {$round < 40} {incr round} {
    set grew 0
    foreach name [dict keys $units] {
        set own [dict get $units $name]
        foreach other [dict get $sink_neighbours $name] {
            set own [lsort -unique [concat $own [dict get $units $other]]]
        }
        if {[llength $own] != [llength [dict get $units $name]]} {
            dict set units $name $own
            set grew 1
        }
    }
    if {!$grew} break
}

# reserve and spares
# Gates that serve the reserve's unit alone go into the reserve, where the rows are free.
# Elsewhere a cell takes the place and master of a spare of its kind close to its target, so
# that the rows around it stay as they are.
set spare_reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    regexp {^([A-Z0-9]+?)x} $master -> kind
    dict lappend spares $kind [$inst getName]
}

set in_reserve 0
set on_spares 0
set used_spares {}
foreach inst $eco_new_cells {
    set name [$inst getName]
    lassign [dict get $targets $name] x y
    if {![[$inst getMaster] isSequential] && [dict get $units $name] eq [list $reserve_unit]} {
        set x [expr {min(max($x, $reserve_left), $reserve_right)}]
        set y [expr {min(max($y, $reserve_bottom), $reserve_top)}]
        dict set targets $name [list $x $y]
        incr in_reserve
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x} $master -> kind] || ![dict exists $spares $kind]} continue
    # A new clock gate takes any free spare gate, because its clock comes from the frozen
    # tree's clock point beside those spares wherever the gate would stand.
    set best ""
    set best_distance [expr {$kind eq "ICG" ? "inf" : $spare_reach}]
    foreach spare_name [dict get $spares $kind] {
        if {[dict exists $used_spares $spare_name]} continue
        set spare [$block findInst $spare_name]
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    dict set used_spares [$best getName] 1
    $inst swapMaster [$best getMaster]
    $inst setOrient [$best getOrient]
    lassign [$best getLocation] spare_x spare_y
    set spare_inputs {}
    foreach term [$best getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend spare_inputs [[$term getNet] getName]
        }
    }
    $best setDoNotTouch 0
    odb::dbInst_destroy $best
    $inst setLocation $spare_x $spare_y
    $inst setPlacementStatus PLACED
    dict set targets $name {}
    incr on_spares

    # ties that held the spare's inputs and now hold nothing
    foreach net_name $spare_inputs {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

foreach inst $eco_new_cells {
    set target [dict get $targets [$inst getName]]
    if {$target eq ""} continue
    set master [$inst getMaster]
    lassign $target x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# legalization
# Every frozen cell is LOCKED while the new ones are legalized, so that only these move, and then
# gets its own status back.
proc legalize_new {new_names} {
    set block [ord::get_db_block]
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
    foreach {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}
legalize_new $new_names

set moved 0
set displacement 0.0
foreach inst $eco_new_cells {
    set target [dict get $targets [$inst getName]]
    if {$target eq ""} continue
    set distance [expr {hypot([lindex [centre $inst] 0] - [lindex $target 0], [lindex [centre $inst] 1] - [lindex $target 1])}]
    set displacement [expr {max($displacement, $distance / $dbu)}]
}
puts "eco: [llength $eco_new_cells] new cells placed, $in_reserve in the reserve, $on_spares on spares,\
      [format %.1f $displacement] um at most from their targets"
