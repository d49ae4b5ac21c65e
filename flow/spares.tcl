# Spare cells for a metal change, beside the updater and the ring node

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# A group is placed at the centre of the registers whose names start with its prefix, and
# legalized later. Gate inputs are tied low and the gates are kept from optimization. The flops
# stay free, because a kept flop stops the clock tree builder; their clock is the group's own.
set groups {
    updater  gen_lane[0].u_lane.u_updater. clk
    ring     u_ring_node.                  ring_clk
}
set kit {
    SDFHx1_ASAP7_75t_R 4
    NAND2x1_ASAP7_75t_R 4
    NOR2x1_ASAP7_75t_R 4
    XOR2x1_ASAP7_75t_R 4
    AO22x1_ASAP7_75t_R 4
    INVx1_ASAP7_75t_R 2
}

set low [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {group prefix clock} $groups {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr count
    }
    if {$count == 0} {
        error "spares: no registers under $prefix"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]

    set tie [odb::dbInst_create $block $low spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set index 0
    foreach {master number} $kit {
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $pin connect [$block findNet $clock]
                } elseif {[$mterm getName] eq "SE"} {
                    $pin connect [$block findNet scan_en]
                } else {
                    $pin connect $tie_net
                }
            }
            $inst setLocation [expr {$x + ($index % 8) * round(1.5 * $dbu)}] \
                [expr {$y + ($index / 8) * round(0.54 * $dbu)}]
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            incr index
        }
    }
    puts "spares: $index cells for $group at [format %.1f [expr {double($x) / $dbu}]]\
          [format %.1f [expr {double($y) / $dbu}]]"
}
global_connect
