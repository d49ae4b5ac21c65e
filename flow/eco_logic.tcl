# Logic patch: new cells and nets, the changed endpoints moved onto them, dead gates swept

set block [ord::get_db_block]
set db [ord::get_db]

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: there is no cell $name"
    }
    return $inst
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc odb_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# Flops are scan flops from the start, as the floorplan swaps them.
proc eco_master {master kind} {
    if {$kind eq "register" && [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return $master
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_$pin]
        $term connect $net
    }
    return $net
}

# An input port is read behind its port buffer.
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "eco: there is no port $name"
    }
    set net [$term getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach pin [$buffer getITerms] {
            if {[$pin isOutputSignal]} {
                return [$pin getNet]
            }
        }
    }
    return $net
}

set ties 0
proc source_net {reference} {
    global new_nets ties db
    lassign $reference kind name pin
    switch $kind {
        net {
            return [dict get $new_nets $name]
        }
        pin {
            return [output_net [eco_inst $name] $pin]
        }
        port {
            return [port_net $name]
        }
        tie {
            set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create [ord::get_db_block] $master eco_tie_$ties]
            set net [odb::dbNet_create [ord::get_db_block] eco_tie_$ties]
            [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] connect $net
            incr ties
            lappend ::eco_new_cells $tie
            return $net
        }
    }
    error "eco: unknown source $reference"
}

# new cells and their output nets
set eco_new_cells {}
set new_nets {}
foreach cell $eco_cells {
    lassign $cell name master kind
    set found [$db findMaster [eco_master $master $kind]]
    if {$found eq "NULL"} {
        error "eco: no master [eco_master $master $kind] for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: a cell named $name is already in the database"
    }
    set inst [odb::dbInst_create $block $found [odb_name $name]]
    lappend eco_new_cells $inst
}
foreach output $eco_outputs {
    lassign $output name pin net_name
    set net [odb::dbNet_create $block $net_name]
    [[eco_inst $name] findITerm $pin] connect $net
    dict set new_nets $net_name $net
}

# inputs of the new gates
foreach input $eco_inputs {
    lassign $input name pin reference
    [[eco_inst $name] findITerm $pin] connect [source_net $reference]
}

# Walks from an input pin up through buffers that serve it alone, such as hold and port buffers,
# and returns the pin where the new logic joins, so that those buffers stay.
proc attach_point {term} {
    while 1 {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return $term
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ($driver ne "")}]
        if {$driver eq "" || $loads != 1} {
            return $term
        }
        set buffer [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
            return $term
        }
        set term [lindex [lmap pin [$buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    }
}

# endpoints
set old_nets {}
set touched_nets {}
set changed 0
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference why
    set net [source_net $reference]
    if {$name eq "port"} {
        set port [$block findBTerm $pin]
        if {$port eq "NULL"} {
            error "eco: there is no port $pin"
        }
        set port_net [$port getNet]
        set driver ""
        foreach term [$port_net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            error "eco: port $pin has no driver"
        }
        set term [attach_point [lindex [lmap term [[$driver getInst] getITerms] \
            {expr {[$term isInputSignal] ? $term : [continue]}}] 0]]
    } else {
        set term [attach_point [[eco_inst $name] findITerm $pin]]
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        lappend old_nets $old
        lappend touched_nets [$old getName]
    }
    $term connect $net
    if {$why eq "changed"} {
        incr changed
    }
}

# dead gates
# Sweeps up from the nets that the endpoints left, through gates whose outputs no longer drive
# anything. Registers, memories, clock gates and kept cells stay. Nets go by name, since a
# destroyed net leaves no object to ask.
set swept 0
set swept_names {}
set old_names [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $old_names] > 0} {
    set next {}
    foreach name $old_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
        if {[regexp {^(ICG|SDF|DFF|DHL|DLL)} [$master getName]]} continue
        set outputs {}
        set busy 0
        foreach term [$inst getITerms] {
            set other [$term getNet]
            if {$other eq "NULL"} continue
            if {[$term isOutputSignal]} {
                lappend outputs [$other getName]
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
                    set busy 1
                }
            } elseif {[$term isInputSignal]} {
                lappend next [$other getName]
            }
        }
        if {$busy} continue
        lappend swept_names [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            set dead [$block findNet $output]
            if {$dead ne "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
                odb::dbNet_destroy $dead
            }
        }
        incr swept
    }
    set old_names [lsort -unique $next]
    lappend touched_nets {*}$old_names
}
puts "eco: [llength $eco_cells] new cells, $changed changed endpoints, $swept dead gates removed"
