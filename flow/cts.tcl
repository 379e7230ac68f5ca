source [file dirname [info script]]/config.tcl
load_scenes dplace
set_routing_layers -signal $signal_layers
set dir [stage_dir cts]

# CLOCK TREES
# The tree is built in the first mode, where the test clock muxes pass the line, bus and SPI clocks. In shift
# mode the same muxes hang these trees under clk.
source [file dirname [info script]]/clock_tree.tcl
puts "after the tree"
report_scenes

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_mode_constraints
proc tree_parasitics {} {
    estimate_parasitics -placement
    read_corner_spef $::flow_out/cts/trunk.spef
}
tree_parasitics
puts "port budgets on the tree"
report_scenes

# SCAN CHAINS BY LEAF
source [file dirname [info script]]/scan_leaf.tcl
restitch_by_leaf

# SRAM HOLD AGAINST THE TAPS
# Before any repair, each SRAM input's worst hold path at the fast corner gives the view's hold requirement and
# the lead of the launching register's clock over the SRAM clock (the timer's clock skew of the check, so it
# holds the reconvergence credit and the hold uncertainty). Pins are grouped by SRAM and pin name.
set rows {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *CLK $pin_name] || [string match *DLY $pin_name]} continue
        set path_ends [find_timing_paths -path_delay min -to $pin -scenes {fast mbist_fast} -group_path_count 1]
        if {![llength $path_ends]} continue
        set path_end [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0]
        regsub {\[\d+\]$} $pin_name {} class
        dict lappend rows [list [get_full_name $inst] $class] [list [sta::time_sta_ui [$path_end slack]] \
            [sta::time_sta_ui [$path_end margin]] [sta::time_sta_ui [$path_end clk_skew]]]
    }
}
set report [open $dir/sram_hold.rpt w]
puts $report "sram pin pins worst_slack hold_max lead_min lead_max"
dict for {key values} $rows {
    set slacks [lmap value $values {lindex $value 0}]
    set holds [lmap value $values {lindex $value 1}]
    set leads [lmap value $values {lindex $value 2}]
    puts $report [format "%s %s %d %.3f %.3f %.3f %.3f" {*}$key [llength $values] [tcl::mathfunc::min {*}$slacks] \
        [tcl::mathfunc::max {*}$holds] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
close $report

# SETUP
# The trunk keeps its wiring, and its rule is taken off while the repairs run.
trunk_rule_off $trunk
repair_design
repair_timing -setup
puts "after setup repair"
report_scenes

# HOLD
repair_timing -hold -hold_margin $hold_margin
trunk_rule_on $trunk
puts "after hold repair"
report_scenes

# LEGALISATION
detailed_placement
check_placement -verbose

# CHECKS
# The check counts nets without parasitics, which a partial SPEF leaves, so the checks run on the estimate alone.
estimate_parasitics -placement
check_constraints $dir/check_setup.rpt
check_macros
check_supplies $dir
with_output_to_variable report {
    report_scenes
    report_tns
    report_tns -min
    foreach scene {slow fast shift_slow shift_fast} {
        puts "scene $scene"
        report_clock_latency -scenes $scene
        report_clock_skew -scenes $scene
        report_clock_skew -hold -scenes $scene
    }
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end
    report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $dir/cts.rpt w]
puts -nonewline $file $report
close $file
puts $report
save_stage cts
