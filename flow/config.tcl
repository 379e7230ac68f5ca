# PATHS
set flow_out $::env(FLOW_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design haramosh
set_thread_count $::env(THREADS)

# LIBRARIES
set sram_masters {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
# The technology, cell and pad LEFs are the flow platform's, which sign-off reads too; their top via rules
# carry other names than the kit's.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend cell_lefs $kit/sg13g2_sram/lef/$master.lef
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_script $platform_dir/setRC.tcl
set sdc_func constraints/func.sdc
set sdc_modes {func shift mbist}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; Metal5, TopMetal1 and TopMetal2 carry the supplies.
set signal_layers Metal2-Metal5
set max_signal_layer Metal5

# FLOORPLAN
# Die margin per side: seal ring 70, bond pad 70, pad cell 180 and 50 for the core ring.
set site CoreSite
set core_sites 3104                  ;# 1,489.92 um at 0.48
set core_rows 354                    ;# 1,338.12 um at 3.78
set die_margin 370.0
set pad_ring_offset 140.0
set bond_pad_master bondpad_70x70
set pad_corner_master sg13g2_Corner
set pad_filler_masters {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# Positions are in core coordinates. The stores form a column of three pairs, each pair facing a channel.
set macro_halo 20.0
set pin_edge_halo 10.0
set store_column_x 300.0
set store_column_y 68.04
set store_channel 100.0
set store_pair_gap 40.0
set phase_memory_x 767.04
set phase_memory_y 22.68
set counter_memory_x 787.2
set core_edge_clearance 20.0

# POWER GRID
set rail_width 0.44
set ring_width 10.0
set ring_spacing 4.0
set ring_core_offset 6.0
set strap_width 6.0
set strap_pitch 100.8
set strap_offset 25.2
set sram_strap_width 3.0
set sram_strap_pitch 15.12

# PLACEMENT
set place_density 0.62
set max_utilisation 0.70
set max_channel_density 0.70
set port_register_reach 100.0

# SCAN
set scan_chains 8
set scan_chain_tolerance 0.05
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_in_pads {
    u_pad_ds3_rdata0 u_pad_ds3_rdata1 u_pad_ds3_rdata2
    u_pad_ds3_los0 u_pad_ds3_los1 u_pad_ds3_los2
    u_pad_spi_csn u_pad_spi_mosi
}

# STAGE IO
proc stage_dir {stage} {
    set dir $::flow_out/$stage
    file mkdir $dir
    return $dir
}

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# A constraint that names nothing only warns, so any warning while reading stops the stage.
proc read_constraints {sdc} {
    with_output_to_variable messages {
        read_sdc $sdc
    }
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$sdc does not read cleanly"
    }
}

proc check_constraints {report} {
    with_output_to_variable messages {
        check_setup -verbose
    }
    set file [open $report w]
    puts -nonewline $file $messages
    close $file
    if {[string trim $messages] ne ""} {
        puts $messages
        error "check_setup finds unconstrained or unclocked pins, see $report"
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::flow_out/$stage/$::design.odb
    read_constraints $::sdc_func
    source $::rc_script
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$::design.odb
    write_def $dir/$::design.def
}
