# Cells and thresholds, counted as sign-off counts them, without taps, fill and decap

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
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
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
