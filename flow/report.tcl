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
