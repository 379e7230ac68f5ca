source [file dirname [info script]]/config.tcl
load_stage scan
global_connect

# CORE GRID
# The ring lies in the gap between the pad cells and the core and is fed by the pads' own rails. TopMetal1 runs
# upright and TopMetal2 across, and both reach the ring.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The memories bring VDD!, VDDARRAY! and VSS! out as upright Metal4 bars. Metal5 straps cross each memory over
# its full height and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
set dir [stage_dir pdn]
check_constraints $dir/check_setup.rpt
check_macros
check_supplies $dir -floorplanning

save_stage pdn
