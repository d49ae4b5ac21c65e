# Port pins: mapper west, cyclic-prefix inserter east, ring and scan south

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle_y [expr {($die_bottom + $die_top) / 2}]
set middle_x [expr {($die_left + $die_right) / 2}]

# Each lane's pins lie in its own half, between the midline and its memory row, where its
# logic runs. Bits of a lane vector are lane L's from L times the lane width on.
set lane_widths {
    map_valid 1 map_ready 1 map_data_i 16 map_data_q 16 map_index 12 map_start 1 map_profile 2
    cp_valid 1 cp_start 1 cp_data_i 32 cp_data_q 32 cp_index 24
}
set row_depth 84.0
set lane_pins {0 {} 1 {}}
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {[regexp {^(map_\w+|cp_\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $lane_widths $bus]} {
        dict lappend lane_pins [expr {$bit / [dict get $lane_widths $bus]}] [$term getName]
    }
}
set north_range "[format %.2f [expr {$middle_y + 2}]]-[format %.2f [expr {$die_top - $row_depth - 4}]]"
set south_range "[format %.2f [expr {$die_bottom + $row_depth + 4}]]-[format %.2f [expr {$middle_y - 2}]]"

set map_pins(0) {}
set map_pins(1) {}
set cp_pins(0) {}
set cp_pins(1) {}
foreach lane {0 1} {
    foreach name [dict get $lane_pins $lane] {
        if {[string match map_* $name]} {
            lappend map_pins($lane) $name
        } else {
            lappend cp_pins($lane) $name
        }
    }
}
set_io_pin_constraint -pin_names $map_pins(0) -region left:$north_range
set_io_pin_constraint -pin_names $map_pins(1) -region left:$south_range
set_io_pin_constraint -pin_names $cp_pins(0) -region right:$north_range
set_io_pin_constraint -pin_names $cp_pins(1) -region right:$south_range

# clocks and resets
# clk enters on the west edge at the midline, and its tree is built from the die centre.
# ring_clk enters on the south edge just west of the ring pins.
place_pin -pin_name clk -layer M4 -location [list $die_left $middle_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list $die_left [expr {$middle_y - 1.0}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list [expr {$middle_x - 24.0}] $die_bottom] -force_to_die_boundary

# ring and scan, south edge near the centre
set south_pins {}
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {[regexp {^(ring_in_|ring_out_|ring_rst_n|scan_)} $name]} {
        lappend south_pins [$term getName]
    }
}
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[format %.2f [expr {$middle_x - 20.0}]]-[format %.2f [expr {$middle_x + 20.0}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
