set block [ord::get_db_block]
source [file dirname [info script]]/fanout_nets.tcl

# RESET NETS
# A reset net is any net that reaches an asynchronous clear pin through repeaters, the test bypass muxes or the
# soft reset gates, back to the synchroniser or soft reset register, or the pad, that drives it. The scan_en and
# test_mode trees select the muxes and gates but carry no reset, so they are left out, as are tie cells.
proc repeater_cone {net} {
    set names [list [$net getName]]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[repeater_kind $inst] ne ""} {
            lappend names {*}[repeater_cone [[output_of $inst] getNet]]
        }
    }
    return $names
}

proc reset_walk {net gates} {
    global reset_found reset_sources test_nets
    set name [$net getName]
    if {[dict exists $reset_found $name] || [dict exists $test_nets $name]} return
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        if {![llength [$net getBTerms]]} {
            error "reset net $name has no driver"
        }
        dict set reset_found $name $gates
        dict set reset_sources "port $name" 1
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} return
    dict set reset_found $name $gates
    if {[repeater_kind $inst] ne ""} {
        reset_walk [[$inst findITerm A] getNet] $gates
        return
    }
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        dict set reset_sources "[$master getName] [$inst getName]" 1
        return
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
        reset_walk [$pin getNet] [expr {$gates + 1}]
    }
}

# Gives back a dict of reset net names, each with the number of gates between it and the clear pins.
proc reset_tree_nets {} {
    global reset_found reset_sources test_nets roots
    set reset_found {}
    set reset_sources {}
    set test_nets {}
    foreach label {scan_en test_mode} {
        foreach name [repeater_cone [[dict get $roots $label] getNet]] {
            dict set test_nets $name 1
        }
    }
    set pins 0
    foreach inst [$::block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] ni {RESET_B SET_B} || [$pin getNet] eq "NULL"} continue
            incr pins
            reset_walk [$pin getNet] 0
        }
    }
    if {$pins == 0 || ![dict size $reset_found]} {
        error "no asynchronous clear or set pins found"
    }
    return $reset_found
}

# SPACING RULE
# The reset nets keep twice the layer's spacing on the signal layers. Shields would bring supply wires onto
# Metal2 to Metal4, which the specification keeps for signals. The repairs after global routing run with the
# rule in place, since they stopped on neither ODB-0445 nor GRT-0183 with it, and the nets behind their new
# buffers take it over.
set reset_rule reset_spacing

proc assign_reset_rule {} {
    if {[[ord::get_db_block] findNonDefaultRule $::reset_rule] eq "NULL"} {
        create_ndr -name $::reset_rule -spacing [list Metal2:$::max_signal_layer *2] -width *1
    }
    set nets [dict keys [reset_tree_nets]]
    foreach name $nets {
        assign_ndr -ndr $::reset_rule -net $name
    }
    puts "reset spacing rule on [llength $nets] nets"
}

if {![info exists reset_rule_deferred]} {
    assign_reset_rule
}
