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
# The reserved M7 tracks are full-height routing obstructions in the block, and the abstract
# merges them into one rectangle over the whole die. We write M7 as strips between the
# reservations instead, so that each gap holds the reserved wire with minimum spacing to both
# sides.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]

set gaps {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend gaps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
}

set strips {}
set left [$die xMin]
foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_left gap_right
    if {$gap_left > $left} {
        lappend strips [list $left $gap_left]
    }
    set left [expr {max($left, $gap_right)}]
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

set ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL"} {
        incr ports
    }
}
puts "handoff: $ports signal ports, M7 obstruction in [llength $strips] strips around [llength $gaps] reserved tracks"
