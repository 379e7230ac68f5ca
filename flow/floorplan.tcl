source [file dirname [info script]]/config.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries
read_verilog $flow_out/synth/$design.v
link_design $design
read_constraints $sdc_func
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE AND CORE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Rows start on the site grid of the die, so each margin is rounded up to it.
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "die margin %.2f um: seal ring band %.2f, bond pad %.2f, pad cell %.2f, core ring gap %.2f" \
    $die_margin $seal_ring_band $bond_pad_depth $pad_cell_depth $core_ring_gap]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
# Pads are listed in ring order: north and south west to east, east and west north to south.
set pad_sides {
    IO_WEST {
        ds3_rclk0 ds3_rdata0 ds3_los0 iovdd_w0 vdd_w0 vss_w0 iovss_w0
        ds3_rclk1 ds3_rdata1 ds3_los1 vdd_w1 vss_w1 iovdd_w1
        ds3_rclk2 ds3_rdata2 ds3_los2
    }
    IO_NORTH {
        scan_en test_mode vdd_n0 vss_n0 rst_n iovdd_n0 clk iovss_n0
        cnt_strobe irq_n vdd_n1 vss_n1 spi_sck spi_csn spi_mosi spi_miso
    }
    IO_EAST {
        add_data7 add_data6 add_data5 add_data4 add_par add_pl add_aclk add_mark
        add_v1 add_data3 add_data2 add_data1 add_data0 iovss_e0 iovdd_e0 iovss_e1
    }
    IO_SOUTH {
        vdd_s0 vss_s0 iovdd_s0 iovss_s0 vdd_s1 vss_s1 iovdd_s1 iovss_s1
        vdd_s2 vss_s2 iovdd_s2 iovss_s2 vdd_s3 vss_s3 iovdd_s3 iovss_s3
    }
}

# The platform's pad LEF has no corner site, so one is made to the corner cell's size.
set corner_size [expr {[[[ord::get_db] findMaster $pad_corner_master] getHeight] / double($dbu)}]
make_fake_io_site -name pad_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $pad_ring_offset

# Pads are spread evenly, so that every pair is parted by a filler.
foreach {row names} $pad_sides {
    set along [expr {$row in {IO_NORTH IO_SOUTH} ? $die_width : $die_height}]
    set start [expr {$pad_ring_offset + $corner_size}]
    set pitch [expr {($along - 2 * $start) / [llength $names]}]
    if {$row in {IO_WEST IO_EAST}} {
        set names [lreverse $names]
    }
    set index 0
    foreach name $names {
        set inst [$block findInst u_pad_$name.u_io]
        if {$inst eq "NULL"} {
            error "pad u_pad_$name is not in the netlist"
        }
        set pad_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set location [expr {$start + round(($index + 0.5) * $pitch - $pad_width / 2)}]
        place_pad -row $row -location $location u_pad_$name.u_io
        incr index
    }
}

place_corners $pad_corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_filler_masters
}
connect_by_abutment

# The bond pad sits outside the pad cell, centred over the pad pin that spans the middle of the cell's outer edge.
set pad_cells {}
set pad_widths {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
        lappend pad_widths [[$inst getMaster] getWidth]
    }
}
if {[llength [lsort -unique $pad_widths]] != 1} {
    error "pad cells of widths [lsort -unique $pad_widths] share one bond pad offset"
}
set bond_pad [[ord::get_db] findMaster $bond_pad_master]
set bond_offset [list [expr {([lindex $pad_widths 0] - [$bond_pad getWidth]) / 2.0 / $dbu}] \
    [expr {-[$bond_pad getHeight] / double($dbu)}]]
place_bondpad -bond $bond_pad_master -offset $bond_offset $pad_cells

# Ports are drawn on Metal5 over each pad's pad pin, since no signal may lie above Metal5. The bond pad above
# them is part of the pad, not of the net's wiring.
set port_layer [[ord::get_db_tech] findLayer $max_signal_layer]
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm pad]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set box [$pin getBBox]
    foreach port [[$pin getNet] getBTerms] {
        foreach shape [$port getBPins] {
            odb::dbBPin_destroy $shape
        }
        set shape [odb::dbBPin_create $port]
        odb::dbBox_create $shape $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $shape setPlacementStatus FIRM
    }
}
remove_io_rows
global_connect

# MACROS
proc find_macros {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_in_core {name x y orientation} {
    set inst [$::block findInst $name]
    set core [$::block getCoreArea]
    set dbu [$::block getDbUnitsPerMicron]
    set x [expr {[$core xMin] / double($dbu) + $x}]
    set y [expr {[$core yMin] / double($dbu) + $y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Each pair faces its channel: the upper store is R0 with pins down, the lower MX with pins up.
set stores [find_macros RM_IHPSG13_2P_256x16_c2_bm_bist]
if {[llength $stores] != 6} {
    error "expected 6 elastic stores, found [llength $stores]"
}

proc rows_up {length} {
    expr {ceil($length / $::row_height - 1e-6) * $::row_height}
}

proc sites_up {length} {
    expr {ceil($length / $::site_width - 1e-6) * $::site_width}
}

set store_master [[$block findInst [lindex $stores 0]] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set pair_span [expr {[rows_up [expr {$store_height + $store_channel}]] + $store_height}]
set pair_pitch [rows_up [expr {$pair_span + $store_pair_gap}]]
set column_height [expr {2 * $pair_pitch + $pair_span}]
set store_column_x [sites_up [expr {$port_band_width + $macro_halo}]]
set store_column_y [expr {round(($core_height - $column_height) / 2 / $row_height) * $row_height}]
if {$store_column_y < $core_edge_clearance} {
    error [format "the %.2f um store column does not fit a core of %.2f um" $column_height $core_height]
}
puts [format "store column %.2f um tall at %.2f %.2f, %.2f um below and %.2f um above it" $column_height \
    $store_column_x $store_column_y $store_column_y [expr {$core_height - $store_column_y - $column_height}]]
foreach {upper lower} $stores pair {2 1 0} {
    set lower_y [expr {$store_column_y + $pair * $pair_pitch}]
    set upper_y [expr {$lower_y + [rows_up [expr {$store_height + $store_channel}]]}]
    place_in_core $lower $store_column_x $lower_y MX
    place_in_core $upper $store_column_x $upper_y R0
}
set column_east [expr {$store_column_x + $store_width}]

set phase_memory [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set phase_memory_x [sites_up [expr {$column_east + $phase_memory_gap}]]
place_in_core $phase_memory $phase_memory_x [rows_up $core_edge_clearance] MX

set counter_memory [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist]
set counter_height [expr {[[[$block findInst $counter_memory] getMaster] getHeight] / double($dbu)}]
set counter_x [sites_up [expr {$column_east + $counter_memory_gap}]]
set counter_y [expr {floor(($core_height - $core_edge_clearance - $counter_height) / $row_height) * $row_height}]
place_in_core $counter_memory $counter_x $counter_y R0

# HALOS
# Rows stop 20 um from the side edges and 10 um from the top and bottom edges; a hard blockage widens the
# edge away from the pins to 20 um as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_halo
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMax] / double($dbu)}]
        set y1 [expr {$y0 + $macro_halo}]
    } else {
        set y1 [expr {[$box yMin] / double($dbu)}]
        set y0 [expr {$y1 - $macro_halo}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# The placer fills the store channels with logic that has no business at the pins. A soft blockage over the
# middle of each channel keeps global placement out of it, while the rows next to the pins stay open for the
# capture registers and BIST capture banks, and repair and hold cells may still go anywhere. A partial blockage
# (-max_density 50 or 65) emptied the middle just as well but left the store write addresses 2.2 ns short.
set store_boxes [lsort -integer -index 1 [lmap name $stores {
    set box [[$block findInst $name] getBBox]
    list $box [$box yMin]
}]]
foreach lower [lrange $store_boxes 0 end-1] upper [lrange $store_boxes 1 end] {
    set lower_box [lindex $lower 0]
    set upper_box [lindex $upper 0]
    set margin [expr {$pin_edge_halo + $capture_rows * $row_height}]
    set y0 [expr {[$lower_box yMax] / double($dbu) + $margin}]
    set y1 [expr {[$upper_box yMin] / double($dbu) - $margin}]
    if {$y1 <= $y0} continue
    create_blockage -region [list [expr {[$lower_box xMin] / double($dbu)}] $y0 \
        [expr {[$lower_box xMax] / double($dbu)}] $y1] -soft
}

# MACRO RULES
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-28s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
check_macros

set_routing_layers -signal $signal_layers
check_constraints [stage_dir floorplan]/check_setup.rpt
save_stage floorplan
