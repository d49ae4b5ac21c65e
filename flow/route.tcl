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

# The port registers of the designed clk structure are balanced once more on the global routes,
# which foretell the extracted clock wires better than the placement's estimate.
if {[llength [get_cells -quiet clk_root]] > 0} {
    source flow/clock_plan.tcl
    set stage global_route
    source flow/clock_report.tcl
    set balance_estimate -global_routing
    set balance_levels {port port port port port port}
    source flow/clock_balance.tcl
    set stage route
}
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
