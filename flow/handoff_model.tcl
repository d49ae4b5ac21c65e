# Timing model of the routed block at one corner

# Each corner is written in a session of its own. With several corners loaded, the model of
# the fast corner took the slow corner's clock-to-output delays.
set corner $::env(CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set pattern asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*
        read_liberty [lindex [lsort [glob $library_dir/$pattern]] 0]
    }
}

# The memories have a typical view only.
foreach macro $::env(MACROS) {
    read_liberty $library_dir/$macro.lib
}

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
read_db $::env(ROUTE_DB)
read_spef $views/${design}_nominal.spef

# The constraints are the functional ones without set_driving_cell. A driving cell on the
# clock port would be counted into every arc of the model, and the top already times its own
# drivers.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "handoff: $corner model, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps inside the block"
