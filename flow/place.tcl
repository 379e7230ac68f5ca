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

# Synthesis sometimes leaves an inverter pair between an SRAM output and its capture register, which the timing
# repair of global placement then takes out. Such a register is set down with the direct ones.
proc capture_loads {net} {
    set found [flop_loads $net]
    foreach pin [$net getITerms] {
        set first [$pin getInst]
        if {[$pin isOutputSignal] || ![string match sg13g2_inv_* [[$first getMaster] getName]]} continue
        foreach second_pin [[[$first findITerm Y] getNet] getITerms] {
            set second [$second_pin getInst]
            if {[$second_pin isOutputSignal] || ![string match sg13g2_inv_* [[$second getMaster] getName]]} continue
            lappend found {*}[flop_loads [[$second findITerm Y] getNet]]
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

# CAPTURE REGISTERS
# Every register that takes an SRAM output straight from its pin is set down in the rows in front of that pin,
# the nearest free row first. Left to the placer, capture registers of the crowded channels ended up to 170 um
# from their pins, behind repair buffers.
set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set facing {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {[$macro getOrient] eq "R0"} {
            set gap [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            set gap [expr {[$row_box yMin] - [$box yMax]}]
        }
        if {$gap >= 0} {
            lappend facing [list $gap $row]
        }
    }
    set nearest [lrange [lsort -integer -unique [lmap entry $facing {lindex $entry 0}]] 0 $capture_rows-1]
    set rows [lmap entry [lsort -integer -index 0 $facing] {
        expr {[lindex $entry 0] in $nearest ? [lindex $entry 1] : [continue]}
    }]
    set taken [dict create]
    foreach row $rows {
        dict set taken $row {}
    }

    set outputs [lmap pin [$macro getITerms] {
        if {![string match *DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        list $pin [lindex [$pin getAvgXY] 1]
    }]
    foreach output [lsort -integer -index 1 $outputs] {
        lassign $output pin pin_x
        foreach load [capture_loads [$pin getNet]] {
            set width [[$load getMaster] getWidth]
            set spot {}
            foreach row $rows {
                set row_box [$row getBBox]
                set site [[$row getSite] getWidth]
                set x [expr {[$row_box xMin] + ((round($pin_x - $width / 2.0) - [$row_box xMin]) / $site) * $site}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                set clear 1
                foreach span [dict get $taken $row] {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set clear 0
                    }
                }
                if {$clear} {
                    set spot [list $row $x]
                    break
                }
            }
            if {$spot eq ""} {
                error "no room in front of [$macro getName]/[[$pin getMTerm] getName] for [$load getName]"
            }
            lassign $spot row x
            park $load $x [[$row getBBox] yMin]
            dict lappend taken $row [list $x [expr {$x + $width}]]
            incr captured
        }
    }
}
puts "$captured capture registers set down at their SRAM pins"

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

# CHECKS
estimate_parasitics -placement
set dir [stage_dir place]
check_constraints $dir/check_setup.rpt
check_macros
# Cells are not yet on their rows, so only the grid itself is checked here.
check_supplies $dir -floorplanning
report_worst_slack -max
report_tns

save_stage place
