# Routing: global and detailed routes on M2 to M7, fill, the routed views and their timing

source flow/corners.tcl
read_db $::env(CTS_DB)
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
set stage route
set reports $::env(RESULTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# global route
# A route that still overflows stops the stage, with the crowded places in the congestion
# report. The M7 reservation stays as the floorplan's routing obstructions.
global_route -congestion_report_file $reports/congestion.rpt -verbose
report_wire_length -global_route -summary

# repair on global routes
estimate_parasitics -global_routing
puts "global_route: before repair, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps"
repair_design
set instances [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
repair_timing -setup -setup_margin 5 -repair_tns 100
set instances [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
incr hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
puts "global_route: hold repair added $hold_cells cells"

detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts "global_route: after repair, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps"

# detailed route
# ASAP7 has no antenna rules, so the router's antenna pass finds nothing to mend.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# repair on extracted wires
# The clock gates sit high in the tree, and their enables are the last paths to close. The
# rounds reroute what they change, and a last detailed route mends what the extraction left.
repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin 10 \
    -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $rules]

# port registers on the extracted routes
# The leaves of the designed structure's port registers are sized once more on the routed
# wires, since neither the placement's estimate nor the global routes foretold their arrivals
# within the port registers' bound. Each of three passes routes in detail what is open, extracts,
# sizes the port leaves one round on those parasitics, legalizes the changed cells and gives
# their nets new global routes, which the next pass's detailed route wires.
proc parasitics_extracted {} {}
if {$::env(CLOCK_STRUCTURE) eq "designed"} {
    source flow/clock_plan.tcl
    set balance_parasitics parasitics_extracted
    set balance_levels {port}
    set balance_final_check 0
    foreach pass {1 2 3} {
        detailed_route -output_drc $reports/route_drc.rpt -verbose 1
        set stage routed_$pass
        extract_parasitics -ext_model_file $rules
        source flow/clock_report.tcl
        set before {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        global_route -start_incremental
        source flow/clock_balance.tcl
        detailed_placement
        set changed_nets {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed_nets [$net getName] $net
                }
            }
        }
        dict for {name net} $changed_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_report_file $reports/congestion.rpt
        puts "route: pass $pass of the port leaves on the extracted routes, [dict size $changed_nets] nets routed again"
    }
    set stage route
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# fill
# Fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# router checks
# The checker runs again with the fill in place, so that its report holds what sign-off sees.
# A net with pins on more than one cell and no wire counts as unrouted.
detailed_route -check_only -output_drc $reports/drc.rpt
set violations [regexp -all -line {^violation type:} [read [set report [open $reports/drc.rpt]]]]
close $report
puts "route: $violations router violations with the fill"

set block [ord::get_db_block]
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
puts "route: [llength $unrouted] unrouted nets"
report_wire_length -detailed_route -summary
source flow/cells.tcl

# routed views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $reports/route.odb
write_def $reports/$::env(DESIGN_NAME).def
write_verilog -remove_cells {FILLER* TAPCELL*} $reports/$::env(DESIGN_NAME).v

# routed timing at both corners
extract_parasitics -ext_model_file $rules
write_spef $reports/$::env(DESIGN_NAME).spef
report_tns > $reports/timing.txt
report_wns >> $reports/timing.txt
report_worst_slack -max >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_tns -min >> $reports/timing.txt
report_check_types -violators > $reports/limits.txt
report_clock_skew > $reports/skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/hold.txt
source flow/clock_report.tcl
source flow/clock_arrivals.tcl
write_clock_arrivals $reports/clock_arrivals.tsv
source flow/risk_paths.tcl
puts "route: extracted, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps,\
      hold TNS [format %.1f [sta::total_negative_slack -min]] ps"
