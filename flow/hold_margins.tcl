# Hold margin at the memories

# The memories have a typical view only, so their 50 ps hold requirement stays the same at the
# fast corner while the paths into them get about twice as fast. This slow-corner session
# therefore aims 92 ps past the clock's own hold uncertainty at their clock pins. The address
# and data paths into the memories have about 400 ps of setup slack to pay for it.
set_clock_uncertainty -hold 100 [get_pins -quiet {*.u_macro/clk *.u_macro/rclk *.u_macro/wclk}]
