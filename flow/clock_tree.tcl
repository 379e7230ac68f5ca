set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PLACES
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
    }
    list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
}

# A point inside a macro or its halo goes to the nearest side of that halo, so that legalisation only has to
# find a site close by. The point also stays inside the core.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc free_point {x y} {
    set margin [expr {round(10.0 * $::dbu)}]
    set x [expr {max([$::core xMin] + $margin, min([$::core xMax] - $margin, $x))}]
    set y [expr {max([$::core yMin] + $margin, min([$::core yMax] - $margin, $y))}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
            [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -integer -index 0 [lmap move $moves {
            list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
        }]] 0]
        set x [expr {$x + [lindex $best 1]}]
        set y [expr {$y + [lindex $best 2]}]
    }
    list $x $y
}

# CELLS BY HAND
# New cells take a place near their aim and are legalised with the rest once the tree stands.
proc place_at {inst x y} {
    lassign [free_point $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    place_at $inst $x $y
    return $inst
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Sinks split at the median of their wider side, so that both halves hold the same count and the centre of
# the whole lies midway between the centres of the halves. Each branch of a split is then as long as its twin.
proc split_into {sinks parts} {
    if {$parts <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set left [expr {$parts / 2}]
    set cut [expr {round([llength $sorted] * double($left) / $parts)}]
    concat [split_into [lrange $sorted 0 $cut-1] $left] [split_into [lrange $sorted $cut end] [expr {$parts - $left}]]
}

# ROOT
set clock_pad [$block findInst u_pad_clk.u_io]
set root_net [[$clock_pad findITerm p2c] getNet]
set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# CLOCK GROUPS
# The registers of each clock gate form a group, and so do the ungated registers. A group whose registers
# span more than the group span (half the perimeter of their box) or fill more than eight leaf clusters is
# halved at the median until each part fits. The first part keeps the gate, every further part
# gets a copy of it, and a part of ungated registers gets a root buffer. Each root stands at the centre of its
# part and drives the part through a tree of its own, so that a closed gate stops everything below it.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set group_span 300.0
set leaf_master sg13g2_buf_4
set group_master sg13g2_buf_4
set leaf_span 200.0
set free_root_master sg13g2_buf_4

proc span_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc leaf_clusters {sinks} {
    set clusters {}
    foreach cluster [split_into $sinks [expr {([llength $sinks] + $::cts_cluster_size - 1) / $::cts_cluster_size}]] {
        if {[llength $cluster] > 1 && [span_of $cluster] > $::leaf_span} {
            foreach half [split_into $cluster 2] {
                lappend clusters {*}[leaf_clusters $half]
            }
        } else {
            lappend clusters $cluster
        }
    }
    return $clusters
}

proc split_group {sinks} {
    if {[llength $sinks] <= 1 || ([llength [leaf_clusters $sinks]] <= $::cts_cluster_size && \
        [span_of $sinks] <= $::group_span)} {
        return [list $sinks]
    }
    concat {*}[lmap half [split_into $sinks 2] {split_group $half}]
}

proc sinks_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_xy $iterm]] : [continue]}}
}

# The leaves take clusters of the leaf size, each halved while it spans more than the leaf span and each with a
# buffer at its centre. A drive buffer at the centre of the part feeds the leaves, so that every register lies
# two buffers below its root, and the root drives a single input beside it. A part of one leaf cluster gets
# the drive buffer too, since a gate's own output is too weak for the way to its leaf.
set leaf_count 0
set group_cells {}
proc grow_group {net sinks name} {
    set nodes {}
    foreach cluster [leaf_clusters $sinks] {
        set buffer [clock_buffer clk_leaf_$::leaf_count $::leaf_master $net {*}[centre $cluster]]
        move_loads [lmap sink $cluster {lindex $sink 0}] [[$buffer findITerm X] getNet]
        lappend nodes [list [$buffer findITerm A] {*}[centre $cluster]]
        lappend ::group_cells [$buffer getName]
        incr ::leaf_count
    }
    set level 0
    while {[llength $nodes] > 1 || $level == 0} {
        set upper {}
        set index 0
        foreach cluster [split_into $nodes [expr {([llength $nodes] + $::cts_cluster_size - 1) / $::cts_cluster_size}]] {
            set buffer [clock_buffer ${name}_$level$index $::group_master $net {*}[centre $cluster]]
            move_loads [lmap node $cluster {lindex $node 0}] [[$buffer findITerm X] getNet]
            lappend upper [list [$buffer findITerm A] {*}[centre $cluster]]
            lappend ::group_cells [$buffer getName]
            incr index
        }
        set nodes $upper
        incr level
    }
}

# Every net of the scan enable tree already drives as many loads as the fanout limit allows, so the copies'
# test enables get a buffer of their own on the nearest tree net with room. The tree's nets are dont_touch and
# are opened only for that connection.
set scan_enable_master sg13g2_buf_4
proc scan_enable_net {x y} {
    set best {}
    foreach net [$::block getNets] {
        if {![string match scan_en_tree* [$net getName]]} continue
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads >= $::cts_cluster_size} continue
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} continue
        lassign [pin_xy $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "the scan enable tree has no net with room for another load"
    }
    lindex $best 0
}

proc connect_open {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

set gates {}
set free_sinks {}
foreach iterm $root_loads {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $gate_masters} {
        lappend gates [$iterm getInst]
    } elseif {![$master isBlock] && ![string match *mux* [$master getName]]} {
        lappend free_sinks [list $iterm {*}[pin_xy $iterm]]
    }
}

# GATED PARTS
# A copy shares the enable and the test enable, so it switches exactly with the gate.
set group_roots {}
set gate_copies {}
set part_count 0
foreach gate $gates {
    set out_net [[$gate findITerm GCLK] getNet]
    set parts [split_group [sinks_of $out_net]]
    set copies {}
    set copy 0
    foreach part $parts {
        if {$copy == 0} {
            set root $gate
            set net $out_net
        } else {
            set root [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
            foreach pin {CLK GATE} {
                connect_open [$root findITerm $pin] [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$out_net getName]_copy$copy"]
            $net setSigType CLOCK
            [$root findITerm GCLK] connect $net
            lappend copies [list [$root findITerm SCE] {*}[centre $part]]
        }
        place_at $root {*}[centre $part]
        grow_group $net $part clk_group$part_count
        dict set group_roots [$root getName] [list $net clk_group$part_count]
        incr part_count
        incr copy
    }
    set part 0
    while {[llength $copies]} {
        set chunk [lrange $copies 0 $cts_cluster_size-1]
        set copies [lrange $copies $cts_cluster_size end]
        lassign [centre $chunk] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_master] \
            "[$gate getName]_scan_en$part"]
        connect_open [$buffer findITerm A] [scan_enable_net $x $y]
        set net [odb::dbNet_create $block "[$out_net getName]_scan_en$part"]
        [$buffer findITerm X] connect $net
        foreach sink $chunk {
            [lindex $sink 0] connect $net
        }
        $net setDoNotTouch 1
        place_at $buffer $x $y
        lappend gate_copies {*}[lmap sink $chunk {[lindex $sink 0] getInst}]
        incr part
    }
}
puts "clock gates [llength $gates], copies [llength $gate_copies], gated parts $part_count"

# UNGATED PARTS
set free_roots {}
foreach part [split_group $free_sinks] {
    set root [clock_buffer clk_free_[llength $free_roots] $free_root_master $root_net {*}[centre $part]]
    lappend free_roots [$root getName]
    set net [[$root findITerm X] getNet]
    grow_group $net $part clk_group$part_count
    dict set group_roots [$root getName] [list $net clk_group$part_count]
    incr part_count
}
puts "ungated parts [llength $free_roots] for [llength $free_sinks] registers, leaf buffers $leaf_count,\
    group buffers [expr {[llength $group_cells] - $leaf_count}]"

# TRUNK
# Each trunk node splits its share of the group roots twice, into four quarters of equal count, with a buffer
# at the centre of each quarter. Four loads a node keep the trunk to half the levels of a binary one within the
# fanout limit. The last split makes as many regions as it takes to leave each region tap at most eight
# roots, since a region of nine got a cluster level of its own and came 0.1 ns late.
set trunk_depth 3
set trunk_masters {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}
set cluster_master sg13g2_buf_8
set sram_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set region_sinks {}
set early_pins {}
foreach iterm $root_loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *mux* [$master getName]]} {
        lappend early_pins $iterm
    } else {
        lappend region_sinks [list $iterm {*}[pin_xy $iterm]]
    }
}

set trunk_nodes {}
set region_taps {}
proc grow_trunk {sinks depth name input} {
    global trunk_depth trunk_masters trunk_nodes region_taps
    lassign [centre $sinks] x y
    set inst [clock_buffer $name [lindex $trunk_masters $depth] $input $x $y]
    set net [[$inst findITerm X] getNet]
    dict set trunk_nodes $name [list $depth $x $y $inst]
    if {$depth == $trunk_depth} {
        move_loads [lmap sink $sinks {lindex $sink 0}] $net
        dict set region_taps $name [lmap sink $sinks {lindex $sink 0}]
        return
    }
    set parts 4
    if {$depth == $trunk_depth - 1} {
        set parts [expr {max(4, ([llength $sinks] + $::cts_cluster_size - 1) / $::cts_cluster_size)}]
    }
    set branch 0
    foreach quarter [split_into $sinks $parts] {
        grow_trunk $quarter [expr {$depth + 1}] ${name}_$branch $net
        incr branch
    }
}

# The root buffer stands at the pad's core-side pin, and the first trunk buffer at the centre of all sinks.
lassign [pin_xy [$clock_pad findITerm p2c]] pad_x pad_y
set root_buffer [clock_buffer clk_root sg13g2_buf_16 $root_net $pad_x $pad_y]
grow_trunk $region_sinks 0 clk_trunk [[$root_buffer findITerm X] getNet]
dict set trunk_nodes clk_root [list -1 {*}[pin_xy [$root_buffer findITerm X]] $root_buffer]
puts "trunk buffers [dict size $trunk_nodes], regions [dict size $region_taps],\
    sinks per region [lsort -integer -unique [lmap {name loads} $region_taps {llength $loads}]]"

# EARLY TAPS
# The SRAM ports and the test clock muxes hang on the trunk at a named depth instead of a region, so that
# their clocks lead the registers of the regions. An SRAM port's clock and BIST clock come from one tap. The
# depth of each tap is chosen from the hold that the SRAM views ask and from the leaves that follow a mux.
set sram_tap_depth 1
set mux_tap_depth 2
set early_taps {}
foreach iterm $early_pins {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        regexp {u_(\w+)\.u_mem$} $path -> unit
        dict lappend early_taps "clk_tap_${unit}_[string tolower [string index $pin 0]]" $iterm
    } elseif {[regexp {g_rclk\[(\d)\]} $path -> index]} {
        dict lappend early_taps "clk_tap_rclk$index" $iterm
    } elseif {[regexp {u_(\w+)_mux\.u_mux$} $path -> unit]} {
        dict lappend early_taps "clk_tap_$unit" $iterm
    } else {
        error "no tap name for $path/$pin"
    }
}

# A tap goes to the nearest node of its depth, or, where that node has no room left under the fanout limit, to
# the first of its ancestors that has. A tap at a farther node of the same depth came on a long wire, whose
# slow edge raised the hold that the counter memory asks from 0.42 to 0.73 ns.
proc has_room {name} {
    set net [[[lindex [dict get $::trunk_nodes $name] 3] findITerm X] getNet]
    expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] < $::cts_cluster_size}
}

proc parent_node {name} {
    if {[regsub {_\d+$} $name {} parent]} {
        return $parent
    }
    return clk_root
}

proc nearest_node {depth x y} {
    set best {}
    dict for {name node} $::trunk_nodes {
        lassign $node node_depth node_x node_y
        if {$node_depth != $depth} continue
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    set name [lindex $best 0]
    while {![has_room $name]} {
        if {$name eq "clk_root"} {
            error "no trunk node has room for another tap"
        }
        set name [parent_node $name]
    }
    return $name
}

set tap_cells {}
set tap_nodes {}
dict for {name iterms} $early_taps {
    set is_sram [[[[lindex $iterms 0] getInst] getMaster] isBlock]
    set depth [expr {$is_sram ? $sram_tap_depth : $mux_tap_depth}]
    lassign [centre [lmap iterm $iterms {list $iterm {*}[pin_xy $iterm]}]] x y
    # The tap stands beside its trunk buffer and drives the way to the pins, so the trunk sees one input more.
    set node_name [nearest_node $depth $x $y]
    dict set tap_nodes $name $node_name
    set node [dict get $trunk_nodes $node_name]
    set source [[[lindex $node 3] findITerm X] getNet]
    set tap [clock_buffer $name sg13g2_buf_8 $source [lindex $node 1] [lindex $node 2]]
    move_loads $iterms [[$tap findITerm X] getNet]
    lappend tap_cells $tap
}
puts "early taps [dict size $early_taps] on trunk depths $sram_tap_depth (SRAM ports) and $mux_tap_depth (muxes)"

# PHASE MEMORY PORT A
# Port A of the phase memory is clocked after port B, which gives the read-modify-write from B_DOUT to A_DIN
# more of the period. The delay stands between the port's tap and A_CLK alone, so the BIST clock leads.
set load_pin $phase_memory_skew_pin
set delay_buffers {}
for {set stage 0} {$stage < $phase_memory_skew_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $phase_memory_skew_cell -load_pins $load_pin \
        -buffer_name ph_a_clk_delay -net_name ph_a_clk]
    lappend delay_buffers $buffer
    set load_pin [$buffer getName]/A
}

# LEGALISATION
detailed_placement
check_placement -verbose

# LEAVES
# The tree builder grows only the other clocks from their muxes. A region tap drives its roots itself, since
# the builder put two levels of its own under each region of seven or eight roots and left a few bare, which
# spread the roots by 0.55 ns.
set leaf_nets {}
proc clock_nets_behind {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal]} {
                    lappend nets {*}[clock_nets_behind [$out getNet]]
                }
            }
        }
    }
    return $nets
}
# A clock mux whose clock also feeds an inverted branch drives only the inverter and one buffer for the rest,
# so that both branches start from the mux and get trees of their own. Left among the registers, the inverter
# of sck came behind four levels of the upright tree, which spread sck's registers by 1.16 ns.
set branch_inverter sg13g2_inv_4
set clock_muxes [lmap iterm $early_pins {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [$iterm getInst]}}]
foreach inst $clock_muxes {
    set net [[$inst findITerm X] getNet]
    set inverters {}
    set upright {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_inverter]} {
            lappend inverters [$iterm getInst]
        } else {
            lappend upright [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $inverters]} {
        lassign [pin_xy [$inst findITerm X]] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $upright] \
            -buffer_name [$net getName]_upright -net_name [$net getName]_upright]
        place_at $buffer $x $y
        foreach inverter $inverters {
            $inverter swapMaster [[ord::get_db] findMaster $branch_inverter]
            place_at $inverter $x $y
        }
    }
    set behind [clock_nets_behind $net]
    if {[llength $inverters]} {
        set behind [lrange $behind 1 end]
    }
    lappend leaf_nets {*}$behind
}
detailed_placement
set trunk_cells [concat [lmap inst [concat $root_buffer $tap_cells $delay_buffers] {$inst getName}] $group_cells $free_roots]
lappend trunk_cells {*}[lmap {name node} $trunk_nodes {[lindex $node 3] getName}]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -sink_clustering_size $cts_cluster_size \
    {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# CLUSTERS
# The tree builder can leave the net it was given driving all of its top cells, beyond the fanout limit (13 on
# sck's upright branch), and a region tap can hold more roots than the limit. Such a net is split into clusters
# of at most the leaf size, each with a buffer at its centre.
set cluster_buffers {}
set crowded_nets {}
dict for {name node} $trunk_nodes {
    if {[lindex $node 0] == $trunk_depth} {
        dict set crowded_nets $name [[[lindex $node 3] findITerm X] getNet]
    }
}
foreach net $leaf_nets {
    dict set crowded_nets [$net getName] $net
}
dict for {name net} $crowded_nets {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_xy $iterm]] : [continue]}}]
    if {[llength $sinks] <= $cts_cluster_size} continue
    set cluster 0
    foreach group [split_into $sinks [expr {([llength $sinks] + $cts_cluster_size - 1) / $cts_cluster_size}]] {
        set buffer [clock_buffer ${name}_cluster$cluster $cluster_master $net {*}[centre $group]]
        move_loads [lmap sink $group {lindex $sink 0}] [[$buffer findITerm X] getNet]
        lappend cluster_buffers $buffer
        lappend trunk_cells [$buffer getName]
        incr cluster
    }
}
puts "cluster buffers [llength $cluster_buffers] on nets beyond the fanout limit"
detailed_placement
estimate_parasitics -placement

# BALANCE
# Each group's mean register arrival is measured at the slow corner, and an early group gets buffers of the
# leaves' own kind behind its root, so that the delay it gains scales with the corner as the leaves' does. A
# second round corrects the first by the delay that one such buffer gave.
set balance_master sg13g2_buf_8
# A register behind an inverted branch rises on the clock's falling edge, whose time is taken off. Every clock
# here has half its period high.
proc late_arrival {scene pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 [get_pins $pin]
    }
    set found {}
    foreach {line clock edge late} [regexp -all -inline -line {^\((\S+) ([v^])\) r \S+:(\S+) f} $text] {
        if {$late eq "---"} continue
        if {$edge eq "v"} {
            set late [expr {$late - [clock_period $scene $clock] / 2.0}]
        }
        lappend found $late
    }
    if {![llength $found]} {
        error "no rising clock arrival at $pin in $scene"
    }
    tcl::mathfunc::max {*}$found
}

proc clock_period {scene clock} {
    regexp {^(shift|mbist)_} $scene -> mode
    if {![info exists mode]} {
        set mode func
    }
    set_mode $mode
    set period [get_property [get_clocks $clock] period]
    set_mode func
    return $period
}

proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {buf|inv|gcp} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pins {*}[registers_below [$output getNet]]
                }
            }
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_latencies {} {
    set latencies {}
    dict for {name group} $::group_roots {
        set pins [registers_below [lindex $group 0]]
        foreach scene {slow fast} {
            set arrivals [lmap pin $pins {late_arrival $scene $pin}]
            dict set latencies $name $scene [list [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals]]
        }
        dict set latencies $name registers [llength $pins]
    }
    return $latencies
}

proc report_groups {title latencies} {
    puts $title
    puts "group root registers slow_mean slow_min slow_max fast_mean fast_min fast_max pads"
    dict for {name corners} $latencies {
        set base [lindex [dict get $::group_roots $name] 1]
        set pads [llength [lsearch -all -glob $::balance_buffers ${base}_pad*]]
        puts [format "%s %s %d %.3f %.3f %.3f %.3f %.3f %.3f %d" $base $name [dict get $corners registers] \
            {*}[dict get $corners slow] {*}[dict get $corners fast] $pads]
    }
    foreach scene {slow fast} {
        set means [lmap {name corners} $latencies {lindex [dict get $corners $scene] 0}]
        set firsts [lmap {name corners} $latencies {lindex [dict get $corners $scene] 1}]
        set lasts [lmap {name corners} $latencies {lindex [dict get $corners $scene] 2}]
        set spreads [lmap {name corners} $latencies {expr {[lindex [dict get $corners $scene] 2] - [lindex [dict get $corners $scene] 1]}}]
        puts [format "%s: group means %.3f to %.3f, registers %.3f to %.3f, widest group %.3f" $scene \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [tcl::mathfunc::min {*}$firsts] \
            [tcl::mathfunc::max {*}$lasts] [tcl::mathfunc::max {*}$spreads]]
    }
}

set balance_buffers {}
proc pad_pin {pin base count {master {}}} {
    if {$master eq ""} {
        set master $::balance_master
    }
    for {set pad 0} {$pad < $count} {incr pad} {
        set index [llength [lsearch -all -glob $::balance_buffers ${base}_pad*]]
        set buffer [insert_buffer -buffer_cell $master -load_pins $pin \
            -buffer_name ${base}_pad$index -net_name ${base}_pad${index}_clk]
        lappend ::balance_buffers [$buffer getName]
    }
}

# A group's pads stand between its root and the tree below, where they switch only while a gate is open.
proc pad_group {name count} {
    lassign [dict get $::group_roots $name] net base
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        error "group root $name drives [llength $loads] pins, one expected"
    }
    set load [lindex $loads 0]
    pad_pin [[$load getInst] getName]/[[$load getMTerm] getName] $base $count $::group_pad_master
}

# The first round takes a pad for longer than it is, so that it falls short and the second round, with the
# measured delay of a pad, completes it towards the same aim.
set group_pad_master sg13g2_buf_4
set pad_delay 0.15
set latencies [group_latencies]
report_groups "groups after the leaves" $latencies
set latest [tcl::mathfunc::max {*}[lmap {name corners} $latencies {lindex [dict get $corners slow] 0}]]
foreach round {1 2} {
    set padded {}
    dict for {name corners} $latencies {
        set count [expr {int(floor(($latest - [lindex [dict get $corners slow] 0]) / $pad_delay + 0.5))}]
        if {$count > 0} {
            pad_group $name $count
            dict set padded $name $count
        }
    }
    puts "round $round: [tcl::mathop::+ 0 {*}[dict values $padded]] pads on [dict size $padded] groups"
    # Pads are measured where legalisation puts them: left stacked on one point, they read 0.05 ns early.
    detailed_placement
    estimate_parasitics -placement
    set before $latencies
    set latencies [group_latencies]
    set gains {}
    dict for {name count} $padded {
        lappend gains [expr {([lindex [dict get $latencies $name slow] 0] - [lindex [dict get $before $name slow] 0]) / $count}]
    }
    if {[llength $gains]} {
        set pad_delay [mean $gains]
    }
    puts [format "one group pad gives %.3f ns at the slow corner" $pad_delay]
}

# TRIM
# A pad moves a group by 0.11 to 0.13 ns and leaves up to half of that. A group still early by more than a
# quarter pad takes a smaller drive buffer, which slows its leaves a little, and keeps it only where that
# brings the group nearer the aim.
set trim_master sg13g2_buf_2
set trimmed {}
dict for {name corners} $latencies {
    set early [expr {$latest - [lindex [dict get $corners slow] 0]}]
    if {$early > $pad_delay / 4} {
        set drive [$block findInst [lindex [dict get $group_roots $name] 1]_00]
        dict set trimmed $name [list $drive [[$drive getMaster] getName] $early]
        $drive swapMaster [[ord::get_db] findMaster $trim_master]
    }
}
estimate_parasitics -placement
set latencies [group_latencies]
set kept 0
dict for {name trim} $trimmed {
    lassign $trim drive master early
    if {abs($latest - [lindex [dict get $latencies $name slow] 0]) >= $early} {
        $drive swapMaster [[ord::get_db] findMaster $master]
    } else {
        incr kept
    }
}
puts "trim: $kept of [dict size $trimmed] groups keep a smaller drive buffer"
detailed_placement
estimate_parasitics -placement
set latencies [group_latencies]
report_groups "groups after balancing" $latencies

# TEST CLOCK MUXES
# In shift mode every mux passes clk, so each muxed tree is padded at the mux's clk input until its registers
# arrive with the clk registers. Left early or late, the tree costs hold buffers on every scan link and shift
# capture that crosses into it. An inverted branch is first padded to its upright twin in shift mode.
set clk_mean [mean [lmap {name corners} $latencies {lindex [dict get $corners slow] 0}]]
proc mux_tap {inst} {
    dict for {name iterms} $::early_taps {
        foreach iterm $iterms {
            if {[$iterm getInst] eq $inst} {
                return [list $name [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    error "no tap drives [$inst getName]"
}

foreach inst $clock_muxes {
    lassign [mux_tap $inst] tap_name
    set branches {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set branch [$iterm getInst]
        set pins [registers_below [[output_of $branch] getNet]]
        lappend branches [list [$branch getName]/[[$iterm getMTerm] getName] \
            [mean [lmap pin $pins {late_arrival shift_slow $pin}]]]
    }
    if {[llength $branches] < 2} continue
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
    set index 0
    foreach branch $branches {
        set count [expr {int(floor(($latest - [lindex $branch 1]) / $pad_delay + 0.5))}]
        puts [format "%s branch %s at %.3f ns, %d pads" $tap_name [lindex $branch 0] [lindex $branch 1] $count]
        pad_pin [lindex $branch 0] [string map {clk_tap clk_branch} $tap_name]_$index $count
        incr index
    }
}
estimate_parasitics -placement

proc mux_arrivals {} {
    set arrivals {}
    foreach inst $::clock_muxes {
        set pins [registers_below [[$inst findITerm X] getNet]]
        dict set arrivals $inst [mean [lmap pin $pins {late_arrival shift_slow $pin}]]
    }
    return $arrivals
}
# A tree that is late even without pads takes its tap from the trunk node one level up, until none is late.
proc move_tap_up {name} {
    set node [dict get $::tap_nodes $name]
    if {$node eq "clk_root"} {
        return 0
    }
    set parent [parent_node $node]
    while {![has_room $parent]} {
        if {$parent eq "clk_root"} {
            return 0
        }
        set parent [parent_node $parent]
    }
    set tap [$::block findInst $name]
    set input [$tap findITerm A]
    $input disconnect
    $input connect [[[lindex [dict get $::trunk_nodes $parent] 3] findITerm X] getNet]
    place_at $tap {*}[lrange [dict get $::trunk_nodes $parent] 1 2]
    dict set ::tap_nodes $name $parent
    return 1
}

proc mux_pads {inst arrival} {
    expr {int(floor(($::clk_mean - $arrival) / $::pad_delay + 0.5))}
}

set moved 1
while {$moved} {
    set moved 0
    dict for {inst arrival} [mux_arrivals] {
        set tap_name [lindex [mux_tap $inst] 0]
        if {[mux_pads $inst $arrival] < 0 && [move_tap_up $tap_name]} {
            puts [format "%s registers at %.3f ns in shift against %.3f for clk, tap moves up to %s" $tap_name \
                $arrival $clk_mean [dict get $tap_nodes $tap_name]]
            set moved 1
        }
    }
    estimate_parasitics -placement
}
foreach round {1 2} {
    dict for {inst arrival} [mux_arrivals] {
        lassign [mux_tap $inst] tap_name pin
        set count [mux_pads $inst $arrival]
        puts [format "round %d: %s registers at %.3f ns in shift against %.3f for clk, %d pads" $round $tap_name \
            $arrival $clk_mean $count]
        pad_pin $pin $tap_name $count
    }
    estimate_parasitics -placement
}
dict for {inst arrival} [mux_arrivals] {
    puts [format "%s registers at %.3f ns in shift after padding" [lindex [mux_tap $inst] 0] $arrival]
}

detailed_placement
# Repairs keep the designed cells as they are.
foreach name [concat $trunk_cells $balance_buffers] {
    set_dont_touch [get_cells $name]
}
estimate_parasitics -placement
report_groups "groups after balancing" [group_latencies]

# SUPPLIES
global_connect
