# ECO: changed cones on a routed database, placed and routed around what stays

source flow/corners.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/test_controls.tcl
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/dont_use.tcl
set_max_fanout 24 [current_design]
set_opt_config -keep_port_buffers 1
set stage eco
set reports $::env(RESULTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

estimate_parasitics -global_routing
puts "eco: frozen design, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# frozen cells
# Fill comes back after routing. The others are remembered, so that repair can be kept off them.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [$inst isDoNotTouch]
}

# edits
# The router follows every connection made from here to the end of the session.
global_route -start_incremental
source $::env(ECO_PATCH)
source flow/eco_logic.tcl
source flow/eco_place.tcl

# A change of the frozen design's own logic leaves the clock point and its spare gates to the
# late change, so it may bring no register or clock gate.
# The placement opened the late change's reserve, which is closed again for it.
if {[info exists ::env(ECO_FROZEN_DESIGN)]} {
    if {[llength $eco_clocks] > 0} {
        error "eco: a change of the frozen design brings [llength $eco_clocks] clocked cells"
    }
    foreach inst $eco_new_cells {
        set box [$inst getBBox]
        if {[$box xMax] > [lindex $reserve_box 0] && [$box xMin] < [lindex $reserve_box 2]
            && [$box yMax] > [lindex $reserve_box 1] && [$box yMin] < [lindex $reserve_box 3]} {
            error "eco: [$inst getName] of a change of the frozen design lies in the reserve"
        }
    }
    odb::dbBlockage_create $block {*}$reserve_box
} else {
    source flow/eco_clocks.tcl
    source flow/eco_scan.tcl
}

# The constraints find the crossings' registers by pattern, so they are read again to take in
# the new ones.
read_sdc $::env(SDC_FILE)
source flow/test_controls.tcl
set_propagated_clock [all_clocks]

# The nets that gained or lost a pin lose their wires and are routed again, as are the new ones.
foreach inst $eco_new_cells {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [[$term getNet] getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco: $rerouted nets routed again"

# repair of the new paths
# Frozen cells are kept from repair and LOCKED in place, and so are the nets that touch no new
# cell. Repair then sizes and buffers only the new logic and the nets around it, and legalizes
# its buffers between cells that stay.
estimate_parasitics -global_routing
puts "eco: before repair, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps"
set statuses {}
set open_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set open_nets [[$term getNet] getName] 1
        }
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $open_nets [$net getName]]} continue
    dict set kept_nets [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
}
global_route -start_incremental

# Slew on global routes reads low. A new scan net at 357 ps after extraction, against the limit
# of 320 ps, was left alone here, so repair keeps a margin.
repair_design -slew_margin 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again

# frozen paths short of the hold margin
# A frozen register whose clock arrival moved can lose hold on a path of frozen cells, which
# repair may not touch. The net into each such endpoint is opened, so that a hold buffer can go
# on it, and closed again with the others below.
set opened 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $::env(HOLD_MARGIN)] {
    set net [sta::sta_to_db_net [get_nets -of_objects [$path_end pin]]]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr opened
    }
}
puts "eco: $opened frozen nets opened to hold repair"
if {$opened > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
foreach {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
foreach {name kept} $frozen {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch $kept
    }
}
foreach {name kept} $kept_nets {
    [$block findNet $name] setDoNotTouch $kept
}
estimate_parasitics -global_routing
puts "eco: after repair, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps"

# detailed route
# A route that ends with markers is run again, up to three times. Before each new run the nets
# named at the markers, clock nets aside, lose their wires and get new global routes, so that
# the router is not held to the paths that crowded them.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set text [read [set report [open $reports/route_drc.rpt]]]
    close $report
    set markers [regexp -all -line {^violation type:} $text]
    puts "eco: detailed route $attempt ended with $markers markers"
    if {$markers == 0 || $attempt == 4} break
    set crowded {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
            dict set crowded $name $net
        }
    }
    global_route -start_incremental
    dict for {name net} $crowded {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    puts "eco: [dict size $crowded] nets at the markers routed again"
}
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# router checks, with the fill in place as in the frozen flow
detailed_route -check_only -output_drc $reports/drc.rpt
set violations [regexp -all -line {^violation type:} [read [set report [open $reports/drc.rpt]]]]
close $report
puts "eco: $violations router violations with the fill"

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set wiring [open $reports/unrouted.txt w]
puts $wiring "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
    puts $wiring $name
}
close $wiring
puts "eco: [llength $unrouted] unrouted nets"
source flow/cells.tcl

# routed views, before extraction as in the frozen flow
write_db $reports/route.odb
write_def $reports/$::env(DESIGN_NAME).def
write_verilog -remove_cells {FILLER* TAPCELL*} $reports/$::env(DESIGN_NAME).v

# new and removed cells
# The sign-off configuration takes the removed ones as exceptions to its frozen placement.
set listing [open $reports/new_cells.txt w]
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
        dict set kept $name 1
    } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
        puts $listing [string map {\\ {}} $name]
    }
}
close $listing
set removed {}
foreach name [dict keys $frozen] {
    if {![dict exists $kept $name] && ![string match FILLER* $name]} {
        lappend removed [string map {\\ {}} $name]
    }
}
set listing [open $reports/frozen_except.toml w]
puts $listing "# Cells of the frozen layout that the ECO removed, written by flow/eco.tcl"
puts $listing "\[frozen\]"
puts $listing "except = \["
foreach name [lsort $removed] {
    puts $listing "    \"$name\","
}
puts $listing "\]"
close $listing
puts "eco: [llength $removed] cells of the frozen layout removed"

# parasitics for the timing session
extract_parasitics -ext_model_file $rules
write_spef $reports/$::env(DESIGN_NAME).spef
