# M7 reservation: every third M7 track across the whole die stays free for the chip's bus

set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]

set reserved 0
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
            [expr {$x + $half_width}] [$die yMax]
        incr reserved
    }
    incr index
}
puts "m7_reserve: $reserved of $index M7 tracks kept as routing obstructions"
