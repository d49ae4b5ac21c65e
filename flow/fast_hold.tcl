# Hold at the fast corner on the routed and extracted wires

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*] 0]
    }
}

# The memories have a typical view only.
foreach macro $::env(MACROS) {
    read_liberty $library_dir/$macro.lib
}

set reports $::env(RESULTS_DIR)
read_db $reports/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/test_controls.tcl
set_propagated_clock [all_clocks]
read_spef $reports/$::env(DESIGN_NAME).spef

report_worst_slack -min > $reports/fast_timing.txt
report_tns -min >> $reports/fast_timing.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/fast_hold.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/fast_hold.txt
puts "fast: hold [format %.1f [sta::worst_slack -min]] ps, hold TNS [format %.1f [sta::total_negative_slack -min]] ps"
