source [file dirname [info script]]/../flow/config.tcl

set out $::env(EM_DIR)
file mkdir $out
read_db $::env(EM_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The database holds the timing values of the layers (Metal1 at ten times its sheet resistance), so the grid is
# solved with the technology LEF's sheet and cut resistances.
set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set lef_ohms($layer) $ohms
    }
}
close $file
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {![info exists lef_ohms($name)]} {
        error "$tech_lef gives no resistance for $name"
    }
    $layer setResistance $lef_ohms($name)
}

proc raise_cut_resistance {ohms} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            $layer setResistance [expr {$::lef_ohms([$layer getName]) + $ohms}]
        }
    }
}

# WORKLOAD POWER
# Every cell takes its power of the workload from the table of sign-off's power step. Only physical cells may
# be missing from it. The pads' power, drawn mostly from IOVDD in the chip, is put on VDD and VSS too, which
# errs high.
set file [open $::env(EM_POWER)]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(EM_POWER) has no power table header"
}
set total 0.0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "unparsed power line: $line"
    }
    set name [lindex $fields 0]
    set watts [lindex $fields 5]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name of the power table is not in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set powered($name) 1
    set total [expr {$total + $watts}]
}
close $file
set physical [concat $fill_masters $pad_filler_masters $pad_corner_master $bond_pad_master]
foreach inst [$block getInsts] {
    if {![info exists powered([string map {\\ {}} [$inst getName]])] && [[$inst getMaster] getName] ni $physical} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no power in the table"
    }
}

# SOURCES
# Each core supply pad is fed where its bond pad meets the cell, in the middle of the cell's outer edge.
set summary [open $out/grid.txt w]
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set volts {VDD 1.2 VSS 0.0}                ;# typical corner, as the power table
puts $summary [format "power %.6e" $total]
puts $summary "supply [dict get $volts VDD]"
set die [$block getDieArea]
dict for {net master} $pad_masters {
    set vsrc [open $out/$net.vsrc w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
            x0 y0 x1 y1
        set edges [list \
            [list [expr {$x0 + 1.5}] [expr {($y0 + $y1) / 2}] [expr {[$box xMin] - [$die xMin]}]] \
            [list [expr {$x1 - 1.5}] [expr {($y0 + $y1) / 2}] [expr {[$die xMax] - [$box xMax]}]] \
            [list [expr {($x0 + $x1) / 2}] [expr {$y0 + 1.5}] [expr {[$box yMin] - [$die yMin]}]] \
            [list [expr {($x0 + $x1) / 2}] [expr {$y1 - 1.5}] [expr {[$die yMax] - [$box yMax]}]]]
        lassign [lindex [lsort -integer -index 2 $edges] 0] x y
        puts $vsrc [format "%.3f, %.3f, 10, %s" $x $y [dict get $volts $net]]
        puts $summary [format "pad %s %s %.3f %.3f %.3f %.3f" $net [$inst getName] $x0 $y0 $x1 $y1]
    }
    close $vsrc
}
close $summary

# GRID CURRENTS
# A second deck with every cut layer one ohm higher gives the number of cuts behind each via resistor.
dict for {net voltage} $volts {
    set_pdnsim_net_voltage -net $net -voltage $voltage
}
foreach net [dict keys $volts] {
    analyze_power_grid -net $net -enable_em -em_outfile $out/$net.em.csv -vsrc $out/$net.vsrc
    write_pg_spice -net $net -vsrc $out/$net.vsrc $out/$net.sp
    raise_cut_resistance 1.0
    analyze_power_grid -net $net -vsrc $out/$net.vsrc
    write_pg_spice -net $net -vsrc $out/$net.vsrc $out/$net.cuts.sp
    raise_cut_resistance 0.0
}
