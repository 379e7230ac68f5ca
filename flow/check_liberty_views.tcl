source [file dirname [info script]]/view_settings.tcl

# The open timer's with_output_to_variable runs its commands in a scope of its own and drops their errors, so
# messages are taken here instead.
proc captured {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} result options]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -options $options "$result\n$text"
    }
    return $text
}

set manifest [read_manifest $view_manifest]
set board_sdc [expr {[info exists ::env(VIEW_BOARD_SDC)] ? $::env(VIEW_BOARD_SDC) : $sdc_func}]
set corners [dict keys $view_corners]
set lines [list "READ-BACK OF THE TIMING MODELS" "manifest $view_manifest" "constraints $board_sdc" ""]

# MODELS
# Every corner is loaded in this one session, so that the models can be held against each other. The standard
# cells of each corner give the board's driving cell.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [lindex [view_libraries $corner] 0]
    set model $views/${design}_$corner.lib
    check_messages [captured {read_liberty -corner $corner $model}] $model
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        error "$model holds no cell $design in a library ${design}_$corner"
    }
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        dict set pins $name [string toupper [get_property $pin direction]]
    }
    compare_pins $pins [dict get $manifest ports] "pins of $model"
}

# BOARD
# A wrapper with the chip's own port names places the model, so that the chip's constraints apply unchanged.
set buses {}
set wires {}
dict for {name direction} [dict get $manifest ports] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set wires $bus $direction
    } else {
        dict set wires $name $direction
    }
}
set declarations {}
set connections {}
dict for {name direction} $wires {
    set range ""
    if {[dict exists $buses $name]} {
        set bits [lsort -integer [dict get $buses $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  [string tolower $direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set board $view_checks/board.v
set file [open $board w]
puts $file "module ${design}_board ([join [dict keys $wires] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design chip ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_technology
check_messages [captured {read_lef $views/$design.lef}] $views/$design.lef
check_messages [captured {
    read_verilog $board
    link_design ${design}_board
}] $board
check_messages [captured {read_sdc $board_sdc}] $board_sdc
set_propagated_clock [all_clocks]

# PATHS
# Every output must be reached from a clock at every corner, later at the slow corner than at the typical one
# and later there than at the fast one. A model with another corner's delays fails here.
proc end_figures {text} {
    set figures {}
    foreach {line required actual slack} [regexp -all -inline -line \
        {^\S+.*?\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        lappend figures [list $required $actual $slack]
    }
    return $figures
}

set outputs [lmap {name direction} [dict get $manifest ports] {
    if {$direction ne "OUTPUT"} continue
    set name
}]
set arrivals {}
foreach corner $corners {
    foreach port $outputs {
        set figures [end_figures [captured {
            report_checks -scenes $corner -path_delay max -to [get_ports $port] -format end
        }]]
        if {![llength $figures]} {
            error "no timed path reaches $port at $corner"
        }
        dict set arrivals $corner $port [lindex $figures 0 1]
    }
    set worst {}
    foreach delay {max min} {
        set figures [end_figures [captured {
            report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1
        }]]
        lappend worst [tcl::mathfunc::min {*}[lmap figure $figures {lindex $figure 2}]]
    }
    set values [dict values [dict get $arrivals $corner]]
    set text "%-16s arrival at outputs %.3f to %.3f ns, worst setup slack %.3f ns, worst hold slack %.3f ns"
    lappend lines [format $text $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] {*}$worst]
}
foreach port $outputs {
    set order [lmap corner $corners {dict get $arrivals $corner $port}]
    foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] corner [lrange $corners 1 end] {
        if {$later >= $earlier} {
            error "$port is reached at $later ns at $corner, not sooner than at the corner before it ($earlier ns)"
        }
    }
}
lappend lines "" "every output reached at each corner, slow later than typical, typical later than fast"
write_report $view_checks/liberty.rpt $lines
