# Memory placement: one row for each lane along its outer edge, shared memories at the midline

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set midline [expr {($core_bottom + $core_top) / 2}]
set site_width 0.054

# Rows stop this far from every memory. A pin channel is wide enough for a 14 um row piece
# between two halos, since narrower pieces get no tap.
set macro_halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)

# memories by instance name and master
set expected {
    frame0 fakeram_256x128 frame1 fakeram_256x128 frame2 fakeram_256x128 frame3 fakeram_256x128
    frame4 fakeram_256x128 frame5 fakeram_256x128 frame6 fakeram_256x128 frame7 fakeram_256x128
    values fakeram7_256x32
    delay512_a fakeram_256x64 delay512_b fakeram_256x64 delay256_a fakeram_256x64
    delay256_b fakeregfile_128x64 delay128_a fakeregfile_64x64 delay128_b fakeregfile_64x64
    twiddles fakeram_256x64 phase fakeram_256x64
}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_lane\[(\d)\]\.u_lane\.(.*)\.u_macro$} $name -> lane path]} {
        regsub {^gen_frame\[(\d)\]\.u_frame$} $path {frame\1} key
        regsub {^u_(transform|updater)\.} $key {} key
        regsub {^u_} $key {} key
        set key "$lane.$key"
    } elseif {$name eq "u_kernel_unit.u_kernel.u_macro"} {
        set key kernel
    } elseif {$name eq "u_map_unit.u_map.u_macro"} {
        set key map
    } else {
        error "macros: $name ($master) has no place in the floorplan"
    }
    dict set macros $key $inst
}
foreach lane {0 1} {
    foreach {key master} $expected {
        if {![dict exists $macros $lane.$key]} {
            error "macros: lane $lane has no $key memory"
        }
        set found [[[dict get $macros $lane.$key] getMaster] getName]
        if {$found ne $master} {
            error "macros: lane $lane $key is a $found, not a $master"
        }
    }
}
foreach {key master} {kernel fakeram_256x64 map fakeram7_128x64} {
    if {![dict exists $macros $key] || [[[dict get $macros $key] getMaster] getName] ne $master} {
        error "macros: the shared $key memory is missing or not a $master"
    }
}
puts "macros: found [dict size $macros] memories"

# lane rows
# Columns run west to east in pipeline order. A column faces east (MY) or west (R0) and holds
# its memories from the outer edge inwards. Narrow ones stand against the column's back, so
# that the space beside them widens the pin channel instead of leaving a sliver without taps.
# Every east-facing column is followed by a pin channel and a west-facing column, so the frame
# buffers form four face-to-face pairs, one for each quarter with its two slots. Back-to-back
# columns abut. Lane 1 is lane 0 mirrored about the midline (MX and R180).
set columns {
    east {frame0}               west {frame4}
    east {frame1}               west {frame5}
    east {frame2}               west {frame6}
    east {frame3}               west {frame7}
    east {values delay512_a}    west {delay512_b delay256_a}
    east {twiddles phase}       west {delay256_b delay128_a}
    east {delay128_b}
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

foreach lane {0 1} {
    set x $core_left
    set previous west
    foreach {facing names} $columns {
        if {$previous eq "east" && $facing eq "west"} {
            set x [snap_up [expr {$x + $channel}] $core_left $site_width]
        }
        set column_width 0.0
        foreach name $names {
            set master [[dict get $macros $lane.$name] getMaster]
            set column_width [expr {max($column_width, double([$master getWidth]) / $dbu)}]
        }
        set edge [expr {$lane == 0 ? $core_top : $core_bottom}]
        foreach name $names {
            set inst [dict get $macros $lane.$name]
            set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
            set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
            set left [expr {$facing eq "east" ? $x : $x + $column_width - $width}]
            if {$lane == 0} {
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
        set x [snap_up [expr {$x + $column_width}] $core_left $site_width]
        set previous $facing
    }
    puts "macros: lane $lane row ends [format %.2f [expr {$x - $core_left}]] um from the west core edge"
}

# shared memories
# The kernel spectra and the map sit at mid-width, centred on the midline between the two
# updaters, both facing west. The map stands one pin channel west of the kernel spectra.
set kernel [dict get $macros kernel]
set map [dict get $macros map]
set kernel_width [expr {double([[$kernel getMaster] getWidth]) / $dbu}]
set kernel_height [expr {double([[$kernel getMaster] getHeight]) / $dbu}]
set map_width [expr {double([[$map getMaster] getWidth]) / $dbu}]
set map_height [expr {double([[$map getMaster] getHeight]) / $dbu}]
set kernel_left [snap_up [expr {($core_left + $core_right - $kernel_width) / 2}] $core_left $site_width]
set kernel_bottom [on_track $kernel [expr {$midline - $kernel_height / 2}] R0 down]
set map_left [snap_up [expr {$kernel_left - $channel - $map_width}] $core_left $site_width]
set map_bottom [on_track $map [expr {$midline - $map_height / 2}] R0 down]
place_macro -macro_name [$kernel getName] -location [list $kernel_left $kernel_bottom] -orientation R0 -exact
place_macro -macro_name [$map getName] -location [list $map_left $map_bottom] -orientation R0 -exact

# reserve for the late change
# The step select and its multiplier will join the kernel unit, so about 600 um2 east of the
# kernel spectra is kept free. It is a hard placement blockage, because the placer and the
# legalizer both filled a soft one. It starts two sites after the end caps of the rows beside
# the kernel spectra, and the change removes it before it places its cells.
set end_cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set reserve_left [snap_up [expr {$kernel_left + $kernel_width + $macro_halo + double($end_cap) / $dbu \
    + 2 * $site_width}] $core_left $site_width]
set reserve_width [expr {600.0 / $kernel_height}]
odb::dbBlockage_create $block \
    [expr {round($reserve_left * $dbu)}] [expr {round($kernel_bottom * $dbu)}] \
    [expr {round(($reserve_left + $reserve_width) * $dbu)}] [expr {round(($kernel_bottom + $kernel_height) * $dbu)}]
puts "macros: reserve of [format %.1f [expr {$reserve_width * $kernel_height}]] um2 at\
      [format %.2f $reserve_left] [format %.2f $kernel_bottom]"

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}
