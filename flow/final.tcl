source [file dirname [info script]]/config.tcl
set ::clock_tree_built 1
read_db $flow_out/eco/$design.odb
set dir [stage_dir final]

# FINAL DATABASE
# The database and the DEF are written ahead of extraction, which drops the router's patches.
global_connect
save_stage final

# TRUNK WIRING
# The trunk's wiring must still be that of its own route, on which the tree was balanced.
source [file dirname [info script]]/clock_trunk.tcl
check_trunk_shapes [read_trunk_nets $flow_out/cts/trunk_nets.txt] $flow_out/cts/trunk_shapes.txt
write_verilog -remove_cells [concat $bond_pad_master $pad_corner_master $pad_filler_masters $fill_masters] \
    $dir/$design.v

# ROUTED PARASITICS
# The wires are extracted before any Liberty is read. With the libraries loaded, the extraction also counts the
# metal of the pad and bond pad pins into each port net (1.6 pF), which sign-off leaves out, and the buf_4 board
# driver then took 2 ns to charge it.
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/$design.spef

# ROUTED TIMING
# The report times the standard cells with the flow platform's Liberty, which sign-off reads. The kit's newer
# release, which the stages repair against, gives each input a capacitance range, and the timer loads late paths
# with the range's top. That left the worst path 0.12 ns slower here than at sign-off.
set slow_libs [lreplace $slow_libs 0 0 $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [lreplace $fast_libs 0 0 $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
read_scene_libraries
constrain_scenes
read_corner_spef $dir/$design.spef

# check_setup may print notes on the wire estimate, which are no findings.
with_output_to_variable messages {
    check_setup -verbose
}
regsub -all -line {^\[INFO [A-Z]+-[0-9]+\].*$} $messages {} unexpected
set file [open $dir/check_setup.rpt w]
puts -nonewline $file $messages
close $file
if {[string trim $unexpected] ne ""} {
    error "check_setup finds unconstrained or unclocked pins, see $dir/check_setup.rpt"
}
with_output_to_variable report {
    report_scenes
    report_tns
    report_tns -min
    foreach scene {slow fast shift_slow shift_fast} {
        puts "scene $scene"
        report_clock_latency -scenes $scene
        report_clock_skew -scenes $scene
    }
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end
    report_checks -path_delay max -scenes slow -group_path_count 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end
    report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $dir/final.rpt w]
puts -nonewline $file $report
close $file
puts $report
