# NETS
# scan_en and test_mode start at their pads, each synchronised reset at the test bypass mux of its synchroniser.
set roots {}
foreach pad {scan_en test_mode} {
    dict set roots $pad [[$block findInst u_pad_$pad.u_io] findITerm p2c]
}
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_clk_rst\.(?:g_port\\\[(\d)\\\]\.)?u_(\w+_rst)\.u_bypass$} [$inst getName] -> port name]} {
        continue
    }
    dict set roots $name$port [$inst findITerm X]
}
if {[dict size $roots] != 12} {
    error "[dict size $roots] nets found for fanout trees, 12 expected"
}

# REPEATERS
set repeater_kind {}
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeater_kind $master]} {
        set kind {}
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne ""} {
            if {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            }
        }
        dict set ::repeater_kind $master $kind
    }
    dict get $::repeater_kind $master
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "[$inst getName] has no output"
}

