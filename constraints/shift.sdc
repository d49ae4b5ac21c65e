# Scan shift, slow corner (ps, fF)

# clocks
# Both clocks run in phase at 10 ns while the chains shift, so the crossing from the core's
# chains into the ring node's tail is timed as a plain synchronous path.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# test controls
# Shift mode: scan flops take SI and every clock gate is open, and the reset synchronizers
# pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# tester ports
# Every port has 2.0 ns each way. The ring ports and the tail of chain 11, which ends on the
# ring node's flops, belong to ring_clk, all others to clk.
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data* scan_out[11]}]
set core_inputs [get_ports {map_valid* map_data_i* map_data_q* map_index* map_start* map_profile* scan_in*}]
set core_outputs [get_ports {map_ready* cp_valid* cp_start* cp_data_i* cp_data_q* cp_index*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# The tester holds both resets high while the chains shift. They stay asynchronous as in func,
# bounded to the 10 ns period less the tester's 2.0 ns, and their hold and removal checks are
# cut.
set_max_delay 8000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Every flop takes its scan input in this mode, so the functional crossings carry no data.
# Their hold checks are cut as in func, because the small ring_clk tree reaches its flops
# about 250 ps ahead of the clk tree. Each handshake's request and acknowledge are cut to
# their own synchronizer only, so that every cut path joins the two clocks and the scan hops
# inside one clock stay timed. Setup stays timed on the 10 ns clocks.
set_false_path -hold -from [get_cells {u_config_cdc.hold* u_table_cdc.hold*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_status_cdc.hold*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_config_cdc.request*}] -to [get_cells {u_config_cdc.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_config_cdc.acknowledge*}] -to [get_cells {u_config_cdc.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_cells {u_table_cdc.request*}] -to [get_cells {u_table_cdc.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_table_cdc.acknowledge*}] -to [get_cells {u_table_cdc.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_cells {u_status_cdc.request*}] -to [get_cells {u_status_cdc.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_status_cdc.acknowledge*}] -to [get_cells {u_status_cdc.u_acknowledge_sync.meta*}]
