# clk trunk and taps of the plan (section Clocks), in microns

# trunk buffers: name, cell, site, driver
set clock_trunk {
    clk_root    BUFx24_ASAP7_75t_L {2.0 102.0}   clk
    clk_centre  BUFx24_ASAP7_75t_L {125.0 88.0}  clk_root
    clk_west    BUFx24_ASAP7_75t_L {50.0 88.0}   clk_centre
    clk_east    BUFx24_ASAP7_75t_L {200.0 88.0}  clk_centre
}

# taps: name, cell, site, driver, region that it serves (x and y ranges)
set clock_taps {
    west_channel BUFx24_ASAP7_75t_L {26.0 150.0}  clk_west {0 50 150 205}
    west_north   BUFx24_ASAP7_75t_L {25.0 105.0}  clk_west {0 50 90 150}
    west_south   BUFx24_ASAP7_75t_L {25.0 70.0}   clk_west {0 50 0 90}
    second_north BUFx24_ASAP7_75t_L {75.0 105.0}  clk_west {50 100 90 205}
    second_south BUFx24_ASAP7_75t_L {75.0 70.0}   clk_west {50 100 0 90}
    third_north  BUFx24_ASAP7_75t_L {125.0 105.0} clk_west {100 150 90 205}
    third_south  BUFx24_ASAP7_75t_L {125.0 70.0}  clk_east {100 150 0 90}
    fourth_north BUFx24_ASAP7_75t_L {175.0 105.0} clk_east {150 200 90 205}
    fourth_south BUFx24_ASAP7_75t_L {175.0 70.0}  clk_east {150 200 0 90}
    east_north   BUFx24_ASAP7_75t_L {232.0 160.0} clk_east {200 265 135 205}
    east_middle  BUFx24_ASAP7_75t_L {232.0 110.0} clk_east {200 265 65 135}
    east_south   BUFx24_ASAP7_75t_L {228.0 40.0}  clk_east {200 265 0 65}
}

# branch sizes
# A leaf buffer drives at most this many flops, and a gate or branch buffer at most this many
# leaf buffers, memory buffers and small gates. A gate with fewer sinks than the last figure
# is not split between taps.
set leaf_size 20
set branch_size 10
set small_gate 64

set leaf_cells {8 BUFx4_ASAP7_75t_R 14 BUFx6f_ASAP7_75t_R 20 BUFx8_ASAP7_75t_R}
set small_gate_cells {4 ICGx1_ASAP7_75t_R 10 ICGx3_ASAP7_75t_R 64 ICGx5_ASAP7_75t_R}
set branch_cell BUFx12f_ASAP7_75t_R
set gate_cell ICGx5_ASAP7_75t_R
set memory_cell BUFx4_ASAP7_75t_R

# Clock slew at the registers, at the slow corner, that the balancing keeps each leaf and small
# gate under. The specification bounds clock-pin slew at 60 ps at the typical corner. On the
# routed layout the slow corner's clock slews were 1.31 to 1.57 times the typical ones, so 72 ps
# at the slow corner keeps the typical under 55 ps.
set leaf_slew_limit 72.0

# clock point of the late change: its branch cell and spare gates (24 new gates, and room)
set eco_point_cell BUFx16f_ASAP7_75t_R
set eco_spare_cell ICGx3_ASAP7_75t_R
set eco_spare_gates 32

# Registers on the paths of the ports that clk times: the map_ and cp_ interfaces, which the chip
# balances its tree against, and the scan ports' chain heads and tails. The specification holds
# all of them within 5% of the period of their mean arrival (sign-off's port skew).
proc clock_port_registers {{patterns {map_* cp_* scan_in* scan_out*}}} {
    set names {}
    foreach cell [concat [get_fanout -from [get_ports $patterns] -endpoints_only -only_cells] \
                         [get_fanin -to [get_ports $patterns] -startpoints_only -only_cells]] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}
