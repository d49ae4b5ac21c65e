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

# band between the memory rows
# The lane's pins enter the band of logic between the two memory rows, so that no wire from
# a pin has to pass round a memory.
set band_bottom $die_bottom
set band_top $die_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < 2 * $middle_y * $dbu} {
        set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
    } else {
        set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
    }
}
set band "[format %.2f [expr {$band_bottom + 4}]]-[format %.2f [expr {$band_top - 4}]]"

set map_pins {}
set cp_pins {}
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {[string match map_* $name]} {
        lappend map_pins [$term getName]
    } elseif {[string match cp_* $name]} {
        lappend cp_pins [$term getName]
    }
}
set_io_pin_constraint -pin_names $map_pins -region left:$band
set_io_pin_constraint -pin_names $cp_pins -region right:$band

# clocks and resets
# clk enters on the west edge at the midline, and its tree is built from the die centre.
# ring_clk enters on the south edge just west of the ring pins.
place_pin -pin_name clk -layer M4 -location [list $die_left $middle_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list $die_left [expr {$middle_y - 1.0}]] -force_to_die_boundary

# ring and scan, south edge near the centre
# They take the gap between the transform's and the updater's memories, up to 36 um east of
# the centre.
lassign $ring_gap gap_left gap_right
set ring_left [expr {$gap_left + 2.0}]
set ring_right [expr {min($gap_right, $middle_x + 36.0)}]
place_pin -pin_name ring_clk -layer M5 -location [list $ring_left $die_bottom] -force_to_die_boundary
set south_pins {}
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {[regexp {^(ring_in_|ring_out_|ring_rst_n|scan_)} $name]} {
        lappend south_pins [$term getName]
    }
}
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[format %.2f [expr {$ring_left + 2.0}]]-[format %.2f $ring_right]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
