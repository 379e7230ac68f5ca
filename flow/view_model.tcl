source [file dirname [info script]]/view_settings.tcl

# TIMING MODEL
# Each corner is written in a session of its own. With several corners loaded, a model took the slow corner's
# clock-to-output into the fast one, which hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
foreach lib [view_libraries $corner] {
    read_liberty $lib
}
read_db $flow_out/final/$design.odb

# The model counts a port's driving cell into every arc, the clock's too, so the functional constraints are read
# without their set_driving_cell lines. Each line of that command stands alone in the timer's SDC.
set file [open $views/${design}_func.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $lines {^\s*set_driving_cell\s.*\\$}] >= 0} {
    error "$views/${design}_func.sdc continues a set_driving_cell line"
}
set model_sdc $view_checks/${design}_func_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The model reads its corner's SPEF, which must annotate every net that has a load. A repair cell can be left
# driving a net without one, and that net needs none.
set spef $views/${design}_rc[dict get $view_corners $corner rc].spef
with_output_to_variable messages {
    read_spef $spef
}
check_messages $messages $spef
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "$spef leaves drivers partly without parasitics, or the report was not read"
}
set unannotated [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $unannotated] != 2 * $count} {
    error "$count drivers without parasitics, but [expr {[llength $unannotated] / 2}] named"
}
foreach {line pin} $unannotated {
    if {[get_pins -quiet $pin] eq ""} {
        error "$spef has no parasitics for the net of port $pin"
    }
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        error "$spef has no parasitics for [get_full_name $net], which has loads"
    }
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
