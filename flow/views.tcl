source [file dirname [info script]]/view_settings.tcl
read_db $flow_out/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
write_abstract_lef $views/$design.lef

# NETLISTS
write_verilog -remove_cells $physical_only_masters $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_masters $views/${design}_pwr.v

# VIA RESISTANCE
# The stages keep the platform's via estimate of 2 ohm a cut in the database, and the extraction rules hold no
# via resistance. The cuts get the technology LEF's values again, as at sign-off, or every via would read ten
# times too low.
set layer ""
set file [open $tech_lef]
foreach line [split [read $file] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms ohm"
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $file

# PARASITICS
# The nominal file is extracted, and the others are the same file with the capacitance unit scaled, which is
# how sign-off derives its corners from these rules. Resistance is the same in all three. No Liberty is read
# in this session, because with it loaded the router also counts the metal of the pad and bond pad pins into
# each port net (1.6 pF), which sign-off's extraction leaves out.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_rcnom.spef
set file [open $views/${design}_rcnom.spef]
set nominal [read $file]
close $file
dict for {corner names} $view_corners {
    set rc [dict get $names rc]
    if {$rc eq "nom"} continue
    set scale [dict get $names capacitance]
    if {[regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled] != 1} {
        error "$views/${design}_rcnom.spef has no capacitance unit of 1 PF"
    }
    set file [open $views/${design}_rc$rc.spef w]
    puts -nonewline $file $scaled
    close $file
}

# MANIFEST
set lines [list "design $design"]
set die [$block getDieArea]
lappend lines [format "die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend lines "supply [$bterm getName] [$bterm getSigType]"
    } else {
        lappend lines "port [$bterm getName] [$bterm getIoType]"
    }
}
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical_only_masters} {
        dict incr counts $master
    }
}
foreach master [lsort [dict keys $counts]] {
    lappend lines "cells $master [dict get $counts $master]"
}
write_report $view_checks/manifest.txt $lines
