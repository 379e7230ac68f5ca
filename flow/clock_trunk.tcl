# TRUNK NETS
# The trunk runs from the clock pad to the inputs of the region taps: the pad's net into the root buffer and the
# output nets of the root, centre, quarter and cell nodes, and of the SRAM nodes to the SRAM taps. These nets
# are routed ahead of all others, on a rule of their own, and are held as special wiring in every later route,
# since the router moves routed clock wires to make way for others whatever their wire type.
set trunk_rule clk_trunk_rule
set trunk_layers Metal4-Metal5
set trunk_driver_pattern {^clk_root$|^clk_trunk(_\d+){0,2}$|^clk_trunk_sram_\d+$}

proc trunk_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp $::trunk_driver_pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || ([$inst getName] eq "clk_root" && [$iterm isInputSignal])} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    if {[dict size $nets] < 8} {
        error "the trunk has [dict size $nets] nets, too few for a clock trunk"
    }
    dict values $nets
}

proc write_trunk_nets {nets file} {
    set out [open $file w]
    foreach net $nets {
        puts $out [$net getName]
    }
    close $out
}

proc read_trunk_nets {file} {
    set block [ord::get_db_block]
    set in [open $file]
    set nets {}
    foreach name [split [string trim [read $in]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trunk net $name of $file is not in the design"
        }
        lappend nets $net
    }
    close $in
    return $nets
}

# RULE
# Double width lowers the resistance of the long branches, and double spacing keeps their coupling low. The rule
# is taken off while timing repair runs, which has stopped on clock nets that carry one, and put back after.
proc trunk_rule_on {nets} {
    set rule [[ord::get_db_block] findNonDefaultRule $::trunk_rule]
    if {$rule eq "NULL"} {
        create_ndr -name $::trunk_rule -width *2 -spacing *2
    }
    foreach net $nets {
        assign_ndr -ndr $::trunk_rule -net [$net getName]
    }
}

proc trunk_rule_off {nets} {
    foreach net $nets {
        $net setNonDefaultRule NULL
    }
}

# ROUTE
# Every other net is made special for the route, so that the routers leave it alone, and is made regular again.
proc route_trunk {nets dir} {
    trunk_rule_on $nets
    set_routing_layers -signal $::signal_layers -clock $::trunk_layers
    set own {}
    foreach net $nets {
        dict set own [$net getName] 1
    }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $own [$net getName]]} continue
        $net setSpecial
        lappend others $net
    }
    global_route -congestion_report_file $dir/trunk_congestion.rpt -verbose
    detailed_route -output_drc $dir/trunk_drc.rpt -verbose 1
    foreach net $others {
        $net clearSpecial
    }
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "trunk net [$net getName] has no wiring after its route"
        }
    }
}

# HOLD
# For each route, every trunk net turns its wiring into special wiring of the same shapes, which the router
# neither routes nor moves, as the 1.3 ECO held its untouched nets. The net's own wiring is kept aside, and is
# put back once the route is done, so that the placement checks and the DEF see the trunk as a regular net.
set trunk_held {}

proc hold_trunk {nets} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set count 0
    foreach net $nets {
        if {[dict exists $::trunk_held [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk net [$net getName] has no wiring to hold"
        }
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr count
        }
        $wire detach
        $net setSpecial
        dict set ::trunk_held [$net getName] [list $net $wire]
    }
    puts "held [dict size $::trunk_held] trunk nets with $count shapes as special wiring"
}

proc release_trunk {} {
    dict for {name held} $::trunk_held {
        lassign $held net wire
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
    puts "released [dict size $::trunk_held] trunk nets to their own wiring"
    set ::trunk_held {}
}

# Placement is checked with the trunk released, since the check takes held wiring over a pin for a blockage.
proc check_trunk_placement {nets} {
    set held [dict size $::trunk_held]
    release_trunk
    check_placement -verbose
    if {$held} {
        hold_trunk $nets
    }
}

proc trunk_shapes {net} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set lines {}
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            lappend lines "[$net getName] via [$via getName] $x $y"
        } else {
            lappend lines "[$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax]\
                [$shape yMax]"
        }
    }
    lsort $lines
}

proc write_trunk_shapes {nets file} {
    set out [open $file w]
    foreach net $nets {
        puts $out [join [trunk_shapes $net] \n]
    }
    close $out
}

# A later stage proves the trunk's wiring unchanged against the list of the tree stage.
proc check_trunk_shapes {nets file} {
    set in [open $file]
    set routed [lsort [split [string trim [read $in]] \n]]
    close $in
    set now {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            error "trunk net [$net getName] is held or has no wiring of its own"
        }
        lappend now {*}[trunk_shapes $net]
    }
    set now [lsort $now]
    if {$now ne $routed} {
        set lost [llength [lmap line $routed {expr {$line in $now ? [continue] : $line}}]]
        set gained [llength [lmap line $now {expr {$line in $routed ? [continue] : $line}}]]
        error "the trunk's wiring differs from $file: $lost shapes lost, $gained gained"
    }
    puts "trunk wiring equals $file: [llength $now] shapes on [llength $nets] nets"
}

# Estimates do not price held wiring, so the trunk takes its extraction from the tree stage on top.
proc trunk_estimate {args} {
    estimate_parasitics {*}$args
    read_corner_spef $::flow_out/cts/trunk.spef
}

# TRUNK PARASITICS
# The trunk is timed on its extraction and the nets below on their estimate. The extraction covers only the
# trunk, since nothing else is routed when it is taken, so only the trunk's entries are read.
proc read_trunk_parasitics {nets spef} {
    set_cut_resistance
    source $::env(TRUNK_EXTRACT)
    write_spef $spef.all
    set own {}
    foreach net $nets {
        dict set own [$net getName] 1
    }
    set in [open $spef.all]
    set out [open $spef w]
    set names {}
    set keep 1
    set kept 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
            set keep [expr {[dict exists $names $index] && [dict exists $own [dict get $names $index]]}]
            incr kept $keep
        }
        if {$keep} {
            puts $out $line
        }
        if {[regexp {^\*END} $line]} {
            set keep 1
        }
    }
    close $in
    close $out
    file delete $spef.all
    if {$kept != [llength $nets]} {
        error "the extraction holds $kept of [llength $nets] trunk nets"
    }
    read_corner_spef $spef
}
