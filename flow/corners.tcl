# Slow and fast Liberty for the stages that repair hold, so that hold is repaired at both

define_corners slow fast
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach {corner name} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_*] 0]
        }
    }

    # The memories have a typical view only, which serves both corners.
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}
