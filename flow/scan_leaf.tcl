# SCAN CHAINS BY CLOCK LEAF
# A flop's leaf is the net at its clock pin, whatever built the tree. Neighbours on one leaf see the same clock
# edge, so their shift link needs no hold buffer. A link between leaves is judged as the timer judges its hold
# check: the late arrival at the capturing flop less the early arrival at the launching one, less the credit
# of the clock path they share. A link whose capture leads is allowed a little, and beyond that costs
# distance in the tour.
set ::scan_leaf_scene shift_fast
set ::scan_leaf_column 60.0
set ::scan_leaf_hold_allow 0.020          ;# ns of capture lead taken without a penalty
set ::scan_leaf_hold_weight 10.0          ;# um of tour per ps of capture lead beyond that
set ::scan_leaf_passes 6
# In func a link between two clocks other than clk is timed on their edges as if it were a real path, because
# the constraints bound only the crossings that the design has, all of them to and from clk. Such links are
# kept out of the chains.
set ::scan_leaf_func_scene slow
set ::scan_leaf_domain_penalty 1e6

proc scan_leaf_is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc scan_leaf_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# The loads of a net, looking through buffers and inverters, each with the number of inversions on its way.
# Repair sets down inverter pairs as well as buffers.
proc scan_leaf_loads {net {inversions 0}} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[scan_leaf_is_repeater $inst]} {
            set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_leaf_loads [$output getNet] [expr {$inversions + $inverting}]]
                }
            }
        } else {
            lappend loads [list $pin $inversions]
        }
    }
    return $loads
}

# A flop takes the falling edge when an odd number of inverters lies between its clock pin and the first cell
# that is neither a buffer nor an inverter (a clock gate, a clock mux or a pad).
proc scan_leaf_inversions {net} {
    if {[dict exists $::scan_leaf_parity $net]} {
        return [dict get $::scan_leaf_parity $net]
    }
    set driver [scan_leaf_driver $net]
    set parity 0
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set parity [expr {[scan_leaf_inversions [$input getNet]] ^ [string match sg13g2_inv_* $master]}]
        }
    }
    dict set ::scan_leaf_parity $net $parity
    return $parity
}

proc scan_leaf_is_first_stage {name} {
    regexp {\.meta($|[$\\\[])} $name
}

proc scan_leaf_mux {block index} {
    set pad_pin [[$block findInst u_pad_add_data$index.u_io] findITerm c2p]
    set driver [scan_leaf_driver [$pad_pin getNet]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_mux2_2"} {
        error "add_data$index has no scan-out mux in front of its pad"
    }
    [$driver getInst] findITerm A1
}

# Follows chain i from its scan-in pad to the scan-out mux, through any repeaters that repair put on the way.
proc scan_leaf_trace {block index} {
    set pad [lindex $::scan_in_pads $index]
    set net [[[$block findInst $pad.u_io] findITerm p2c] getNet]
    set end [scan_leaf_mux $block $index]
    set chain {}
    while 1 {
        set next {}
        foreach load [scan_leaf_loads $net] {
            lassign $load pin inversions
            if {[[$pin getMTerm] getName] ne "SCD" && $pin ne $end} continue
            if {$inversions % 2} {
                error "chain $index is inverted on the way to [[$pin getInst] getName]"
            }
            lappend next $pin
        }
        if {[llength $next] != 1} {
            error "chain $index has [llength $next] successors after [llength $chain] flops"
        }
        if {$next eq $end} {
            return $chain
        }
        set flop [$next getInst]
        lappend chain $flop
        if {[llength $chain] > 100000} {
            error "chain $index does not end"
        }
        set net [[$flop findITerm Q] getNet]
    }
}

proc scan_leaf_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock path of a flop in the scene where the chains need their hold buffers, pin by pin from the clock
# source, with the early arrivals of its launch and the late ones of its capture.
proc scan_leaf_clock_path {key flop} {
    global scan_leaf_pins scan_leaf_early scan_leaf_late
    set name [$flop getName]
    set clock_pin [string map {\\ {}} $name]/CLK
    with_output_to_variable early_text {
        report_checks -path_delay min -from [get_pins $name/CLK] -scenes $::scan_leaf_scene \
            -format full_clock_expanded -digits 4
    }
    with_output_to_variable late_text {
        report_checks -path_delay min -to [get_pins $name/SCD] -scenes $::scan_leaf_scene \
            -format full_clock_expanded -digits 4
    }
    foreach side {early late} text [list $early_text $late_text] {
        set lines [split $text \n]
        if {$side eq "late"} {
            set lines [lrange $lines [lsearch -regexp $lines {data arrival time}] end]
        }
        set pins {}
        set times {}
        foreach line $lines {
            if {![regexp {^\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] (\S+)} $line -> time pin]} continue
            lappend pins $pin
            lappend times $time
            if {$pin eq $clock_pin} break
        }
        if {[lindex $pins end] ne $clock_pin} {
            error "no $side clock path to $clock_pin in $::scan_leaf_scene"
        }
        set scan_leaf_pins($key) $pins
        set ::scan_leaf_${side}($key) $times
    }
}

# Lead of the capturing leaf's clock over the launching one's, in ns, as the hold check sees it.
proc scan_leaf_lead {from to} {
    global scan_leaf_pins scan_leaf_early scan_leaf_late scan_leaf_leads
    if {![info exists scan_leaf_leads($from,$to)]} {
        set shared -1
        foreach a $scan_leaf_pins($from) b $scan_leaf_pins($to) {
            if {$a ne $b} break
            incr shared
        }
        set credit 0.0
        if {$shared >= 0} {
            set credit [expr {[lindex $scan_leaf_late($to) $shared] - [lindex $scan_leaf_early($from) $shared]}]
        }
        set scan_leaf_leads($from,$to) [expr {[lindex $scan_leaf_late($to) end] - [lindex $scan_leaf_early($from) end]
            - $credit}]
    }
    return $scan_leaf_leads($from,$to)
}

proc scan_leaf_func_clock {flop} {
    set path_end [lindex [find_timing_paths -path_delay max -from [get_pins [$flop getName]/CLK] \
        -scenes $::scan_leaf_func_scene] 0]
    expr {$path_end eq "" || [$path_end startpoint_clock] eq "NULL" ? "-" : [get_name [$path_end startpoint_clock]]}
}

proc scan_leaf_unbounded {from to} {
    set pair [list $::scan_leaf_domain($from) $::scan_leaf_domain($to)]
    expr {[lindex $pair 0] ne [lindex $pair 1] && "clk" ni $pair}
}

proc scan_leaf_cost {from to} {
    global scan_leaf_x scan_leaf_y
    set lead [expr {[scan_leaf_lead $from $to] - $::scan_leaf_hold_allow}]
    expr {abs($scan_leaf_x($to) - $scan_leaf_x($from)) + abs($scan_leaf_y($to) - $scan_leaf_y($from))
        + ($lead > 0 ? $::scan_leaf_hold_weight * 1000.0 * $lead : 0.0)
        + ([scan_leaf_unbounded $from $to] ? $::scan_leaf_domain_penalty : 0.0)}
}

proc scan_leaf_tour_cost {tour} {
    set total 0.0
    foreach a [lrange $tour 0 end-1] b [lrange $tour 1 end] {
        set total [expr {$total + [scan_leaf_cost $a $b]}]
    }
    return $total
}

# A tour starts either from the leaves in columns from west to east, up and down in turn, or from the leaves in
# the order of the tree, so that leaves under one buffer follow each other. The cheaper start is taken, and
# then each leaf is moved to the place in the tour where it costs least, while the first and last stay.
proc scan_leaf_tour {leaves} {
    global scan_leaf_x scan_leaf_y scan_leaf_pins
    set columns [dict create]
    foreach leaf $leaves {
        dict lappend columns [expr {int(floor($scan_leaf_x($leaf) / $::scan_leaf_column))}] $leaf
    }
    set serpentine {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -command {apply {{a b} {
            expr {$::scan_leaf_y($a) < $::scan_leaf_y($b) ? -1 : $::scan_leaf_y($a) > $::scan_leaf_y($b)}
        }}} [dict get $columns $column]]
        lappend serpentine {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
        set upward [expr {!$upward}]
    }
    set by_tree [lmap entry [lsort -index 0 [lmap leaf $leaves {list [join $scan_leaf_pins($leaf) " "] $leaf}]] {
        lindex $entry 1
    }]
    set tour $serpentine
    if {[scan_leaf_tour_cost $by_tree] < [scan_leaf_tour_cost $serpentine]} {
        set tour $by_tree
    }
    set count [llength $tour]
    for {set pass 0} {$pass < $::scan_leaf_passes && $count > 3} {incr pass} {
        set moved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            set leaf [lindex $tour $i]
            set before [lindex $tour $i-1]
            set after [lindex $tour $i+1]
            set gain [expr {[scan_leaf_cost $before $leaf] + [scan_leaf_cost $leaf $after]
                - [scan_leaf_cost $before $after]}]
            set rest [lreplace $tour $i $i]
            set best_gain 1e-6
            set best -1
            for {set j 0} {$j < $count - 2} {incr j} {
                set a [lindex $rest $j]
                set b [lindex $rest $j+1]
                set change [expr {$gain - [scan_leaf_cost $a $leaf] - [scan_leaf_cost $leaf $b] + [scan_leaf_cost $a $b]}]
                if {$change > $best_gain} {
                    set best_gain $change
                    set best $j
                }
            }
            if {$best >= 0} {
                set tour [linsert $rest $best+1 $leaf]
                incr moved
            }
        }
        if {!$moved} break
    }
    return $tour
}

proc scan_leaf_group {key flops dbu} {
    global scan_leaf_x scan_leaf_y
    set xs 0
    set ys 0
    foreach flop $flops {
        lassign [scan_leaf_centre $flop] x y
        incr xs $x
        incr ys $y
    }
    set count [llength $flops]
    set scan_leaf_x($key) [expr {$xs / double($count * $dbu)}]
    set scan_leaf_y($key) [expr {$ys / double($count * $dbu)}]
}

proc scan_leaf_length {flops} {
    set total 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        lassign [scan_leaf_centre $a] ax ay
        lassign [scan_leaf_centre $b] bx by
        incr total [expr {abs($ax - $bx) + abs($ay - $by)}]
    }
    return $total
}

# Counts the links that cross leaves, and those whose capturing leaf leads the launching one by more than 0, 50
# and 100 ps.
proc scan_leaf_links {chains} {
    global scan_leaf_leaf
    set counts {cross 0 lead0 0 lead50 0 lead100 0 unbounded 0}
    foreach chain $chains {
        foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
            set from $scan_leaf_leaf($a)
            set to $scan_leaf_leaf($b)
            if {$from eq $to} continue
            dict incr counts cross
            if {[scan_leaf_unbounded $from $to]} {
                dict incr counts unbounded
            }
            set lead [scan_leaf_lead $from $to]
            foreach {key limit} {lead0 0.0 lead50 0.050 lead100 0.100} {
                if {$lead > $limit} {
                    dict incr counts $key
                }
            }
        }
    }
    return $counts
}

proc restitch_by_leaf {} {
    global scan_leaf_x scan_leaf_y scan_leaf_leaf scan_leaf_pins scan_leaf_early scan_leaf_late scan_leaf_leads \
        scan_leaf_domain
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::scan_leaf_parity [dict create]
    array unset scan_leaf_x
    array unset scan_leaf_y
    foreach table {scan_leaf_leaf scan_leaf_pins scan_leaf_early scan_leaf_late scan_leaf_leads scan_leaf_domain} {
        array unset $table
    }

    # CHAINS AS STITCHED
    set old_chains {}
    set old_nets {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set chain [scan_leaf_trace $block $index]
        lappend old_chains $chain
        foreach flop $chain {
            lappend old_nets [[$flop findITerm SCD] getNet]
        }
        lappend old_nets [[scan_leaf_mux $block $index] getNet]
    }
    set flops [concat {*}$old_chains]
    set listed [llength $flops]
    set all 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr all
        }
    }
    if {$all != $listed || [llength [lsort -unique $flops]] != $listed} {
        error "the chains hold $listed flops, [llength [lsort -unique $flops]] of them once, of $all scan flops"
    }

    # LEAVES
    set members [dict create]
    set falling {}
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "[$flop getName] has no clock"
        }
        set leaf [$net getName]
        set scan_leaf_leaf($flop) $leaf
        dict lappend members $leaf $flop
        if {[scan_leaf_inversions $net]} {
            dict set falling $leaf 1
        }
    }
    foreach leaf [dict keys $members] {
        scan_leaf_group $leaf [dict get $members $leaf] $dbu
        scan_leaf_clock_path $leaf [lindex [dict get $members $leaf] 0]
        set scan_leaf_domain($leaf) [scan_leaf_func_clock [lindex [dict get $members $leaf] 0]]
    }
    set rising [lmap leaf [dict keys $members] {
        expr {[dict exists $falling $leaf] ? [continue] : [lindex $scan_leaf_late($leaf) end]}
    }]
    puts [format "scan leaves: %d flops on %d leaves, %d of them falling, rising leaves at %.3f to %.3f ns late in %s" \
        $listed [dict size $members] [dict size $falling] [tcl::mathfunc::min {*}$rising] \
        [tcl::mathfunc::max {*}$rising] $::scan_leaf_scene]

    # BANDS
    # The flops are cut into eight bands of equal count from north to south, leaf by leaf, and the chains take
    # the bands in the order of their scan-out pads, add_data[7] in the north. A leaf cut by a band edge gives
    # each band a part of its own.
    set by_y [lsort -decreasing -command {apply {{a b} {
        expr {$::scan_leaf_y($a) < $::scan_leaf_y($b) ? -1 : $::scan_leaf_y($a) > $::scan_leaf_y($b)}
    }}} [dict keys $members]]
    set ordered {}
    foreach leaf $by_y {
        lappend ordered {*}[lsort -decreasing -integer -command {apply {{a b} {
            expr {[lindex [scan_leaf_centre $a] 1] - [lindex [scan_leaf_centre $b] 1]}
        }}} [dict get $members $leaf]]
    }
    set bands {}
    set groups [dict create]
    for {set band 0} {$band < $::scan_chains} {incr band} {
        set parts [dict create]
        foreach flop [lrange $ordered [expr {$band * $listed / $::scan_chains}] \
                [expr {($band + 1) * $listed / $::scan_chains - 1}]] {
            dict lappend parts $scan_leaf_leaf($flop) $flop
        }
        set keys {}
        foreach leaf [dict keys $parts] {
            set part [dict get $parts $leaf]
            set key $leaf
            if {[llength $part] < [llength [dict get $members $leaf]]} {
                set key $leaf@$band
                scan_leaf_group $key $part $dbu
                foreach table {scan_leaf_pins scan_leaf_early scan_leaf_late scan_leaf_domain} {
                    set ${table}($key) [set ${table}($leaf)]
                }
                if {[dict exists $falling $leaf]} {
                    dict set falling $key 1
                }
            }
            dict set groups $key $part
            lappend keys $key
        }
        lappend bands $keys
    }

    # ORDER
    # Falling-edge leaves lead their chain. Inside a leaf the flops follow on from the nearest one.
    set chains {}
    foreach leaves $bands {
        set tour [concat \
            [scan_leaf_tour [lmap leaf $leaves {expr {[dict exists $falling $leaf] ? $leaf : [continue]}}]] \
            [scan_leaf_tour [lmap leaf $leaves {expr {[dict exists $falling $leaf] ? [continue] : $leaf}}]]]
        set order {}
        set at {}
        foreach leaf $tour {
            set left [dict get $groups $leaf]
            if {$at eq ""} {
                set at [list [expr {$scan_leaf_x($leaf) * $dbu}] [expr {$scan_leaf_y($leaf) * $dbu}]]
            }
            while {[llength $left]} {
                set nearest -1
                set distance Inf
                foreach flop $left {
                    lassign [scan_leaf_centre $flop] x y
                    set d [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
                    if {$d < $distance} {
                        set distance $d
                        set nearest $flop
                    }
                }
                lappend order $nearest
                set at [scan_leaf_centre $nearest]
                set left [lsearch -all -inline -not -exact $left $nearest]
            }
        }
        set tail [llength $order]
        while {$tail > 1 && [scan_leaf_is_first_stage [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] [incr tail -2] [lindex $order end]]
        }
        if {[scan_leaf_is_first_stage [[lindex $order end] getName]]} {
            error "a band ends on a synchroniser"
        }
        lappend chains $order
    }
    set chains [lreverse $chains]

    # STITCH
    set index 0
    foreach chain $chains pad $::scan_in_pads {
        set net [[[$block findInst $pad.u_io] findITerm p2c] getNet]
        foreach flop $chain {
            reconnect_pin [$flop findITerm SCD] $net
            set net [[$flop findITerm Q] getNet]
        }
        set end [scan_leaf_mux $block $index]
        $end disconnect
        $end connect $net
        incr index
    }

    # Repeaters that fed only the old links are taken out.
    set removed 0
    set nets [lsort -unique $old_nets]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
            set driver [scan_leaf_driver $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![scan_leaf_is_repeater $inst] || [$inst isDoNotTouch]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            lappend next $input
            incr removed
        }
        set nets [lsort -unique $next]
    }

    # REPORT
    set lengths [lmap chain $chains {llength $chain}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > (1.0 + $::scan_chain_tolerance) * $shortest} {
        error "scan chains by leaf differ by more than [expr {100 * $::scan_chain_tolerance}]%: $lengths"
    }
    set file [open [stage_dir cts]/chains.rpt w]
    set index 0
    foreach chain $chains pad $::scan_in_pads {
        puts $file "chain $index length [llength $chain] in $pad out add_data\[$index\]"
        foreach flop $chain {
            puts $file "  [$flop getName]"
        }
        incr index
    }
    close $file

    set before [scan_leaf_links $old_chains]
    set after [scan_leaf_links $chains]
    set old_length [expr {[tcl::mathop::+ {*}[lmap chain $old_chains {scan_leaf_length $chain}]] / double($dbu)}]
    set new_length [expr {[tcl::mathop::+ {*}[lmap chain $chains {scan_leaf_length $chain}]] / double($dbu)}]
    set lines [list "scan chains by leaf in $::scan_leaf_scene" \
        "chains [join $lengths]" \
        "links stitched by_leaf" \
        "cross_leaf [dict get $before cross] [dict get $after cross]" \
        "capture_later_0ps [dict get $before lead0] [dict get $after lead0]" \
        "capture_later_50ps [dict get $before lead50] [dict get $after lead50]" \
        "capture_later_100ps [dict get $before lead100] [dict get $after lead100]" \
        "between_other_clocks [dict get $before unbounded] [dict get $after unbounded]" \
        [format "flop_to_flop_um %.0f %.0f" $old_length $new_length] \
        "repeaters_removed $removed"]
    set file [open [stage_dir cts]/scan_leaf.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
