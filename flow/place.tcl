# Placement: timing-driven global placement, spares, legalization and the placed timing

source flow/libraries.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)

# wire estimates
# The platform's clock wire is far more resistive than M5, on which the tree is routed. M8 and
# M9 carry only the grid and get the extraction rules' resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Flops and clock gates stay RVT, as synthesis left them.
set_dont_use {
    DFFHQx4_ASAP7_75t_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
    DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/spares.tcl

# ports and legalization
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# placed timing
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)
report_tns > $reports/timing.txt
report_wns >> $reports/timing.txt
report_worst_slack -max >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
foreach clock {clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format end
    report_checks -path_delay max -path_group $clock -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $reports/worst_$clock.txt
}
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format end > $reports/groups.txt

# named paths
# The phase-table address register drives the macro directly, and its read data go straight
# into the complex multiplier's input register. The frame buffers' read data cross the channel
# into the merge registers.
set phase [get_cells {gen_lane*.u_lane.u_updater.u_phase.u_macro}]
set frames [get_cells {gen_lane*.u_lane.gen_frame*.u_frame.u_macro}]
set named_paths [list \
    phase_address -to [get_pins -of_objects $phase -filter {name =~ addr_in*}] \
    phase_read -from $phase \
    frame_read -from $frames]
foreach {label direction objects} $named_paths {
    report_checks -path_delay max $direction $objects -fields {slew cap fanout} -digits 1 \
        > $reports/$label.txt
    set path [lindex [find_timing_paths -path_delay max $direction $objects] 0]
    puts "$label: slack [sta::format_time [$path slack] 1] ps"
}

write_db $reports/place.odb
write_def $reports/$::env(DESIGN_NAME).def
