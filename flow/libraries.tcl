# Slow-corner Liberty for the standard cells and the memories

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    }
}

# The memories have a typical view only.
foreach macro $::env(MACROS) {
    read_liberty $library_dir/$macro.lib
}
