source [file dirname [info script]]/config.tcl
load_scenes dplace
set_routing_layers -signal $signal_layers
set dir [stage_dir cts]

# CLOCK TREES
# The tree is built in the first mode, where the test clock muxes pass the line, bus and SPI clocks. In shift
# mode the same muxes hang these trees under clk.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$::env(CTS_ARGS)
estimate_parasitics -placement
puts "after the tree"
report_scenes

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
puts "port budgets on the tree"
report_scenes

# SCAN CHAINS BY LEAF
source [file dirname [info script]]/scan_leaf.tcl
restitch_by_leaf

# PHASE MEMORY PORT A
set load_pin $phase_memory_skew_pin
set delay_buffers {}
for {set stage 0} {$stage < $phase_memory_skew_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $phase_memory_skew_cell -load_pins $load_pin \
        -buffer_name ph_a_clk_delay -net_name ph_a_clk]
    lappend delay_buffers $buffer
    set load_pin [$buffer getName]/A
}
# Repairs would otherwise take the delay out again.
foreach buffer $delay_buffers {
    set_dont_touch $buffer
}
estimate_parasitics -placement
report_clock_latency -clocks clk

# SETUP
repair_design
repair_timing -setup
puts "after setup repair"
report_scenes

# HOLD
repair_timing -hold -hold_margin $hold_margin
puts "after hold repair"
report_scenes

# LEGALISATION
detailed_placement
check_placement -verbose

# CHECKS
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
