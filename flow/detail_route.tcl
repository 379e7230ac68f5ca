source [file dirname [info script]]/config.tcl
set ::clock_tree_built 1
load_scenes groute
set_routing_layers -signal $signal_layers
set dir [stage_dir droute]
source [file dirname [info script]]/clock_trunk.tcl
set trunk [read_trunk_nets $flow_out/cts/trunk_nets.txt]
hold_trunk $trunk

# GUIDES
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $dir/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $dir/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Once the clock wires are routed, the SRAM inputs fall below their hold margin again (0.064 ns at the fast
# corner on the first route), so hold is repaired on extracted wires.
source $::env(ROUTE_REPAIR)
puts "after repair on extracted wires"
report_scenes
check_antennas -report_file $dir/antenna.rpt
drt::check_drc -output_file $dir/check_drc.rpt

# CHECKS
release_trunk
check_placement -verbose
check_macros
check_supplies $dir
save_stage droute
