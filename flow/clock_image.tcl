# Picture of the clk trunk, taps and branches over the floorplan

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

# Only the nets from the pin down to the branches are drawn, the trunk's and the taps'.
source flow/clock_plan.tcl
set nets {}
foreach {name cell site driver} $clock_trunk {
    lappend nets [expr {$driver eq "clk" ? "clk" : "${driver}_out"}]
}
foreach {name cell site driver region} $clock_taps {
    lappend nets clk_${name}_out
}
# The other nets' wires are taken off this copy of the layout, so that the trunk stands out.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] ni $nets && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
