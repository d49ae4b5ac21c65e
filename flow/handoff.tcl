# Hand-off views of the routed block: abstract, netlist, parasitics and constraints

source flow/libraries.tcl
read_db $::env(ROUTE_DB)
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)

# netlist
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v

# parasitics
# The kit's extraction rules hold a single model, so this one nominal SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_nominal.spef
read_spef $views/${design}_nominal.spef

# constraints
# The functional SDC is read with the tree built and the extracted wires, so that each port
# budget is written against the register that sits at the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $views/$design.sdc

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# M7 obstruction
# The reserved M7 tracks are routing obstructions in the block, so the abstract closes M7 over
# the whole die. We replace that rectangle by strips between the reserved tracks. Each gap is
# centred on its track and holds a wire of minimum width with minimum spacing on both sides.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set gap [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

set strips {}
set left [$die xMin]
set reserved 0
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0} {
        incr reserved
        if {$x - $gap > $left} {
            lappend strips [list $left [expr {$x - $gap}]]
        }
        set left [expr {$x + $gap}]
    }
    incr index
}
if {$left < [$die xMax]} {
    lappend strips [list $left [$die xMax]]
}

set rectangles ""
foreach strip $strips {
    lassign $strip x_min x_max
    append rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x_min) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

set file [open $views/$design.lef]
set lef [read $file]
close $file
set replaced [regsub {(\n *LAYER M7 ;\n)( *RECT [^\n]*\n)+} $lef "\\1$rectangles" lef]
if {$replaced != 1} {
    error "handoff: found $replaced M7 obstructions in the abstract, expected one"
}
set file [open $views/$design.lef w]
puts -nonewline $file $lef
close $file

set ports [llength [$block getBTerms]]
puts "handoff: $ports ports, M7 obstruction in [llength $strips] strips with $reserved reserved tracks open"
