# PATHS
set flow_out $::env(FLOW_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design haramosh
set_thread_count $::env(THREADS)

# LEF SIZES
# Gives the SIZE of a macro or site of a LEF file as {width height} in um.
proc lef_size {lef name} {
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*(?:MACRO|SITE)\s+(\S+)\s*$} $line -> found]} {
            set inside [expr {$found eq $name}]
        } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            return [list $width $height]
        }
    }
    error "$lef gives no size for $name"
}

# KIT RULES
# Gives a rule value from the values file of the kit's DRC deck.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

proc kit_rule {name} {
    set file [open $::kit_rules]
    set text [read $file]
    close $file
    if {![regexp [format {"%s"\s*:\s*([0-9.]+)} $name] $text -> value]} {
        error "$::kit_rules gives no value for $name"
    }
    return $value
}

# LIBRARIES
set sram_masters {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
# The technology, cell and pad LEFs are the flow platform's, which sign-off reads too; their top via rules
# carry other names than the kit's.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set io_lef $platform_dir/lef/sg13g2_io.lef
set bond_pad_lef $platform_dir/lef/bondpad_70x70.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $io_lef $bond_pad_lef]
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
# The core starts at 56% utilisation of the scan netlist's standard cells and the SRAMs. The height is 397 rows,
# which leaves 147.42 um below and 146.53 um above the 1,206.71 um store column for the store controllers at its
# ends and for the west-east routes that cannot cross the SRAMs below Metal5. The width follows from the area,
# rounded to whole sites. scripts/size_outline.py gives both settings from the floorplan check's report. The
# outline below is that of the RTL frozen for 1.6 (891,400 um2 of cells beside 490,878 um2 of SRAMs). At 56.0% it
# would be 3,427 sites wide. It is drawn at 3,415 sites, 56.2%, so that a small change of the synthesis netlist
# leaves the start inside the 56.0 to 56.5% that the floorplan check holds.
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_sites 3415                  ;# 1,639.20 um
set core_rows 397                    ;# 1,500.66 um
# The spare grid count of a candidate outline (make spare-grid) replaces the outline by a width in um and a row
# count, and only in a build folder of its own, because the floorplan check holds a real build to the lines above.
if {[info exists ::env(SPARE_GRID_OUTLINE)]} {
    if {[file normalize $flow_out] eq [file normalize build/flow]} {
        error "a candidate outline must not be drawn in build/flow"
    }
    lassign $::env(SPARE_GRID_OUTLINE) candidate_width core_rows
    set core_sites [expr {int(ceil($candidate_width / $site_width - 1e-6))}]
}
set start_utilisation 0.56
set bond_pad_master bondpad_70x70
set pad_corner_master sg13g2_Corner
set pad_filler_masters {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# Positions are in core coordinates and follow from the outline. The stores form a column of three pairs, each
# pair facing a channel. The port band in front of the column holds the three ports, about 28% of the placed
# cells, at the core's average row fill, so its width follows the ports and not the outline. The column stands
# one halo east of that band and is centred in height to the nearest row. The phase memory keeps its distance
# from the column's east edge and stands on the lowest rows clear of the core edge. The counter memory stands
# 127 um east of the column, because below Metal5 the band above the column reaches the east band only through
# that gap, and the memory's own pins open into it. At 67 um the gap overflowed in global routing.
set macro_halo 20.0
set pin_edge_halo 10.0
set port_band_width 380.0
set store_channel 100.0
set store_pair_gap 40.0
set phase_memory_gap 47.0              ;# from the column's east edge
set counter_memory_gap 127.0           ;# from the column's east edge
set core_edge_clearance 20.0

# POWER GRID
# The VDD and VSS rings are 10 um wide and run side by side along each core edge, so they keep the 5 um that the
# kit's recommended rule TM2.bR asks between TopMetal2 lines wider than 5 um over a run of more than 50 um.
set rail_width 0.44
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set strap_width 6.0
set strap_pitch 100.8
set strap_offset 25.2
set sram_strap_width 3.0
set sram_strap_pitch 15.12

# DIE MARGIN
# From the die edge inward each side holds the seal ring band, the bond pads, the pad cells and the gap for the
# core ring. The kit's seal ring script puts the ring's EdgeSeal boundary on the die edge, and its innermost
# shapes end 36.4 um inside it (a 25 um boundary box, the 4.2 um Passiv ring, a 3 um gap and the 4.2 um ring of
# Activ, metals and vias). The band adds the kit's recommended space from a bond pad to EdgeSeal (Pad.dR, 25 um)
# rather than its minimum (Pad.d, 7.5 um). Both rules belong to the kit's extra DRC rules, which the main sign-off
# configuration leaves out and the extra-rule configuration runs on the final GDS. They measure from the pad's
# passivation opening, inside the bond pad, to the ring's Activ. The pad cells and bond pads take their depth
# from their LEFs, and the gap holds the VDD and VSS rings. The 19 um between the outer ring and the pad cells
# carries the straps from the pads' own rails to the ring and makes the gap for the core ring 50 um. The inner
# ring stands 6 um off the core and 4.2 um from the easternmost TopMetal1 strap; 5 um off the core, the grid
# generator leaves that strap out.
set seal_ring_inner 36.4
set pad_seal_space [kit_rule Pad_dR]
set seal_ring_band [expr {$seal_ring_inner + $pad_seal_space}]
set bond_pad_depth [lindex [lef_size $bond_pad_lef $bond_pad_master] 1]
set pad_cell_depth [lindex [lef_size $io_lef sg13g2_ioSite] 1]
set ring_pad_clearance 19.0
set core_ring_gap [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing + $ring_pad_clearance}]
set pad_ring_offset [expr {$seal_ring_band + $bond_pad_depth}]
set die_margin [expr {$pad_ring_offset + $pad_cell_depth + $core_ring_gap}]

# PLACEMENT
# Placement and repair add about 5% to the scan netlist's cell area, which takes the core from 56% to about
# 58%. The limit of 60% leaves room for about 5% more. The start lies between 56.0 and 56.5%, and a netlist that
# leaves that window fails the floorplan check until the outline is derived again.
set place_density 0.62
set start_utilisation_tolerance 0.005
set max_utilisation 0.60
set max_channel_density 0.70
set port_register_reach 100.0
set capture_register_reach 30.0
set capture_rows 4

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

# NETLIST EDITS
# The spare registers are dont_touch, so that no repair takes them apart, and the database refuses to move a pin of
# such a cell. Stitching and the clock tree lift the mark only while the pin moves.
proc reconnect_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# STAGE CHECKS
# Every stage from the floorplan on ends with these, so that an illegal macro or a cut supply stops the build
# where it arose.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round($::site_width * $dbu)}]
    set row [expr {round($::row_height * $dbu)}]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "$name is placed [$inst getOrient]; only R0 and MX are allowed"
        }
        lassign [$inst getLocation] x y
        if {($x - [$core xMin]) % $site != 0 || ($y - [$core yMin]) % $row != 0} {
            error [format "%s at %.3f %.3f is off the site and row grid" $name [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}]]
        }
        set clearance [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin],
            [$core xMax] - [$box xMax], [$core yMax] - [$box yMax]) / double($dbu)}]
        if {$clearance < $::core_edge_clearance} {
            error [format "%s lies %.2f um from the core edge" $name $clearance]
        }
        foreach other $placed {
            lassign $other other_name x0 y0 x1 y1
            set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1) / double($dbu)}]
            set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1) / double($dbu)}]
            if {max($gap_x, $gap_y) < $::macro_halo} {
                error [format "%s and %s are %.2f um apart" $name $other_name [expr {max($gap_x, $gap_y)}]]
            }
        }
        lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $placed] != 8} {
        error "[llength $placed] SRAMs placed, 8 expected"
    }
}

proc check_supplies {report_dir args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $report_dir/$net.grid.rpt {*}$args
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
            }
        }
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

# CORNERS
# The SRAMs ship no fast view at -40 C, so their -55 C view stands in at the fast corner.
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The tree builder
# spaces its own buffers: a buffer distance of 160 um gave 40 levels and 5.1 ns of insertion on clk, against
# 11 levels and 2.6 ns without one.
set cts_cluster_size 8

# USEFUL SKEW
# Port A of the phase memory is clocked after port B, which gives the read-modify-write from B_DOUT to A_DIN
# more of the period. Port A's inputs get their hold back from the hold repair. With three stages the loop
# ended at +0.15 ns at the slow corner in the first 1.5 layouts, where a delay cell of the hold repair sat on
# A_DIN[27]; the fourth stage gives it about 0.1 ns more.
set phase_memory_skew_pin u_core.u_ph.u_mem/A_CLK
set phase_memory_skew_cell sg13g2_buf_2
set phase_memory_skew_stages 4

# HOLD
# With the clocks propagated and each corner on sign-off's RC, the flow's hold slack follows sign-off's within
# a few ps. Before routing, hold is repaired only where it fails, since the wires still to come add delay to
# most short paths. With a margin of 0.05 ns there the 1.5 layout had 233 hold cells (2,219 um2), with the
# margin left to the routed repair 148 (1,597 um2). The routed repair aims at 0.03 ns.
set hold_margin 0.0

set eco_hold_margin 0.03

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# MULTI-CORNER SESSION
# Every mode is timed at the slow and the fast corner in one session. The corners' own scenes, slow and fast,
# belong to the first mode (func), and the other modes get a scene for each corner.
proc load_scenes {stage} {
    read_scene_libraries
    read_db $::flow_out/$stage/$::design.odb
    constrain_scenes
}

proc read_scene_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc constrain_scenes {} {
    # The scenes must exist before the constraints are read, since the port budgets are taken in every scene.
    set_mode func
    foreach mode {shift mbist} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_scene slow
    read_mode_constraints
    set_scene slow
    source $::rc_script
    set_corner_rc
}

# RC CORNERS
# Sign-off times the slow corner at maximum and the fast corner at minimum RC, which for this kit are the
# nominal capacitance times 1.12 and 0.88. The estimates follow suit, and the extracted wires get the same
# factors in the SPEF that each corner reads.
set rc_scale {slow 1.12 fast 0.88}

proc scene_rc_scale {scene} {
    foreach {corner scale} $::rc_scale {
        if {[string match *$corner $scene]} {
            return $scale
        }
    }
    error "scene $scene belongs to no RC corner"
}

proc set_corner_rc {} {
    set file [open $::rc_script]
    set lines [split [read $file] \n]
    close $file
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set scale [scene_rc_scale $scene]
        set layers 0
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
                set_layer_rc -corner $scene -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
                incr layers
            } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
                set_wire_rc -corner $scene -$kind -resistance $res -capacitance [expr {$cap * $scale}]
            }
        }
        if {$layers < 5} {
            error "$::rc_script gives $layers routing layers, 5 expected"
        }
    }
}

# VIA RESISTANCE
# The database keeps the platform's estimate of 2 ohm a cut, and the extraction rules hold no via resistance, so
# each cut takes the technology LEF's value again before an extraction, as at sign-off.
proc set_cut_resistance {} {
    set file [open $::tech_lef]
    set lines [split [read $file] \n]
    close $file
    set layer ""
    set cuts 0
    foreach line $lines {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr cuts
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    if {$cuts < 7} {
        error "$::tech_lef gives $cuts cut resistances, 7 expected"
    }
}

proc read_corner_spef {spef} {
    foreach {corner scale} $::rc_scale {
        set scaled [file rootname $spef].$corner.spef
        set in [open $spef]
        set out [open $scaled w]
        set found 0
        while {[gets $in line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                set found 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$found} {
            error "$spef has no C_UNIT line of 1 PF to scale"
        }
    }
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {corner scale} $::rc_scale {
            if {[string match *$corner $scene]} {
                read_spef -corner $scene [file rootname $spef].$corner.spef
            }
        }
    }
}

proc read_mode_constraints {} {
    foreach mode $::sdc_modes {
        with_output_to_variable messages {
            read_sdc -mode $mode constraints/$mode.sdc
        }
        puts -nonewline $messages
        # The router's notes on modes of several scenes name no constraint, so they are passed over.
        set checked $messages
        foreach id $::env(LAYOUT_SCENE_WARNINGS) {
            regsub -all -line "^\\\[WARNING $id\\\].*\$" $checked {} checked
        }
        if {[regexp {WARNING|ERROR} $checked]} {
            error "constraints/$mode.sdc does not read cleanly"
        }
    }
}

proc report_scenes {} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -scenes $scene -path_delay $delay -format slack_only
            }
            set slacks [regexp -all -inline -line {\S+\s+-?[0-9.]+$} $text]
            set worst [tcl::mathfunc::min {*}[lmap line $slacks {lindex $line 1}]]
            puts [format "scene %-12s %s slack %.3f" $scene $delay $worst]
        }
    }
}
