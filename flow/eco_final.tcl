source [file dirname [info script]]/config.tcl
set ::clock_tree_built 1
set ::eco_final 1
source [file dirname [info script]]/eco_timing.tcl
set eco_out $::env(ECO_OUT)
set dir $eco_out/final
file mkdir $dir

# SPLICED DATABASE
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $eco_out/splice/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checks {}

# CELLS
# Names, masters, places and orientations against the start database, as the rewiring step listed them.
set file [open $eco_out/rewire/cells.txt]
set start {}
foreach line [split [string trim [read $file]] \n] {
    dict set start [lindex $line 0] [lrange $line 1 4]
}
close $file
set cell_faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $start $name]} {
        puts "added cell $name"
        incr cell_faults
    } elseif {[dict get $start $name] ne $now} {
        puts "cell $name was [dict get $start $name], is $now"
        incr cell_faults
    }
}
if {$cell_faults || [dict size $start] != [llength [$block getInsts]]} {
    error "the ECO changed cells: $cell_faults added or changed, [dict size $start] before and\
        [llength [$block getInsts]] after"
}
lappend checks "cells: [llength [$block getInsts]], none added, removed or moved"

# OPENS, SHORTS AND RULES
# Every net of the chip is checked, not only the changed ones, since the start wiring was clean too.
source [file dirname [info script]]/eco_wiring.tcl
lappend checks "wiring: 0 faults (opens, dead ends, rings) on all nets but $stub_ends dead ends on stubs"
drt::check_drc -output_file $dir/check_drc.rpt
if {[file size $dir/check_drc.rpt] != 0} {
    error "the router's rule check finds violations, see $dir/check_drc.rpt"
}
lappend checks "router rule check: 0 violations, shorts included, on the whole chip"

set changed {}
set file [open $eco_out/rewire/changed_nets.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line " "] net_name length
    dict set changed $net_name $length
}
close $file
set antennas 0
foreach net_name [dict keys $changed] {
    incr antennas [check_antennas -net $net_name]
}
if {$antennas} {
    error "$antennas antenna violations on the changed nets"
}
lappend checks "antennas: 0 violations on the [dict size $changed] changed nets"

# ADDED WIRE
set lengths {}
set total 0
foreach net_name [lsort [dict keys $changed]] {
    set wire [[$block findNet $net_name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set added [expr {$length - [dict get $changed $net_name]}]
    incr total $added
    lappend lengths [format "  %-32s %9.2f %9.2f %+9.2f" $net_name [expr {[dict get $changed $net_name] / double($dbu)}] \
        [expr {$length / double($dbu)}] [expr {$added / double($dbu)}]]
}
lappend lengths [format "  %-32s %29s %+9.2f" total "" [expr {$total / double($dbu)}]]
set file [open $dir/checks.rpt w]
puts $file [join $checks \n]
puts $file ""
puts $file "WIRE PER CHANGED NET (um: start, ECO, added)"
puts $file [join $lengths \n]
close $file

# FINAL DATABASE
# As in the final stage of the flow: database and DEF ahead of extraction, then the netlist without the
# physical cells.
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog -remove_cells [concat $bond_pad_master $pad_corner_master $pad_filler_masters $fill_masters] \
    $dir/$design.v

# ROUTED PARASITICS AND TIMING
# Extraction comes before any Liberty is read, and the standard cells are timed with the flow platform's
# Liberty, for the reasons given in the final stage.
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/$design.spef
set slow_libs [lreplace $slow_libs 0 0 $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [lreplace $fast_libs 0 0 $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
read_scene_libraries
constrain_scenes
read_corner_spef $dir/$design.spef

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
    foreach net_name [dict keys $changed] {
        if {[string match eco_* $net_name]} {
            report_checks -path_delay max -scenes slow -through [get_nets $net_name]
            report_checks -path_delay min -scenes fast -through [get_nets $net_name]
        }
    }
}
set file [open $dir/final.rpt w]
puts -nonewline $file $report
close $file
eco_timing_table $dir/timing.txt $eco_out/rewire/changed_nets.txt $eco_out/rewire/pins.txt
