source [file dirname [info script]]/config.tcl
set ::clock_tree_built 1
load_scenes cts
set_routing_layers -signal $signal_layers
set dir [stage_dir groute]
source [file dirname [info script]]/clock_trunk.tcl
set trunk [read_trunk_nets $flow_out/cts/trunk_nets.txt]
hold_trunk $trunk

# RESET NETS
source [file dirname [info script]]/reset_rule.tcl

# CAPACITY
# Metal2 and Metal3 are kept light, since crowding them slows the detailed router most.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $dir/congestion.rpt -verbose
trunk_estimate -global_routing
puts "after global route"
report_scenes

# REPAIR ON THE ROUTES
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_trunk_placement $trunk
global_route -congestion_report_file $dir/congestion.rpt -verbose
trunk_estimate -global_routing
puts "after repair"
report_scenes

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_trunk_placement $trunk
check_antennas -report_file $dir/antenna.rpt

# FILL
# Plain fill cells only, since the decap cells break M1.b.
filler_placement $fill_masters
global_connect
check_trunk_placement $trunk

# CHECKS
release_trunk
estimate_parasitics -global_routing
check_constraints $dir/check_setup.rpt
check_macros
check_supplies $dir
with_output_to_variable report {
    report_scenes
    report_tns
    report_tns -min
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $dir/global_route.rpt w]
puts -nonewline $file $report
close $file
puts $report
save_stage groute
