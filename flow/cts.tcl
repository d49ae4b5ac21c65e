# Clock trees and timing repair after them

source flow/corners.tcl
read_db $::env(SCAN_DB)
read_sdc $::env(SDC_FILE)
source flow/test_controls.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/dont_use.tcl
set_max_fanout 24 [current_design]
set stage cts

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clk tree
# The designed structure (plan, section Clocks) builds the trunk, taps, gate copies, leaves and
# memory buffers itself and leaves only ring_clk to the tree builder. The builder's structure,
# that of release 1.0, grows the whole tree from a buffer at the die centre.
if {$::env(CLOCK_STRUCTURE) eq "designed"} {
    source flow/clock_tree.tcl
    detailed_placement

    # Every trunk and tap buffer must stand clear of the memories and their halos.
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set trunk_cells [concat [lmap {name cell site driver} $clock_trunk {set name}] \
                            [lmap {name cell site driver region} $clock_taps {string cat clk_ $name}]]
    foreach name $trunk_cells {
        set box [[$block findInst $name] getBBox]
        foreach memory [$block getInsts] {
            if {![[$memory getMaster] isBlock]} continue
            set keep [$memory getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                error "cts: $name stands on [$memory getName] or its halo"
            }
        }
        puts [format "cts: %s at (%.1f, %.1f), clear of the memories" $name \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    # Trunk nets get double width and spacing on M5 and M6.
    create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
    foreach {name cell site driver} $clock_trunk {
        set net [[node_net $driver] getName]
        assign_ndr -ndr clock_trunk -net $net
        set_net_routing -layers M5-M6 [get_nets $net]
    }

    # ring_clk gets the tree builder's tree, and every clk net is left as built.
    set clock_buffers [lmap size {2 3 4 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_R}]
    set_cts_config -skip_nets [dict keys $clock_domain]
    clock_tree_synthesis -max_skew $::env(MAX_SKEW) -buf_list $clock_buffers
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set stage cts_unbalanced
    source flow/clock_report.tcl
    source flow/clock_balance.tcl
    detailed_placement
    set stage cts

    # Scan is stitched again by clock leaf, so that few scan hops join two leaves.
    source flow/scan_restitch.tcl
    detailed_placement

    # The new chains' heads and tails are port registers too, held to the port registers' mean.
    set port_register_names [clock_port_registers]
    set balance_levels {port port port port}
    source flow/clock_balance.tcl
    detailed_placement

    # The gate copies share their enables, whose nets now need buffers.
    repair_design
    detailed_placement
} else {
    # memory clock pins
    # The tree builder would put the memories on a macro tree of their own, clocked well ahead of
    # the registers, and hold repair would pay for that. Their clock pins are taken off before the
    # tree is built and joined to the nearest leaf of their own branch afterwards.
    set memory_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
            lappend memory_clocks $pin [$pin getNet]
            $pin disconnect
        }
    }

    # root at the die centre
    # clk enters at the west edge. A kept buffer at the centre drives the whole clock, so that the
    # tree grows from there.
    set die [$block getDieArea]
    set centre [list [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}] \
        [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]]
    set root [insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_R -location $centre \
        -buffer_name clk_root -net_name clk_centre]
    set_dont_touch $root

    clock_tree_synthesis -max_skew $::env(MAX_SKEW)

    # memories onto the tree
    # Each memory gets a buffer of its own on the leaf net of its former net's branch, behind no
    # clock gate and no inversion, whose driver is closest to the memory's clock pin. Only nets
    # that clock flops and have room under the fanout limit count as leaves. Hung straight on a
    # leaf, two memories had loaded a small buffer to 450 ps of slew.
    proc branch_leaves {net} {
        set leaves {}
        set nets [list $net 0]
        while {[llength $nets] > 0} {
            set next {}
            foreach {net inverted} $nets {
                set flops 0
                set loads 0
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} continue
                    incr loads
                    set inst [$pin getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(BUF|INV)} $master]} {
                        set out [lindex [lmap term [$inst getITerms] {
                            expr {[$term isOutputSignal] ? [$term getNet] : [continue]}
                        }] 0]
                        if {$out ne "" && $out ne "NULL"} {
                            lappend next $out [expr {[string match INV* $master] ? !$inverted : $inverted}]
                        }
                    } elseif {[regexp {^S?DFF|^SDF} $master]} {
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

    proc driver_location {net} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set box [[$pin getInst] getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        return {}
    }

    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set branches {}
    set memory_nets {}
    foreach {pin net} $memory_clocks {
        set memory [$pin getInst]
        if {[dict exists $memory_nets [$memory getName]]} {
            $pin connect [dict get $memory_nets [$memory getName]]
            continue
        }
        if {![dict exists $branches [$net getName]]} {
            dict set branches [$net getName] [branch_leaves $net]
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        set best $net
        set best_distance inf
        foreach leaf [dict get $branches [$net getName]] {
            set location [driver_location $leaf]
            if {$location eq ""} continue
            lassign $location x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }

        set name [string map {\\ {} . _ [ _ ] _} [$memory getName]]
        set clock_buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
        set memory_net [odb::dbNet_create $block ${name}_clock]
        $memory_net setSigType CLOCK
        [$clock_buffer findITerm A] connect $best
        [$clock_buffer findITerm Y] connect $memory_net
        $pin connect $memory_net
        $clock_buffer setLocation $pin_x $pin_y
        $clock_buffer setPlacementStatus PLACED
        dict set memory_nets [$memory getName] $memory_net
        puts "cts: [$memory getName] on [$best getName],\
              [format %.1f [expr {$best_distance / $dbu}]] um from its driver"
    }
    detailed_placement
}

# port buffers
# The placement's repair took the buffers off a few inputs, where sign-off wants one at every
# port. They are put back, and the later repairs keep them.
set_opt_config -keep_port_buffers 1
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term getName] in {clk ring_clk}} continue
    set pins [$net getITerms]
    if {[$term getIoType] eq "INPUT"} {
        if {[llength $pins] == 0} continue
        set buffered [expr {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]}]
    } else {
        set buffered 0
        foreach pin $pins {
            if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
detailed_placement
puts "cts: $port_buffers ports given their buffer back"

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/test_controls.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(RESULTS_DIR)
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt
report_cts > $reports/cts.txt
source flow/clock_report.tcl
puts "cts: before repair, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps"

# timing repair
# Hold is repaired at both corners before and after setup, because the setup repair takes back
# moves that cost hold slack.
set instances [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
repair_timing -setup -setup_margin 10 -repair_tns 100
set instances [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
incr hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
puts "cts: hold repair added $hold_cells cells"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns > $reports/timing.txt
report_wns >> $reports/timing.txt
report_worst_slack -max >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_clock_skew >> $reports/skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/hold.txt
puts "cts: after repair, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps,\
      hold TNS [format %.1f [sta::total_negative_slack -min]] ps"

source flow/cells.tcl
write_db $reports/cts.odb
