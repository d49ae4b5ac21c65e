# Scan: chains stitched on the placed cells, buffers for scan_en and the new wires

source flow/libraries.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/dont_use.tcl

source flow/scan_stitch.tcl

# scan_en tree
# The functional constraints hold scan_en at 0, and the repair leaves such a port with all its
# loads. It is freed here, so that scan_en gets a buffer tree and the chains' long hops get
# buffers.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement
check_placement -verbose

# Reports the depth, buffers and widest fanout of the tree below a port.
proc report_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set depth 0
    set buffers 0
    set widest 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                incr loads
                set inst [$pin getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr depth
    }
    puts "scan: $port tree of $buffers buffers in $depth levels, widest fanout $widest"
}
report_tree scan_en

write_db $::env(RESULTS_DIR)/scan.odb
