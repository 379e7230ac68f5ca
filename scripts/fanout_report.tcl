source [file dirname [info script]]/../flow/config.tcl

# LAYOUT
set stage $::env(FANOUT_STAGE)
load_scenes $stage
set block [ord::get_db_block]
set spef $flow_out/$stage/$design.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

source [file dirname [info script]]/../flow/fanout_nets.tcl

# CONES
# A chain is a run of repeaters in which each drives exactly one further repeater. Depth counts the repeaters
# from the driver to the furthest sink.
proc walk {net path run inversions} {
    global cone
    if {[$net isDoNotTouch]} {
        dict incr cone kept_nets
    }
    dict incr cone nets
    set loads [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
    set repeaters [lmap pin $loads {expr {[repeater_kind [$pin getInst]] ne "" ? $pin : [continue]}}]
    foreach pin $loads {
        set inst [$pin getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            dict lappend cone sinks $pin
            if {$inversions % 2} {
                dict incr cone inverted
            }
            if {[llength $path] > [llength [dict get $cone deepest]]} {
                dict set cone deepest [concat $path [list [$inst getName]/[[$pin getMTerm] getName]]]
            }
            continue
        }
        set length [expr {[llength $path] > 1 && [llength $repeaters] == 1 ? $run + 1 : 1}]
        dict set cone chain [expr {max([dict get $cone chain], $length)}]
        dict incr cone repeaters
        if {[$inst isDoNotTouch]} {
            dict incr cone kept_cells
        }
        walk [[output_of $inst] getNet] [concat $path [list [$inst getName]]] $length \
            [expr {$inversions + ($kind eq "inverter")}]
    }
}

# ARRIVALS
# The late arrival at a pin is the later of its rise and fall. Insertion counts from the driver pin.
proc late_arrival {scene pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    set late {}
    foreach {line rise fall} [regexp -all -inline -line {^\(\S+ [v^]\) r \S+:(\S+) f \S+:(\S+)$} $text] {
        foreach value [list $rise $fall] {
            if {$value ne "---"} {
                lappend late $value
            }
        }
    }
    if {![llength $late]} {
        return {}
    }
    tcl::mathfunc::max {*}$late
}

proc insertion {scene driver sinks} {
    set start [late_arrival $scene $driver]
    if {$start eq ""} {
        return [list - - [llength $sinks]]
    }
    set delays {}
    set untimed 0
    foreach pin $sinks {
        set late [late_arrival $scene [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
        if {$late eq ""} {
            incr untimed
        } else {
            lappend delays [expr {$late - $start}]
        }
    }
    if {![llength $delays]} {
        return [list - - $untimed]
    }
    set latest [tcl::mathfunc::max {*}$delays]
    list [format %.3f $latest] [format %.3f [expr {$latest - [tcl::mathfunc::min {*}$delays]}]] $untimed
}

# test_mode is held by case analysis in every mode and has no arrival there. It is timed in a second pass with
# the hold lifted in shift mode, which leaves the other nets' figures untouched.
set rows {}
set paths {}
foreach pass {held lifted} {
    if {$pass eq "lifted"} {
        set_mode shift
        unset_case_analysis [get_ports test_mode]
    }
    dict for {label driver} $roots {
        if {($label eq "test_mode") != ($pass eq "lifted")} continue
        set cone [dict create sinks {} inverted 0 repeaters 0 kept_cells 0 nets 0 kept_nets 0 chain 0 deepest {}]
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        walk [$driver getNet] [list $driver_name] 0 0
        set row [list $label $driver_name [llength [dict get $cone sinks]] [dict get $cone inverted] \
            [expr {[llength [dict get $cone deepest]] - 2}] [dict get $cone chain] [dict get $cone repeaters] \
            [dict get $cone kept_cells]/[dict get $cone repeaters] [dict get $cone kept_nets]/[dict get $cone nets]]
        foreach scene {shift_slow shift_fast} {
            lappend row {*}[insertion $scene [get_pins $driver_name] [dict get $cone sinks]]
        }
        dict set rows $label $row
        dict set paths $label [dict get $cone deepest]
    }
}

# REPORT
set lines {}
lappend lines "FANOUT REPORT" \
    "design $design" \
    "database $flow_out/$stage/$design.odb" \
    "parasitics $parasitics" \
    "mode shift, late arrival, insertion from the driver pin, ns" \
    "test_mode timed with its case analysis lifted" ""

set columns {net driver sinks inverted depth chain repeaters kept_cells kept_nets}
foreach scene {slow fast} {
    lappend columns ${scene}_insertion ${scene}_spread ${scene}_untimed
}
lappend lines "NETS" [join $columns]
foreach label [dict keys $roots] {
    lappend lines [join [dict get $rows $label]]
}
lappend lines "" "DEEPEST PATHS" "net stages"
foreach label [dict keys $roots] {
    lappend lines "$label [join [dict get $paths $label] { -> }]"
}
lappend lines "" "END"

set file [open $::env(FANOUT_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
