lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first file sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the process rather than a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads would otherwise serve as buffers. Scan flops are swapped in after the floorplan, and the clock gates and
# the hold cell are only placed by the RTL.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the layout can be checked against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top haramosh -define SYNTHESIS=1 -ignore_assertions {*}$rtl_files
link_design haramosh
read_sdc -read_dir /opt/signoff $sdc_file

# High effort builds twice and keeps the smaller netlist: on the 1.5 RTL 1.1% less standard-cell area for half a
# minute more.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/haramosh.v

# REPORTS
report_cell_usage > $out_dir/cells.rpt

# Logic cells leave out buffers, ties, pads and memories, as the cell budget counts them.
set counts [dict create logic 0 buffers 0 ties 0 pads 0 memories 0]
set file [open $out_dir/cells.rpt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+((?:sg13g2|RM)_\S+)$} $line -> count cell]} continue
    switch -glob $cell {
        sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
        sg13g2_IOPad* { dict incr counts pads $count }
        RM_IHPSG13_* { dict incr counts memories $count }
        default { dict incr counts logic $count }
    }
}
close $file
set file [open $out_dir/logic_cells.rpt w]
dict for {kind count} $counts {
    puts $file "$kind $count"
}
close $file
puts "logic cells [dict get $counts logic] (buffers [dict get $counts buffers], ties [dict get $counts ties])"
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
