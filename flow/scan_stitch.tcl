source [file dirname [info script]]/config.tcl
load_stage place
set block [ord::get_db_block]

# SCAN FLOPS
# Falling-edge flops lead their chain, so that every hand-over inside a chain goes from an earlier edge to a
# later one. No chain may end on the first stage of a synchroniser.
proc is_falling {flop} {
    set driver NULL
    foreach pin [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [[$pin getInst] getMaster]
        }
    }
    expr {$driver ne "NULL" && [string match sg13g2_inv_* [$driver getName]]}
}

proc is_first_stage {flop} {
    regexp {\.meta($|[$\\\[])} [$flop getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops"
}

# CHAIN ORDER
# The flops are cut into eight bands of equal count from north to south, one chain each, and every band is
# walked in columns from west to east, up and down in turn, so that each chain ends near the east pads.
# The bands take the chains in the order of their scan-out pads, add_data[7] in the north.
set column_width [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set by_y [lsort -integer -decreasing -index 2 $flops]
set chains {}
for {set band 0} {$band < $scan_chains} {incr band} {
    set first [expr {$band * $count / $scan_chains}]
    set last [expr {($band + 1) * $count / $scan_chains - 1}]
    set members [lrange $by_y $first $last]
    set columns [dict create]
    foreach member $members {
        dict lappend columns [expr {[lindex $member 1] / $column_width}] $member
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}[lmap member $sorted {lindex $member 0}]
        set upward [expr {!$upward}]
    }
    set falling [lmap flop $order {expr {[is_falling $flop] ? $flop : [continue]}}]
    set rising [lmap flop $order {expr {[is_falling $flop] ? [continue] : $flop}}]
    set order [concat $falling $rising]
    set tail [llength $order]
    while {$tail > 1 && [is_first_stage [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] [incr tail -2] [lindex $order end]]
    }
    if {[is_first_stage [lindex $order end]]} {
        error "band $band ends on a synchroniser"
    }
    lappend chains $order
}
set chains [lreverse $chains]

# STITCH
# Chain i enters at the core side of its scan-in pad and leaves through the scan-out mux of add_data[i],
# whose input the RTL holds on a tie cell until now.
set report [open [stage_dir stitch]/chains.rpt w]
set lengths {}
foreach chain $chains scan_in $scan_in_pads index {0 1 2 3 4 5 6 7} {
    set net [[[$block findInst $scan_in.u_io] findITerm p2c] getNet]
    foreach flop $chain {
        reconnect_pin [$flop findITerm SCD] $net
        set net [[$flop findITerm Q] getNet]
    }

    set pad_pin [[$block findInst u_pad_add_data$index.u_io] findITerm c2p]
    set mux NULL
    foreach pin [[$pad_pin getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set mux [$pin getInst]
        }
    }
    if {$mux eq "NULL" || [[$mux getMaster] getName] ne "sg13g2_mux2_2"} {
        error "add_data$index has no scan-out mux in front of its pad"
    }
    set scan_input [$mux findITerm A1]
    set tie_net [$scan_input getNet]
    foreach pin [$tie_net getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tielo [[[$pin getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$pin getInst]
        }
    }
    $scan_input disconnect
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    $scan_input connect $net

    lappend lengths [llength $chain]
    puts $report "chain $index length [llength $chain] in $scan_in out add_data\[$index\]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths"
if {$longest > (1.0 + $scan_chain_tolerance) * $shortest} {
    error "scan chains differ by more than [expr {100 * $scan_chain_tolerance}]%"
}

set dir [stage_dir stitch]
check_constraints $dir/check_setup.rpt
check_macros
check_supplies $dir -floorplanning
save_stage stitch
