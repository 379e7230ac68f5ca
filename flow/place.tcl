source [file dirname [info script]]/config.tcl
load_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PORT REGISTERS
# The add bus output and marker registers, and the DS3 data registers, are set down at the core edge in
# front of their pads before anything else is placed, since no path pulls them there.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

proc flop_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "D" && [[[$pin getInst] getMaster] isSequential]} {
            lappend found [$pin getInst]
        }
    }
    return $found
}

proc park {inst x y} {
    set best NULL
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set best $row
        }
    }
    if {$best eq "NULL"} {
        error "no row at [expr {$x / $::dbu}] [expr {$y / $::dbu}] for [$inst getName]"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
}

set edge_gap [expr {round(5.0 * $dbu)}]
set parked 0
foreach {pad pin side} {
    add_data7 c2p east add_data6 c2p east add_data5 c2p east add_data4 c2p east
    add_par c2p east add_pl c2p east add_v1 c2p east add_mark p2c east
    add_data3 c2p east add_data2 c2p east add_data1 c2p east add_data0 c2p east
    ds3_rdata0 p2c west ds3_rdata1 p2c west ds3_rdata2 p2c west
} {
    set pad_pin [[$block findInst u_pad_$pad.u_io] findITerm $pin]
    set net [$pad_pin getNet]
    lassign [$pad_pin getAvgXY] found pin_x pin_y
    if {$pin eq "c2p"} {
        # Walk back through the scan-out mux and any buffer or inverter to the register.
        set cells {}
        set cell [driver_of $net]
        while {$cell ne "NULL" && ![[$cell getMaster] isSequential] && [llength $cells] < 4} {
            lappend cells $cell
            set input [$cell findITerm [expr {[$cell findITerm A0] ne "NULL" ? "A0" : "A"}]]
            set cell [expr {$input eq "NULL" ? "NULL" : [driver_of [$input getNet]]}]
        }
        lappend cells $cell
    } else {
        set cells [flop_loads $net]
    }
    set x [expr {$side eq "east" ? [$core xMax] - $edge_gap : [$core xMin] + $edge_gap}]
    set pin_y [expr {max([$core yMin] + $edge_gap, min([$core yMax] - 2 * $edge_gap, $pin_y))}]
    foreach cell $cells {
        if {$cell eq "NULL"} {
            error "$pad has no register behind its pad"
        }
        set width [[$cell getMaster] getWidth]
        if {$side eq "east"} {
            set x [expr {$x - $width}]
        }
        park $cell $x $pin_y
        if {$side eq "west"} {
            set x [expr {$x + $width}]
        }
        incr parked
    }
}
puts "$parked port cells set down at their pads"

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

# TIMING
estimate_parasitics -placement
check_constraints [stage_dir place]/check_setup.rpt
report_worst_slack -max
report_tns

save_stage place
