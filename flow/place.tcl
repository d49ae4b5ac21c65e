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

# ports and design rules
# Fanout is bounded here rather than in the constraints. The core reset and the list's write
# enables each reach a hundred registers or more, and get buffer trees from the repair.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design
detailed_placement

# setup repair
# The repair aims 25 ps past zero, about the skew that the clock tree will add. At 50 ps the
# SLVT share rose from 14% to 21%, leaving little room under the 25% cap for later repairs.
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100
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
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end
    report_checks -path_delay max -path_group $clock -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > $reports/worst_$clock.txt
}
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format end > $reports/groups.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold.txt

# cells and thresholds
# Cells are counted as sign-off counts them, without taps, fill and decap.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set lvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {[string match *_L $name]} {
        incr lvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "cells: $cells placed, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% ($slvt),\
      LVT [format %.1f [expr {100.0 * $lvt / $cells}]]% ($lvt)"
puts "utilization: [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]% of the core,\
      cells and taps [format %.0f $cell_area] um2, memories [format %.0f $macro_area] um2"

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
