# Synthesis of the flat block at the slow corner

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# standard cells, slow corner
# RVT is read first: it sets the units, and the flops and clock buffers stay RVT.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    }
}

# macros, typical view only
foreach macro $::env(MACROS) {
    read_liberty $library_dir/$macro.lib
}

# barred cells
# DFFHQx4 has no scan twin, and scan flops and clock gates other than ICGx1 come in later or
# not at all. The fractional sizes are barred to keep the pin density routable.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    SDF*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
    DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# sources
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register enables, besides those that the RTL places
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# The stages and hints guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/hints
write_hints $out/hints

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
