# Timing model of the routed block at one corner

# Only this corner's Liberty is loaded. With several corners in one session, the fast model
# can take the slow corner's clock-to-output delays and hide hold misses at the top.
set corner $::env(CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# The kit holds two releases of the fast SIMPLE_RVT library. Sorting takes the older one, which
# the platform's own corner lists name.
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

# functional constraints without driving cells
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "handoff: $corner model, setup [format %.1f [sta::worst_slack -max]] ps,\
      hold [format %.1f [sta::worst_slack -min]] ps inside the block"
