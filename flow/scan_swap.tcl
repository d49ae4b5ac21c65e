# Scan flops: each DFFHQN becomes the SDFH of the same size and threshold

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Inferred clock gates come with SE tied low. They take scan_en like the RTL's own gates, so
# that shift reaches every register.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
        $pin disconnect
        $pin connect $scan_enable
        incr gates
    }
}

# The swap keeps the instance name and the D, CLK and QN nets, and ties SE to scan_en. SI stays
# open until the chains are stitched by placement. The reset synchronizers' DFFASRHQN has no
# scan twin and stays.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend nets [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops, $gates clock gates moved onto scan_en"
