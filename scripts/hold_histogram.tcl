source [file dirname [info script]]/../flow/config.tcl

# LAYOUT
set stage $::env(HOLD_STAGE)
set scene $::env(HOLD_SCENE)
set limit $::env(HOLD_LIMIT)
set report $::env(HOLD_REPORT)
set ::clock_tree_built 1
load_scenes $stage
set spef $flow_out/$stage/$design.spef
if {![file exists $spef]} {
    error "no extraction at $spef"
}
read_corner_spef $spef

# ENDPOINTS
# Every timed endpoint of the scene with its worst hold or removal slack, from one report in end format.
with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 4
}
set slacks {}
set below {}
foreach line [split $text \n] {
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
        continue
    }
    lappend slacks $slack
    if {$slack < $limit} {
        lappend below [list $slack $pin]
    }
}
if {[llength $slacks] == 0} {
    error "no endpoint read from the hold report of scene $scene"
}

# HISTOGRAM
set bins {0.00 0.02 0.04 0.06 0.08 0.10 0.15 0.20 0.30 0.50 1.00}
set file [open $report w]
puts $file "hold slack of $scene on $stage, [llength $slacks] endpoints, worst [tcl::mathfunc::min {*}$slacks] ns"
puts $file "from_ns to_ns endpoints"
set low -1e9
foreach high [concat $bins 1e9] {
    set count 0
    foreach slack $slacks {
        if {$slack >= $low && $slack < $high} {
            incr count
        }
    }
    puts $file [format "%s %s %d" [expr {$low < -1e8 ? "-" : $low}] [expr {$high > 1e8 ? "-" : $high}] $count]
    set low $high
}
puts $file "endpoints below $limit ns: [llength $below]"
foreach item [lsort -real -index 0 $below] {
    puts $file [format "%.4f %s" {*}$item]
}
close $file
puts "wrote $report"
