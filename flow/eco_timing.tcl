# Routed timing of the ECO at both corners, in a session of its own as sign-off reads it

source flow/corners.tcl
set reports $::env(RESULTS_DIR)
read_db $reports/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/test_controls.tcl
set_propagated_clock [all_clocks]
read_spef $reports/$::env(DESIGN_NAME).spef

report_tns > $reports/timing.txt
report_wns >> $reports/timing.txt
report_worst_slack -max >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_tns -min >> $reports/timing.txt
report_check_types -violators > $reports/limits.txt
puts "eco_timing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_clock_skew > $reports/skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/hold.txt
foreach corner {slow fast} {
    puts "eco_timing: $corner corner, setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
          hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}
puts "eco_timing: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps,\
      hold TNS [format %.1f [sta::total_negative_slack -min]] ps"

# slack at the new cells
# Each new cell's output pins, and the data pins of the new registers, give the worst path
# through the new logic.
set worst_setup inf
set worst_hold inf
set listing [open $reports/new_cells.txt]
foreach name [split [string trim [read $listing]] "\n"] {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {D ENA}} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$hold ne "" && $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
}
close $listing
puts "eco_timing: through the new cells, setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"

# clock arrivals at the port registers and the memories
set stage eco_timing
source flow/clock_report.tcl
source flow/clock_arrivals.tcl
write_clock_arrivals $reports/clock_arrivals.tsv
compare_clock_arrivals $::env(FROZEN_DIR)/clock_arrivals.tsv $reports/clock_arrivals.tsv
