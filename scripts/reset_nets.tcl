source [file dirname [info script]]/../flow/config.tcl

# LAYOUT
set stage $::env(RESET_STAGE)
set layout $::env(RESET_LAYOUT)
set report_file $::env(RESET_REPORT)
set work [file rootname $report_file]
set routed_stages {droute final}
if {$stage ni {dplace cts groute droute final}} {
    error "stage $stage is not measured"
}
if {![file exists $layout/$design.odb]} {
    error "no database at $layout/$design.odb"
}
if {$stage ne "dplace"} {
    set ::clock_tree_built 1
}

# The final stage brings its own extraction. The detailed route has none, so its wires are extracted here as
# the final stage does it, before any Liberty is read.
if {$stage in $routed_stages} {
    read_db $layout/$design.odb
    if {$stage eq "final"} {
        set spef [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : "$layout/$design.spef"}]
        if {![file exists $spef]} {
            error "no extraction at $spef"
        }
    } else {
        set spef $work.spef
        set_cut_resistance
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $spef
    }
    read_scene_libraries
    constrain_scenes
} else {
    read_scene_libraries
    read_db $layout/$design.odb
    constrain_scenes
}
set_routing_layers -signal $signal_layers

set reset_rule_deferred 1
source [file dirname [info script]]/../flow/reset_rule.tcl
set reset_nets [reset_tree_nets]
set gate_counts {}
dict for {name gates} $reset_nets {
    dict incr gate_counts $gates
}
set ruled 0
foreach name [dict keys $reset_nets] {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $reset_rule} {
        incr ruled
    }
}

# EXTRACTED COUPLING
# A reset net rests high, held by its driver. When its neighbours switch together faster than the driver can
# answer, it dips by its coupling share of the supply (coupling over wire and pin capacitance), and by less
# behind a strong driver or a slow edge. At the fast corner a dip on RESET_B clears the flop from 0.55 of the
# supply when it lasts 10 ns and from 0.7 at 1 ns (make reset-glitch), so a share from 0.5 counts as at risk.
set risk_share 0.5

proc spef_name {name} {
    string map {\\ {}} $name
}

# Reads the sections of the wanted nets: wire capacitance, coupling, and coupling by neighbour, in fF.
proc read_couplings {spef wanted} {
    set file [open $spef]
    set names {}
    set nets {}
    set section {}
    set scale {}
    set current {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {$section eq "map"} {
            if {[regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} {
                dict set names $id [spef_name $name]
                continue
            }
            set section {}
        }
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)$} $line -> value unit]} {
            set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
        } elseif {$line eq "*NAME_MAP"} {
            set section map
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)$} $line -> id total]} {
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : [spef_name $id]}]
            set current {}
            if {[dict exists $wanted $name]} {
                set current $name
                set current_id $id
                dict set nets $name [dict create total [expr {$total * $scale}] coupling 0.0 neighbours {}]
            }
            set section net
        } elseif {$current eq ""} {
            continue
        } elseif {$line in {*CONN *CAP *RES}} {
            set section [string tolower [string range $line 1 end]]
        } elseif {$line eq "*END"} {
            set current {}
            set section {}
        } elseif {$section eq "cap" && [regexp {^\d+\s+\S+\s+([0-9.eE+-]+)$} $line]} {
            continue
        } elseif {$section eq "cap" && [regexp {^\d+\s+(\*?[^:\s]+)(?::\S+)?\s+(\*?[^:\s]+)(?::\S+)?\s+([0-9.eE+-]+)$} $line -> first other value]} {
            if {$other eq $current_id} {
                set other $first
            }
            set value [expr {$value * $scale}]
            set other [expr {[dict exists $names $other] ? [dict get $names $other] : [spef_name $other]}]
            dict with nets $current {
                set coupling [expr {$coupling + $value}]
                dict set neighbours $other [expr {[dict exists $neighbours $other] ? [dict get $neighbours $other] + $value : $value}]
            }
        } elseif {$section eq "conn" && [regexp {^\*[IP]\s+\S+\s+[IOB](\s|$)} $line]} {
            continue
        } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+[0-9.eE+-]+$} $line]} {
            continue
        } elseif {[string trim $line] eq ""} {
            continue
        } else {
            close $file
            error "$spef line $number cannot be read: $line"
        }
    }
    close $file
    if {$scale eq ""} {
        error "$spef has no C_UNIT line"
    }
    return $nets
}

if {$stage in $routed_stages} {
    set wanted {}
    foreach name [dict keys $reset_nets] {
        dict set wanted [spef_name $name] $name
    }
    set couplings [read_couplings $spef $wanted]
    set rows {}
    dict for {key name} $wanted {
        if {![dict exists $couplings $key]} {
            error "reset net $name is not in $spef"
        }
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "reset net $name is unknown to the timer"
        }
        dict with couplings $key {
            set pins [expr {[get_property $net pin_capacitance] * 1000.0}]
            set share [expr {$coupling / ($total + $pins)}]
            set neighbour -
            set neighbour_coupling 0.0
            dict for {other value} $neighbours {
                if {$value > $neighbour_coupling} {
                    set neighbour $other
                    set neighbour_coupling $value
                }
            }
            lappend rows [list $key $share $coupling [expr {$total + $pins}] $neighbour $neighbour_coupling]
        }
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    set at_risk [lmap row $rows {expr {[lindex $row 1] >= $risk_share ? $row : [continue]}}]
    set at_risk_count [llength $at_risk]
    lassign [lindex $rows 0] worst_net worst_figure
    set worst_figure [format %.3f $worst_figure]
    set measure "coupling share on extracted wires ($spef), at risk from $risk_share"
}

# REPAIR'S COUNT
# Before routing the repair's own count and worst net stand in the table. After routing the repair runs on the
# extracted wires for comparison only, since its count also takes in nets into blocks and the test trees.
source $::env(RESET_NOISE)
if {$stage in $routed_stages} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        read_spef -corner $scene $spef
    }
} elseif {$stage eq "groute"} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
lassign [repair_noise] repair_found repair_remaining repair_net repair_share
if {$stage ni $routed_stages} {
    if {$repair_remaining ne ""} {
        set at_risk_count $repair_remaining
        set worst_net [spef_name $repair_net]
        set worst_figure $repair_share
    } else {
        set at_risk_count $repair_found
        set worst_net -
        set worst_figure -
    }
    set measure "repair's count on [expr {$stage eq "groute" ? "global routes" : "the placement estimate"}],\
worst as the fraction of the supply that it may move"
}

# REPORT
set lines {}
lappend lines "RESET NETS" \
    "stage $stage" \
    "database $layout/$design.odb" \
    "measure $measure" \
    "sources [join [lsort [dict keys $reset_sources]] {, }]" \
    "reset nets [dict size $reset_nets], by gates to the clear pins: [join [lmap {gates count} [lsort -stride 2 -integer $gate_counts] {expr {"$gates: $count"}}] {, }]" \
    "reset nets with the rule $reset_rule: $ruled" \
    "repair: [expr {$repair_found eq "" ? "no count of" : $repair_found}] nets ahead of set or reset pins or into blocks found,\
[expr {$repair_remaining eq "" ? "no warning of remaining nets" : "$repair_remaining remaining ahead of set or reset pins, worst $repair_net at $repair_share"}]"
if {$stage ni $routed_stages && $worst_net ne "-"} {
    set reset_keys [lmap name [dict keys $reset_nets] {spef_name $name}]
    lappend lines "repair's worst net is [expr {$worst_net in $reset_keys ? "a reset net" : "no reset net"}]"
}
lappend lines "" "TABLE" "stage reset_nets at_risk worst_figure worst_net" \
    [format "row %s %d %d %s %s" $stage [dict size $reset_nets] $at_risk_count \
        $worst_figure $worst_net]
if {$stage in $routed_stages} {
    lappend lines "" "NETS AT RISK" "net share coupling_fF total_fF neighbour neighbour_fF"
    foreach row $at_risk {
        lassign $row name share coupling total neighbour neighbour_coupling
        lappend lines [format "%s %.3f %.2f %.2f %s %.2f" $name $share $coupling $total $neighbour $neighbour_coupling]
    }
    lappend lines "" "SHARES" "from nets"
    foreach from {0.2 0.3 0.4 0.5 0.6 0.7 0.8} {
        lappend lines "$from [llength [lmap row $rows {expr {[lindex $row 1] >= $from ? 1 : [continue]}}]]"
    }
}
lappend lines "" "END"

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$stage eq "droute"} {
    file delete $spef
}
