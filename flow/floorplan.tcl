# Floorplan: die from the synthesized area, scan flops, macros, pins, grid and the M7 reservation

source flow/libraries.tcl

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# die size
# The core holds the synthesized cells and the memories at the starting utilization, 1.3 times
# as wide as it is high, in whole rows and sites.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set row_height 0.270
set site_width 0.054
set margin 1.080

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {2 * int(ceil(sqrt($core_area / $aspect) / $row_height / 2))}]

# The memories' M4 pins lie 0.012 um above a multiple of 0.048 um in their masters, as the die's
# M4 tracks do. The north row hangs from the core's top edge, so that edge goes onto a
# multiple of 0.048 um, which costs at most eight rows. The margin puts the bottom edge where
# the south row's mirrored memories land on the tracks too.
set m4_pitch 0.048
while {abs(fmod(($margin + $rows * $row_height) / $m4_pitch + 0.5, 1.0) - 0.5) > 1e-6} {
    incr rows 2
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_height * $aspect / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "floorplan: derived core [format %.3f $core_width] x [format %.3f $core_height] um"

# frozen outline
# The outline stays as it was fixed at RTL freeze. The derived one above is only printed, so
# that a drift of the synthesized area shows in the log.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "floorplan: standard cells [format %.1f $cell_area] um2 + memories [format %.1f $macro_area] um2\
      = [format %.1f [expr {$cell_area + $macro_area}]] um2"
puts "floorplan: at [expr {round($utilization * 100)}]% the core needs [format %.1f $core_area] um2;\
      at $aspect to 1 that is $rows rows of $row_height um by $sites sites of $site_width um"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
      die [format %.3f $die_width] x [format %.3f $die_height] um with a $margin um margin"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source flow/scan_swap.tcl
source flow/macros.tcl

# taps
# Rows are cut around the memories by their halo. Row pieces under 14 um would get no tap, so
# the macro placement leaves none and any that remain are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

source flow/pins.tcl
source flow/pdn.tcl
source flow/m7_reserve.tcl

set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts "floorplan: with scan flops and taps the cells take [format %.1f $scan_area] um2,\
      [format %.1f [expr {100 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]% of the core"

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
