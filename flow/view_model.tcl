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

read_spef $views/${design}_rc[dict get $view_corners $corner rc].spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
