# Functional mode, slow corner (ps, fF)

# core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# Scan shift and test mode are off in this mode. Holding scan_mode at 0 also cuts the reset
# synchronizers' bypass from the reset pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {map_ready* ring_out_* scan_out*}]
set_load 10 [get_ports cp_*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their cell delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# mapper, west edge
set map_inputs [get_ports {map_valid* map_data_i* map_data_q* map_index* map_start* map_profile*}]
set_input_delay {*}$core -max 280 $map_inputs
set_input_delay {*}$core -min 0 $map_inputs
set_output_delay {*}$core -max 280 [get_ports map_ready*]
set_output_delay {*}$core -min 0 [get_ports map_ready*]

# cyclic-prefix inserter, east edge
set cp_outputs [get_ports {cp_valid* cp_start* cp_data_i* cp_data_q* cp_index*}]
set_output_delay {*}$core -max 320 $cp_outputs
set_output_delay {*}$core -min 0 $cp_outputs

# scan ports
# The chains are idle in this mode. Their ends get the mapper's budget so that the paths
# through them stay timed. Chain 11 ends on the ring node's flops, so its output belongs to
# ring_clk and gets the ring's budget.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 280 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 280 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data* scan_out[11]}]
set_input_delay {*}$ring -max 3200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer in
# their own domain, and each is also seen by a synchronizer in the other domain. Their paths
# are bounded to one core period instead of a budget, and their hold (removal) checks are cut
# because the synchronizers absorb the release.
set_max_delay 709 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Every crossing is a holding register read under a four-phase handshake, or the handshake's
# request or acknowledge into a two-flop synchronizer. Each is bounded to one core period,
# without clock latency, and has no hold check. Held data thus settles well before the
# request has passed the two synchronizer stages that enable its capture.

# configuration, ring_clk to clk
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_config_cdc.hold*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_config_cdc.hold*}] -to [get_clocks clk]
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_config_cdc.request*}] -to [get_cells {u_config_cdc.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_config_cdc.request*}] -to [get_cells {u_config_cdc.u_request_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_config_cdc.acknowledge*}] -to [get_cells {u_config_cdc.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_cells {u_config_cdc.acknowledge*}] -to [get_cells {u_config_cdc.u_acknowledge_sync.meta*}]

# table words, ring_clk to clk
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_table_cdc.hold*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_table_cdc.hold*}] -to [get_clocks clk]
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_table_cdc.request*}] -to [get_cells {u_table_cdc.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_table_cdc.request*}] -to [get_cells {u_table_cdc.u_request_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_table_cdc.acknowledge*}] -to [get_cells {u_table_cdc.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_cells {u_table_cdc.acknowledge*}] -to [get_cells {u_table_cdc.u_acknowledge_sync.meta*}]

# status, clk to ring_clk
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_status_cdc.hold*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_status_cdc.hold*}] -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_status_cdc.request*}] -to [get_cells {u_status_cdc.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_status_cdc.request*}] -to [get_cells {u_status_cdc.u_request_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -from [get_cells {u_status_cdc.acknowledge*}] -to [get_cells {u_status_cdc.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_cells {u_status_cdc.acknowledge*}] -to [get_cells {u_status_cdc.u_acknowledge_sync.meta*}]

# scan lockup latch
# The latch exists from scan stitching on and only feeds the scan input of the first ring
# flop of chain 11, which scan_en = 0 deselects in this mode. Like the handshakes, its path
# into ring_clk is bounded to one core period without clock latency and has no hold check.
set lockup [get_cells -quiet scan_lockup]
if {[llength $lockup] > 0} {
    set_max_delay 709 -ignore_clock_latency -through [get_pins scan_lockup/Q]
    set_false_path -hold -through [get_pins scan_lockup/Q]
}
