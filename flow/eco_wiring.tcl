# WIRING OF THE SPLICED CHIP
# The only faults let pass are dead ends on the stubs that the trim left on the upper layers, each inside a stub
# shape of its own net. Run on its own, the script reads the DEF that ECO_WIRING_DEF names.
if {![info exists ::eco_final]} {
    source [file dirname [info script]]/config.tcl
    set eco_out $::env(ECO_OUT)
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(ECO_WIRING_DEF)
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
}

set stubs {}
set file [open $eco_out/trim/stubs.txt]
foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
        set words [split $line " "]
        dict lappend stubs [string map {\\ {}} [lindex $words 0]] [lrange $words 1 end]
    }
}
close $file

proc on_stub {net layer x y} {
    set net [string map {\\ {}} $net]
    if {![dict exists $::stubs $net]} {
        return 0
    }
    foreach shape [dict get $::stubs $net] {
        lassign $shape stub_layer x1 y1 x2 y2
        if {$stub_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            return 1
        }
    }
    return 0
}

source $::env(WIRING_CHECK)
set stub_ends 0
set other_faults {}
foreach fault $wiring_lines {
    lassign $fault kind net layer x y
    if {$kind eq "DeadEnd" && [on_stub $net $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
        incr stub_ends
    } else {
        lappend other_faults [join $fault " "]
    }
}
if {[llength $other_faults]} {
    puts [join $other_faults \n]
    error "$wiring_faults wiring faults (opens, dead ends or rings), $stub_ends of them dead ends on stubs"
}
puts "wiring: $stub_ends dead ends on stubs, no other fault"
