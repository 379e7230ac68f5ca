source [file dirname [info script]]/config.tcl
set ::clock_tree_built 1
load_scenes droute
set_routing_layers -signal $signal_layers
set dir [stage_dir eco]
source [file dirname [info script]]/clock_trunk.tcl
set trunk [read_trunk_nets $flow_out/cts/trunk_nets.txt]
hold_trunk $trunk

proc hold_buffer_count {} {
    set count 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return [list $count $area]
}

proc report_hold {title file} {
    lassign [hold_buffer_count] count area
    with_output_to_variable text {
        puts "$title"
        puts [format "hold buffers %d, %.1f um2" $count $area]
        report_scenes
        foreach scene {fast shift_fast mbist_fast slow} {
            report_checks -path_delay min -scenes $scene -group_path_count 10 -format end
        }
        report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 4
        report_tns -min
    }
    puts $file $text
    puts $text
}

# WIRES AS SIGN-OFF TIMES THEM
# The routed wires are extracted once and each corner reads them with its own capacitance factor.
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/routed.spef
read_corner_spef $dir/routed.spef
set report [open $dir/hold_eco.rpt w]
report_hold "before the repair" $report
set before [hold_buffer_count]

# HOLD, SLEW AND LOAD REPAIR
# Only the new and resized cells may move, so the routes of the rest stay as they are.
remove_fillers
global_route -start_incremental
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst [[$inst getMaster] getName]
    }
}
# Slew and load are repaired here too, on the routed wires. A repair buffer that the detailed route left
# driving 0.15 pF gave the BIST data pins of es5 0.66 ns of slew at the slow corner, above the SRAM view's
# limit of 0.595 ns, in the first layout with the clk trunk.
with_output_to_variable slew_before {
    report_check_types -max_slew -max_capacitance -violators
}
puts $report "slew and load violators before the repair"
puts $report $slew_before
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
set held {}
foreach {inst master} $placed {
    if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_trunk_placement $trunk
global_route -end_incremental

# FILL AND ROUTE
filler_placement $fill_masters
global_connect
check_trunk_placement $trunk
detailed_route -output_drc $dir/route_drc.rpt -verbose 1
check_antennas -report_file $dir/antenna.rpt
drt::check_drc -output_file $dir/check_drc.rpt

# TIMING AFTER THE REPAIR
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/repaired.spef
read_corner_spef $dir/repaired.spef
report_hold "after the repair" $report
with_output_to_variable close_ends {
    report_checks -path_delay min -scenes {fast shift_fast mbist_fast} -slack_max 0.1 -group_path_count 100000 \
        -format end
}
puts $report "ends under 0.1 ns of hold slack at the fast corner"
puts $report $close_ends
with_output_to_variable slew_after {
    report_check_types -max_slew -max_capacitance -violators
}
puts $report "slew and load violators after the repair"
puts $report $slew_after
lassign $before count_before area_before
lassign [hold_buffer_count] count_after area_after
puts $report [format "added %d hold buffers, %.1f um2" [expr {$count_after - $count_before}] \
    [expr {$area_after - $area_before}]]
close $report
file delete $dir/routed.spef $dir/routed.slow.spef $dir/routed.fast.spef
file delete $dir/repaired.spef $dir/repaired.slow.spef $dir/repaired.fast.spef

# CHECKS
release_trunk
check_placement -verbose
check_macros
check_supplies $dir
save_stage eco
