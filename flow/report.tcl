source [file dirname [info script]]/config.tcl

# One session for each mode, since constraints of two modes don't mix.
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_libraries
read_db $flow_out/$stage/$design.odb
read_constraints constraints/$mode.sdc
source $rc_script
estimate_parasitics -placement

set dir [stage_dir reports]
check_constraints $dir/$stage.$mode.check_setup.rpt
with_output_to_variable timing {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $dir/$stage.$mode.timing.rpt w]
puts -nonewline $file $timing
close $file

# PHASE MEMORY PATHS
# The read-modify-write of the smoother starts at the phase memory's read data and ends at its write data,
# through the bypass mux, or at the bypass operand registers.
set phase_memory u_core.u_ph.u_mem
set read_data [get_pins $phase_memory/B_DOUT*]
set operands [get_pins -of_objects [get_cells u_core.u_smoother.operand_*] -filter "direction == input"]
with_output_to_variable paths {
    puts "read data to write data"
    report_checks -path_delay max -through $read_data -to [get_pins $phase_memory/A_DIN*] -format end \
        -group_path_count 5
    puts "read data to bypass operand registers"
    report_checks -path_delay max -through $read_data -to $operands -format end -group_path_count 5
    report_checks -path_delay max -through $read_data -to [get_pins $phase_memory/A_DIN*]
    report_checks -path_delay max -through $read_data -to $operands
}
set file [open $dir/$stage.$mode.phase_memory.rpt w]
puts -nonewline $file $paths
close $file
