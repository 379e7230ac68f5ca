source [file dirname [info script]]/view_settings.tcl

# One session for each mode, on the hand-off netlist.
set mode $::env(VIEW_MODE)
foreach lib [view_libraries slow_1p08V_125C] {
    read_liberty $lib
}
read_technology
read_verilog $views/$design.v
link_design $design
read_constraints constraints/$mode.sdc
write_sdc -digits 6 $views/${design}_$mode.sdc
