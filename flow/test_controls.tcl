# Scan controls in the layout's own timing

# scan_en is left free, so that the shift paths get hold repair beside the functional ones.
unset_case_analysis [get_ports scan_en]

# The lockup latch hands the core chain over to the ring flops. With the functional clocks this
# is a crossing like the handshakes, bounded to one core period and without a hold check.
if {[llength [get_cells -quiet scan_lockup]] > 0} {
    set_max_delay 709 -ignore_clock_latency -from [get_cells scan_lockup] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_cells scan_lockup] -to [get_clocks ring_clk]
}
