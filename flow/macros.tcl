# Memory placement: frame buffer along the north edge, transform and updater along the south edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054

# Rows stop this far from every memory. A pin channel is wide enough for a 14 um row piece
# between two halos, since narrower pieces get no tap.
set macro_halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set wide_spacing 0.072

# memories by instance name and master
# The floorplan holds one lane. Any other memory, a second lane's too, stops the script.
set expected {
    frame0 fakeram_256x128 frame1 fakeram_256x128 frame2 fakeram_256x128 frame3 fakeram_256x128
    frame4 fakeram_256x128 frame5 fakeram_256x128 frame6 fakeram_256x128 frame7 fakeram_256x128
    values fakeram7_256x32
    delay512_a fakeram_256x64 delay512_b fakeram_256x64 delay256_a fakeram_256x64
    delay256_b fakeregfile_128x64 delay128_a fakeregfile_64x64 delay128_b fakeregfile_64x64
    twiddles fakeram_256x64 phase fakeram_256x64
    kernel fakeram_256x64 map fakeram7_128x64
}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_lane\[0\]\.u_lane\.(.*)\.u_macro$} $name -> path]} {
        regsub {^gen_frame\[(\d)\]\.u_frame$} $path {frame\1} key
        regsub {^u_(transform|updater)\.} $key {} key
        regsub {^u_} $key {} key
    } elseif {$name eq "u_kernel_unit.u_kernel.u_macro"} {
        set key kernel
    } elseif {$name eq "u_map_unit.u_map.u_macro"} {
        set key map
    } else {
        error "macros: $name ($master) has no place in the floorplan"
    }
    dict set macros $key $inst
}
foreach {key master} $expected {
    if {![dict exists $macros $key]} {
        error "macros: there is no $key memory"
    }
    set found [[[dict get $macros $key] getMaster] getName]
    if {$found ne $master} {
        error "macros: $key is a $found, not a $master"
    }
}
puts "macros: found [dict size $macros] memories"

# arrangement
# The frame buffer is read into the merge and written by the packer, both of which sit near
# the west pins, so its eight macros take the north edge from the west corner, with the merge
# in the band below them. The value macro closes that row, where the merge's east end and the
# updater meet. The transform runs west to east along the south edge, its twiddles and delay
# lines in stage order from the west corner. The updater's phase table, the kernel spectra
# and the map stand at the east end of the south edge, below the updater, and the ring node
# and its pins take the gap in between near the centre. The band of logic between the rows
# then carries the data from west to east, as the pins do.
#
# Columns run west to east. A column faces east or west and holds its memories from the core
# edge inwards. Narrow ones stand against the column's back, so that the space beside them
# widens the pin channel instead of leaving a sliver without taps. Every east-facing column
# followed by a west-facing one has a pin channel between them, so the frame buffers form four
# face-to-face pairs, one for each quarter with its two slots. Back-to-back columns stand
# 0.072 um apart, the M4 spacing that the memories' obstructions need as wide metal. The south
# row is the north row's orientation mirrored about the east-west axis (R180 and MX). Its
# memories don't stack, because a flipped memory's first read-data pin lies 0.048 um below its
# top edge, too close to a memory above, and a gap that keeps the upper memory's pins on the
# tracks is a whole track. The register files and the map stand back to back with their
# neighbours instead.
set north_row {
    east {frame0}               west {frame4}
    east {frame1}               west {frame5}
    east {frame2}               west {frame6}
    east {frame3}               west {frame7}
    east {values}
}
set transform_row {
    east {twiddles}             west {delay512_a}
    east {delay512_b}           west {delay256_a}
    east {delay256_b}           west {delay128_a}
    east {delay128_b}
}
set updater_row {
    west {map}
    east {phase}                west {kernel}
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# pins on tracks
# A memory whose M4 pins would fall between the M4 tracks moves inwards by less than one track.
# The core edges are chosen so that only the 28 um register files need it.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_first [expr {double([lindex $m4_tracks 0]) / $dbu}]
set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]

proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {double([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    error "macros: [$master getName] has no M4 signal pin"
}

proc on_track {inst bottom orient inwards} {
    global dbu m4_first m4_pitch
    set master [$inst getMaster]
    set offset [expr {[pin_offset $master] / $dbu}]
    if {$orient in {MX R180}} {
        set offset [expr {double([$master getHeight]) / $dbu - $offset}]
    }
    set miss [expr {fmod($bottom + $offset - $m4_first, $m4_pitch)}]
    if {$miss < 0} {
        set miss [expr {$miss + $m4_pitch}]
    }
    if {$miss < 1e-6 || $m4_pitch - $miss < 1e-6} {
        return $bottom
    }
    return [expr {$inwards eq "down" ? $bottom - $miss : $bottom + $m4_pitch - $miss}]
}

proc macro_width {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc macro_height {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# Width of a row of columns from its first column's west side, pin channels included.
proc row_width {columns} {
    global macros channel site_width wide_spacing
    set x 0.0
    set previous west
    foreach {facing names} $columns {
        if {$previous eq "east" && $facing eq "west"} {
            set x [snap_up [expr {$x + $channel}] 0.0 $site_width]
        }
        set column_width 0.0
        foreach name $names {
            set column_width [expr {max($column_width, [macro_width [dict get $macros $name]])}]
        }
        set x [snap_up [expr {$x + $column_width + $wide_spacing}] 0.0 $site_width]
        set previous $facing
    }
    return $x
}

# Places a row of columns from x on the north or south core edge and returns its east end.
proc place_row {columns x side} {
    global macros channel site_width wide_spacing core_left core_top core_bottom
    set previous west
    foreach {facing names} $columns {
        if {$previous eq "east" && $facing eq "west"} {
            set x [snap_up [expr {$x + $channel}] $core_left $site_width]
        }
        set column_width 0.0
        foreach name $names {
            set column_width [expr {max($column_width, [macro_width [dict get $macros $name]])}]
        }
        set edge [expr {$side eq "north" ? $core_top : $core_bottom}]
        foreach name $names {
            set inst [dict get $macros $name]
            set width [macro_width $inst]
            set height [macro_height $inst]
            set left [expr {$facing eq "east" ? $x : $x + $column_width - $width}]
            if {$side eq "north"} {
                set orient [expr {$facing eq "east" ? "MY" : "R0"}]
                set bottom [on_track $inst [expr {$edge - $height}] $orient down]
                set edge $bottom
            } else {
                set orient [expr {$facing eq "east" ? "R180" : "MX"}]
                set bottom [on_track $inst $edge $orient up]
                set edge [expr {$bottom + $height}]
            }
            place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
        }
        set x [snap_up [expr {$x + $column_width + $wide_spacing}] $core_left $site_width]
        set previous $facing
    }
    return $x
}

# reserve for the late change
# The step select and its multiplier will join the kernel unit, so about 600 um2 east of the
# kernel spectra is kept free. It is a hard placement blockage, because the placer and the
# legalizer both filled a soft one. It starts two sites after the end caps of the rows beside
# the kernel spectra, and the change removes it before it places its cells. The updater's
# memories end that far from the east core edge, so the reserve fills the rows east of them.
set kernel [dict get $macros kernel]
set end_cap [expr {double([[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]) / $dbu}]
set reserve_width [expr {600.0 / [macro_height $kernel]}]
set reserve_offset [expr {$macro_halo + $end_cap + 2 * $site_width}]
set reserve_room [snap_up [expr {$reserve_offset + $reserve_width + 2 * $site_width}] 0.0 $site_width]

set north_end [place_row $north_row $core_left north]
set transform_end [place_row $transform_row $core_left south]
set updater_left [expr {$core_right - $reserve_room - [row_width $updater_row]}]
set updater_left [expr {$core_left + floor(($updater_left - $core_left) / $site_width + 1e-6) * $site_width}]
place_row $updater_row $updater_left south
puts "macros: north row ends [format %.2f [expr {$north_end - $core_left}]] um from the west core edge"
puts "macros: south row holds the transform to [format %.2f [expr {$transform_end - $core_left}]] um\
      and the updater from [format %.2f [expr {$updater_left - $core_left}]] um"

# The ring pins use the gap between the transform's and the updater's memories.
set ring_gap [list [expr {$transform_end + $macro_halo}] [expr {$updater_left - $macro_halo}]]

set kernel_box [$kernel getBBox]
set reserve_left [snap_up [expr {double([$kernel_box xMax]) / $dbu + $reserve_offset}] $core_left $site_width]
set reserve_bottom [expr {double([$kernel_box yMin]) / $dbu}]
set reserve_top [expr {double([$kernel_box yMax]) / $dbu}]
odb::dbBlockage_create $block \
    [expr {round($reserve_left * $dbu)}] [expr {round($reserve_bottom * $dbu)}] \
    [expr {round(($reserve_left + $reserve_width) * $dbu)}] [expr {round($reserve_top * $dbu)}]
puts "macros: reserve of [format %.1f [expr {$reserve_width * ($reserve_top - $reserve_bottom)}]] um2 at\
      [format %.2f $reserve_left] [format %.2f $reserve_bottom]"

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}
