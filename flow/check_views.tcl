source [file dirname [info script]]/view_settings.tcl

# The router reads the abstract and one netlist in a fresh session, as a design that places the chip would.
set netlist $::env(VIEW_NETLIST)
set manifest [read_manifest $view_manifest]
set lines [list "READ-BACK BY THE ROUTER" "manifest $view_manifest" ""]
foreach lib [view_libraries slow_1p08V_125C] {
    read_liberty $lib
}
read_technology

# ABSTRACT
with_output_to_variable messages {
    read_lef $views/$design.lef
}
check_messages $messages $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$views/$design.lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
    error "$design is a [$master getType] macro, not a BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
foreach side $size die [dict get $manifest die] {
    if {abs($side - $die) > 0.001} {
        error "$design measures [join $size { x }] um, the die [join [dict get $manifest die] { x }] um"
    }
}
set pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {![llength [$term getMPins]]} {
        error "pin [$term getName] of $design has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] [$term getSigType]
    } else {
        dict set pins [$term getName] [$term getIoType]
    }
}
compare_pins $pins [dict get $manifest ports] "signal pins of $views/$design.lef"
compare_pins $supplies [dict get $manifest supplies] "supply pins of $views/$design.lef"
lappend lines [format "abstract %s: BLOCK %.3f x %.3f um, %d signal and %d supply pins as in the database" \
    $views/$design.lef {*}$size [dict size $pins] [dict size $supplies]]

# NETLIST
with_output_to_variable messages {
    read_verilog $views/$netlist
    link_design $design
}
check_messages $messages $views/$netlist
set block [ord::get_db_block]
set ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[dict exists $manifest supplies [$bterm getName]]} {
        dict set supply_ports [$bterm getName] [dict get $manifest supplies [$bterm getName]]
    } else {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
}
compare_pins $ports [dict get $manifest ports] "ports of $views/$netlist"

set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set faults {}
dict for {name count} [dict get $manifest cells] {
    set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {$found != $count} {
        lappend faults "$name $found of $count"
    }
}
foreach name [dict keys $counts] {
    if {![dict exists $manifest cells $name]} {
        lappend faults "$name [dict get $counts $name], none in the database"
    }
}
if {[llength $faults]} {
    error "cells of $views/$netlist differ from the database: [join $faults {, }]"
}
lappend lines "netlist $views/$netlist: [dict size $ports] ports and [llength [$block getInsts]] cells of\
    [dict size $counts] masters as in the database"

# SUPPLIES
# The netlist with supply pins must join every one of them to a supply port of the same kind.
if {[dict size $supply_ports]} {
    compare_pins $supply_ports [dict get $manifest supplies] "supply ports of $views/$netlist"
    set joined 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$pin getNet]
            if {$net eq "NULL" || ![dict exists $supply_ports [$net getName]]
                || [dict get $supply_ports [$net getName]] ne $type} {
                error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type port"
            }
            incr joined
        }
    }
    lappend lines "supplies of $views/$netlist: $joined supply pins on [join [dict keys $supply_ports] {, }]"
}

write_report $view_checks/router_[file rootname $netlist].rpt $lines
