source [file dirname [info script]]/config.tcl
load_stage fanout
set_routing_layers -signal $signal_layers

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
set dir [stage_dir dplace]
check_constraints $dir/check_setup.rpt
check_macros
check_supplies $dir
report_worst_slack -max
report_tns

# The netlist for the equivalence check leaves out the cells that have no logic.
write_verilog -remove_cells [concat $bond_pad_master $pad_corner_master $pad_filler_masters] $dir/$design.v
save_stage dplace
