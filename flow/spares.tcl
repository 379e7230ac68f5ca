# SPARE CELLS
# Each cluster holds the gates that a metal-only fix is likely to need and one spare register. The gate
# inputs are tied low and their outputs stay open. The register keeps its clock and reset from synthesis, so
# that the clock tree, the reset trees and the scan chains take it like every other register. Only its data
# input moves to the cluster's tie.
set spare_masters {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8                  ;# Liberty's default_max_fanout
set spare_pitch 180.0
# Clusters keep out of the SRAM halos and the capture rows in front of their pins, and out of the bands at the
# core edge where the port registers are set down.
set spare_macro_clearance [expr {$macro_halo + $capture_rows * $row_height}]
set spare_edge_clearance 30.0

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# KEEP-OUTS
set keep_outs {}
set margin [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
# The soft blockages in the store channels only steer global placement, so a cluster may stand there.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edge [expr {round($spare_edge_clearance * $dbu)}]
set inner [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
    [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]

# Gives the free spans of a row, each as a list of x ranges, once the keep-outs are taken out.
proc free_spans {row} {
    set box [$row getBBox]
    lassign $::inner x0 y0 x1 y1
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
        return {}
    }
    set spans [list [list [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}]]]
    foreach keep $::keep_outs {
        lassign $keep kx0 ky0 kx1 ky1
        if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} continue
        set cut {}
        foreach span $spans {
            lassign $span sx0 sx1
            if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                lappend cut $span
                continue
            }
            if {$kx0 > $sx0} {
                lappend cut [list $sx0 $kx0]
            }
            if {$kx1 < $sx1} {
                lappend cut [list $kx1 $sx1]
            }
        }
        set spans $cut
    }
    return $spans
}

set width 0
set inputs 0
foreach master $spare_masters {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "spare master $master is not in the libraries"
    }
    incr width [$cell getWidth]
    foreach term [$cell getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}

# SPARE REGISTERS
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_spares\.spare_q\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
        dict set spare_flops $index $inst
    }
}
if {![dict size $spare_flops]} {
    error "the netlist holds no spare registers u_core.u_spares.spare_q"
}
set flop_masters [lsort -unique [lmap inst [dict values $spare_flops] {[$inst getMaster] getName}]]
# Counted before the flop swap, a cluster takes the scan twin of its register.
if {[info exists spare_grid_only]} {
    set flop_masters [lsort -unique [lmap master $flop_masters {
        expr {[dict exists $scan_swap $master] ? [dict get $scan_swap $master] : $master}
    }]]
}
if {[llength $flop_masters] != 1 || ![string match sg13g2_sdf* [lindex $flop_masters 0]]} {
    error "the spare registers are $flop_masters, not one scan flop type"
}
set flop_master [$db findMaster [lindex $flop_masters 0]]
for {set index 0} {$index < [dict size $spare_flops]} {incr index} {
    if {![dict exists $spare_flops $index]} {
        error "spare register spare_q\[$index\] is missing"
    }
}
# A register held in reset would shift a constant 0 and break its chain.
dict for {index inst} $spare_flops {
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL"} {
        error "spare register spare_q\[$index\] has no reset"
    }
    foreach pin [$reset getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
            error "spare register spare_q\[$index\] has its reset on a tie cell"
        }
    }
}
incr width [$flop_master getWidth]
incr inputs

set tie_master [$db findMaster $spare_tie]
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr width [expr {$tie_count * [$tie_master getWidth]}]

# SPOTS
# The clusters stand on a square grid. Each takes the free row span nearest its grid point, and a grid point
# with no free span within half a pitch, such as one over an SRAM, gets no cluster.
set pitch [expr {round($spare_pitch * $dbu)}]
set row_spans [lmap row [$block getRows] {
    set spans [free_spans $row]
    expr {[llength $spans] ? [list $row $spans] : [continue]}
}]
set spots {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set best {}
        foreach entry $row_spans {
            lassign $entry row spans
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$dy > $pitch / 2} continue
            foreach span $spans {
                lassign $span sx0 sx1
                set left [expr {[$box xMin] + (($sx0 - [$box xMin] + $site - 1) / $site) * $site}]
                set right [expr {$sx1 - $width}]
                if {$right < $left} continue
                set want [expr {$x - $width / 2}]
                set at [expr {max($left, min($right, $want))}]
                set at [expr {[$box xMin] + (($at - [$box xMin]) / $site) * $site}]
                if {$at < $left} {
                    incr at $site
                }
                if {$at > $right} continue
                set distance [expr {abs($at + $width / 2 - $x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $at]
                }
            }
        }
        if {$best ne "" && [lindex $best 0] <= $pitch / 2} {
            lappend spots [list [lindex $best 1] [lindex $best 2]]
        }
    }
}
# GRID COUNT
if {[info exists spare_grid_only]} {
    set report [open $flow_out/spare_grid.rpt w]
    puts $report "cluster x_um y_um"
    set index 0
    foreach spot $spots {
        lassign $spot row x
        puts $report [format "%02d %.2f %.2f" $index [expr {($x - [$core xMin]) / double($dbu)}] \
            [expr {([[$row getBBox] yMin] - [$core yMin]) / double($dbu)}]]
        incr index
    }
    close $report
    puts [format "spare grid: %d clusters on a core of %d x %d sites (%.2f x %.2f um), %d spare registers in the netlist" \
        [llength $spots] $core_sites $core_rows [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}] \
        [dict size $spare_flops]]
    return
}
if {[llength $spots] != [dict size $spare_flops]} {
    error "[llength $spots] spare clusters for [dict size $spare_flops] spare registers: the two counts must agree"
}

# CLUSTERS
proc set_down {inst row x} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

set report [open [stage_dir scan]/spares.rpt w]
puts $report "cluster x_um y_um cells area_um2 register"
set old_ties {}
set spare_count 0
set spare_area 0.0
set centres {}
set cluster 0
foreach spot $spots {
    lassign $spot row x
    set y [[$row getBBox] yMin]
    set ties {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master [format "spare_%02d_tie%d" $cluster $tie]]
        set net [odb::dbNet_create $block [format "spare_%02d_low%d" $cluster $tie]]
        [$inst findITerm L_LO] connect $net
        set_down $inst $row $x
        incr x [$tie_master getWidth]
        lappend ties $net
    }
    set loads 0
    set index 0
    set cells [llength $ties]
    set area [expr {$tie_count * [$tie_master getWidth] * double([$tie_master getHeight])}]
    foreach master $spare_masters {
        set cell [$db findMaster $master]
        set inst [odb::dbInst_create $block $cell [format "spare_%02d_%s_%d" $cluster [string range $master 7 end] $index]]
        foreach term [$cell getMTerms] {
            if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
            [$inst findITerm [$term getName]] connect [lindex $ties [expr {$loads / $spare_tie_fanout}]]
            incr loads
        }
        set_down $inst $row $x
        incr x [$cell getWidth]
        set area [expr {$area + [$cell getWidth] * double([$cell getHeight])}]
        incr cells
        incr index
    }

    set flop [dict get $spare_flops $cluster]
    set data [$flop findITerm D]
    set old [$data getNet]
    if {$old ne "NULL"} {
        lappend old_ties $old
        $data disconnect
    }
    $data connect [lindex $ties [expr {$loads / $spare_tie_fanout}]]
    incr loads
    set_down $flop $row $x
    incr x [$flop_master getWidth]
    set area [expr {$area + [$flop_master getWidth] * double([$flop_master getHeight])}]
    incr cells

    foreach net $ties {
        $net setDoNotTouch 1
    }
    set area [expr {$area / ($dbu * $dbu)}]
    puts $report [format "%02d %.2f %.2f %d %.1f %s" $cluster [expr {([lindex $spot 1] - [$core xMin]) / double($dbu)}] \
        [expr {($y - [$core yMin]) / double($dbu)}] $cells $area [string map {\\ {}} [$flop getName]]]
    lappend centres [list [expr {[lindex $spot 1] + $width / 2}] [expr {$y + [$tie_master getHeight] / 2}]]
    incr spare_count $cells
    set spare_area [expr {$spare_area + $area}]
    incr cluster
}

# A synthesis tie cell that served only spare registers is left without a load.
set removed 0
foreach net [lsort -unique $old_ties] {
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}]
    if {[llength [$net getITerms]] != [llength $drivers] || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "spare register data net [$net getName] is driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
global_connect

# REACH
# Every row site that a register can take is within this distance (Manhattan, to a cluster's centre) of a
# cluster. Rows are sampled every fourth row and every 10 um.
set step [expr {round(10.0 * $dbu)}]
set reach 0
set rows [$block getRows]
for {set index 0} {$index < [llength $rows]} {incr index 4} {
    set box [[lindex $rows $index] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [list $x $y]
        }
    }
}
lassign $farthest x y
puts $report [format "clusters %d, spare cells %d, %.1f um2, reach %.1f um (at %.1f %.1f)" $cluster $spare_count \
    $spare_area [expr {$reach / double($dbu)}] [expr {($x - [$core xMin]) / double($dbu)}] \
    [expr {($y - [$core yMin]) / double($dbu)}]]
close $report
puts [format "spare cells: %d clusters of %d cells, %d cells of %.1f um2, every row site within %.1f um of a cluster" \
    $cluster [expr {$tie_count + [llength $spare_masters] + 1}] $spare_count $spare_area [expr {$reach / double($dbu)}]]
puts "spare registers: $removed synthesis tie cells left without a load removed"
