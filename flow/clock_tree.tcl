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
        reconnect_pin $iterm $net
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
    return $buffer
}

# A root stands beside the drive buffer at the top of its tree, so that the weak output of a clock gate drives
# only a short wire. Placed at the centre of its part, a root whose part straddles an SRAM went to one side of
# the halo while its drive buffer went to the other: the gate of march engine 5 then drove 192 um, and its
# registers came 0.53 ns after the rest of their group.
proc place_beside {root top} {
    lassign [pin_xy [$top findITerm A]] x y
    place_at $root $x $y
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
        place_beside $root [grow_group $net $part clk_group$part_count]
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
    place_beside $root [grow_group $net $part clk_group$part_count]
    dict set group_roots [$root getName] [list $net clk_group$part_count]
    incr part_count
}
puts "ungated parts [llength $free_roots] for [llength $free_sinks] registers, leaf buffers $leaf_count,\
    group buffers [expr {[llength $group_cells] - $leaf_count}]"

# TRUNK
# The trunk is an H-tree of two levels below a centre node, so that every branch of a level is as long as its
# twins and every region tap lies four buffers below the pad. The centre stands at the medians of the group
# roots. Its four quarter nodes lie symmetric about it, and each quarter node's four cell nodes symmetric about
# that, at the mean offsets of the roots' quarters and cells, so that the arms fit the floorplan around the
# store column. A node that falls on an SRAM or its halo moves to the nearest side of the halo. Each root then
# takes the nearest cell node with room, and a cell node splits its roots into regions of at most eight, each
# with a region tap at its centre.
set trunk_depth 3
set trunk_masters {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}
set cell_regions 7                    ;# region taps a cell node may drive, one place kept for a mux tap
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

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc quarters {sinks x y} {
    set parts [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach sink $sinks {
        dict lappend parts [expr {([lindex $sink 1] >= $x) + 2 * ([lindex $sink 2] >= $y)}] $sink
    }
    return $parts
}

# The offset of a level is the mean distance of its parts' centres from their parent, over all parts.
proc arm_offsets {parents} {
    set dx {}
    set dy {}
    foreach {x y sinks} $parents {
        dict for {quarter part} [quarters $sinks $x $y] {
            if {![llength $part]} continue
            lassign [centre $part] part_x part_y
            lappend dx [expr {abs($part_x - $x)}]
            lappend dy [expr {abs($part_y - $y)}]
        }
    }
    list [expr {round([mean $dx])}] [expr {round([mean $dy])}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arm_points {x y dx dy} {
    list [list [expr {$x - $dx}] [expr {$y - $dy}]] [list [expr {$x + $dx}] [expr {$y - $dy}]] \
        [list [expr {$x - $dx}] [expr {$y + $dy}]] [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

set trunk_nodes {}
set region_taps {}
lassign [pin_xy [$clock_pad findITerm p2c]] pad_x pad_y
set root_buffer [clock_buffer clk_root sg13g2_buf_16 $root_net $pad_x $pad_y]
dict set trunk_nodes clk_root [list -1 {*}[pin_xy [$root_buffer findITerm X]] $root_buffer]

lassign [free_point [median [lmap sink $region_sinks {lindex $sink 1}]] \
    [median [lmap sink $region_sinks {lindex $sink 2}]]] centre_x centre_y
lassign [arm_offsets [list $centre_x $centre_y $region_sinks]] quarter_dx quarter_dy
set cell_parents {}
set quarter_parts [quarters $region_sinks $centre_x $centre_y]
foreach point [arm_points $centre_x $centre_y $quarter_dx $quarter_dy] quarter {0 1 2 3} {
    lappend cell_parents {*}$point [dict get $quarter_parts $quarter]
}
lassign [arm_offsets $cell_parents] cell_dx cell_dy
puts [format "trunk centre %.1f %.1f, quarter arms %.1f %.1f, cell arms %.1f %.1f um" \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$quarter_dx / double($dbu)}] \
    [expr {$quarter_dy / double($dbu)}] [expr {$cell_dx / double($dbu)}] [expr {$cell_dy / double($dbu)}]]

set centre [clock_buffer clk_trunk [lindex $trunk_masters 0] [[$root_buffer findITerm X] getNet] $centre_x $centre_y]
dict set trunk_nodes clk_trunk [list 0 $centre_x $centre_y $centre]
set cell_nodes {}
foreach point [arm_points $centre_x $centre_y $quarter_dx $quarter_dy] quarter {0 1 2 3} {
    lassign [free_point {*}$point] x y
    set name clk_trunk_$quarter
    set node [clock_buffer $name [lindex $trunk_masters 1] [[$centre findITerm X] getNet] $x $y]
    dict set trunk_nodes $name [list 1 $x $y $node]
    foreach cell_point [arm_points {*}$point $cell_dx $cell_dy] cell {0 1 2 3} {
        lassign [free_point {*}$cell_point] cell_x cell_y
        lappend cell_nodes [list ${name}_$cell $cell_x $cell_y $node]
    }
}

# Each root goes to the nearest cell node with room. The roots that would lose the most by going to their second
# choice go first, so that a full node passes on the roots that lie nearest another node, and no region of a
# crowded quarter is sent to a far node, whose long branch would bring its roots the clock late.
proc distance {x0 y0 x1 y1} {
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}
set root_capacity [expr {$cell_regions * $cts_cluster_size}]
set cell_roots {}
foreach node $cell_nodes {
    dict set cell_roots [lindex $node 0] {}
}
set waiting {}
foreach sink $region_sinks {
    lappend waiting [list $sink [lsort -integer -index 0 [lmap node $cell_nodes {
        list [distance {*}[lrange $node 1 2] {*}[lrange $sink 1 2]] [lindex $node 0]
    }]]]
}
proc open_choices {choices} {
    lmap choice $choices {
        expr {[llength [dict get $::cell_roots [lindex $choice 1]]] < $::root_capacity ? $choice : [continue]}
    }
}
while {[llength $waiting]} {
    # The regrets hold until a node fills, so the roots are ordered once for each node that fills.
    set ranked {}
    foreach item $waiting {
        set choices [open_choices [lindex $item 1]]
        if {![llength $choices]} {
            error "no cell node of the trunk has room for another root"
        }
        set regret [expr {[llength $choices] > 1 ? [lindex $choices 1 0] - [lindex $choices 0 0] : 1 << 40}]
        lappend ranked [list $regret {*}$item]
    }
    set waiting {}
    set filled 0
    foreach item [lsort -integer -decreasing -index 0 $ranked] {
        lassign $item regret sink choices
        if {$filled} {
            lappend waiting [list $sink $choices]
            continue
        }
        set name [lindex [open_choices $choices] 0 1]
        dict lappend cell_roots $name $sink
        if {[llength [dict get $cell_roots $name]] >= $root_capacity} {
            set filled 1
        }
    }
}
foreach name [dict keys $cell_roots] {
    if {![llength [dict get $cell_roots $name]]} {
        dict unset cell_roots $name
    }
}

foreach node $cell_nodes {
    lassign $node name x y parent
    if {![dict exists $cell_roots $name]} {
        puts "cell node $name has no roots and is left out"
        continue
    }
    set inst [clock_buffer $name [lindex $trunk_masters 2] [[$parent findITerm X] getNet] $x $y]
    dict set trunk_nodes $name [list 2 $x $y $inst]
    set sinks [dict get $cell_roots $name]
    set region 0
    foreach part [split_into $sinks [expr {([llength $sinks] + $cts_cluster_size - 1) / $cts_cluster_size}]] {
        lassign [centre $part] part_x part_y
        set tap [clock_buffer ${name}_$region [lindex $trunk_masters 3] [[$inst findITerm X] getNet] $part_x $part_y]
        move_loads [lmap sink $part {lindex $sink 0}] [[$tap findITerm X] getNet]
        dict set trunk_nodes ${name}_$region [list 3 $part_x $part_y $tap]
        dict set region_taps ${name}_$region [lmap sink $part {lindex $sink 0}]
        incr region
    }
}
puts "trunk buffers [dict size $trunk_nodes], regions [dict size $region_taps],\
    sinks per region [lsort -integer -unique [lmap {name loads} $region_taps {llength $loads}]]"

# The way of each region tap from the pad, through the centre, its quarter and its cell node.
set trunk_lines {}
dict for {name node} $trunk_nodes {
    if {[lindex $node 0] != 3} continue
    set length 0
    set child $name
    set x [lindex $node 1]
    set y [lindex $node 2]
    while {$child ne "clk_root"} {
        set parent [expr {[regsub {_\d+$} $child {} up] ? $up : "clk_root"}]
        lassign [dict get $trunk_nodes $parent] depth parent_x parent_y
        incr length [distance $x $y $parent_x $parent_y]
        set x $parent_x
        set y $parent_y
        set child $parent
    }
    lappend trunk_lines [format "%s %d %.1f %.1f %.1f" $name [llength [dict get $region_taps $name]] \
        [expr {[lindex $node 1] / double($dbu)}] [expr {[lindex $node 2] / double($dbu)}] [expr {$length / double($dbu)}]]
}

# EARLY TAPS
# The SRAM ports and the test clock muxes hang on taps of their own instead of a region, so that their clocks
# lead the registers of the regions. An SRAM port's clock and BIST clock come from one tap. A mux's tap hangs on
# the trunk at a named depth, chosen from the leaves that follow the mux.
set mux_tap_depth 2
# The SRAM ports take their clock from two SRAM nodes beside the root buffer, both on the pad's net, instead of
# the quarter nodes. On the quarter nodes their taps led the registers that launch into them by as little as
# 0.02 ns at the fast corner, against an SRAM hold time of 0.37 ns, and their inputs took 259 hold buffers;
# only the ports whose taps found no room there and climbed to the root kept their 1.3 lead. Each node drives
# one side of the SRAM column, and each tap stands at its port's clock pins, so the node's strong output drives
# the long wire and the tap's edge at the pins stays sharp.
set sram_node_master sg13g2_buf_16
set sram_nodes {
    clk_trunk_sram_0 {clk_tap_cnt_a clk_tap_es0_a clk_tap_es0_b clk_tap_es1_a clk_tap_es1_b clk_tap_es2_a clk_tap_es2_b}
    clk_trunk_sram_1 {clk_tap_es3_a clk_tap_es3_b clk_tap_es4_a clk_tap_es4_b clk_tap_es5_a clk_tap_es5_b clk_tap_ph_a
        clk_tap_ph_b}
}
dict for {node taps} $sram_nodes {
    set inst [clock_buffer $node $sram_node_master $root_net $pad_x $pad_y]
    dict set trunk_nodes $node [list -2 {*}[pin_xy [$inst findITerm X]] $inst]
}
proc sram_node_of {tap} {
    dict for {node taps} $::sram_nodes {
        if {$tap in $taps} {
            return $node
        }
    }
    error "no SRAM node names the tap $tap"
}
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
    set depth $mux_tap_depth
    lassign [centre [lmap iterm $iterms {list $iterm {*}[pin_xy $iterm]}]] x y
    if {$is_sram} {
        set node_name [sram_node_of $name]
        dict set tap_nodes $name $node_name
        set source [[[lindex [dict get $trunk_nodes $node_name] 3] findITerm X] getNet]
        set tap [clock_buffer $name sg13g2_buf_8 $source $x $y]
        move_loads $iterms [[$tap findITerm X] getNet]
        lappend tap_cells $tap
        continue
    }
    # The tap stands beside its trunk buffer and drives the way to the pins, so the trunk sees one input more.
    set node_name [nearest_node $depth $x $y]
    dict set tap_nodes $name $node_name
    set node [dict get $trunk_nodes $node_name]
    set source [[[lindex $node 3] findITerm X] getNet]
    set tap [clock_buffer $name sg13g2_buf_8 $source [lindex $node 1] [lindex $node 2]]
    move_loads $iterms [[$tap findITerm X] getNet]
    lappend tap_cells $tap
}
puts "early taps [dict size $early_taps]: SRAM ports on [dict size $sram_nodes] SRAM nodes, muxes on trunk depth\
    $mux_tap_depth"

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

# GROUP ARRIVALS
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

# TEST CLOCK MUX TAPS
# In shift mode every mux passes clk. A muxed tree that arrives late in shift mode takes its tap from the trunk
# node one level up, until none is late, and an inverted branch is padded to its upright twin. This is settled
# on the estimate before the trunk is routed, since a tap's input lies on a trunk net. Early trees get their pads
# at the mux's clk input once the groups are balanced.
set pad_delay 0.13
set group_pad_master sg13g2_buf_4
set balance_buffers {}
set latencies [group_latencies]
report_groups "groups after the leaves" $latencies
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
detailed_placement

# TRUNK ROUTE
# The trunk's cells are fixed before its route, since the placer would otherwise move them off their wires.
source [file dirname [info script]]/clock_trunk.tcl
set cts_dir [stage_dir cts]
set fixed_cells [concat [lmap {name node} $trunk_nodes {lindex $node 3}] $tap_cells]
foreach inst $fixed_cells {
    $inst setPlacementStatus FIRM
}
set trunk [trunk_nets]
write_trunk_nets $trunk $cts_dir/trunk_nets.txt
route_trunk $trunk $cts_dir
write_trunk_shapes $trunk $cts_dir/trunk_shapes.txt
hold_trunk $trunk
set file [open $cts_dir/trunk.rpt w]
puts $file "tap roots x_um y_um way_from_pad_um"
puts $file [join $trunk_lines \n]
close $file

# BALANCE PARASITICS
# The groups are balanced on the trunk's extraction and on the global route below the region taps. Each edit
# below is routed again incrementally before it is measured.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $cts_dir/balance_congestion.rpt
proc balance_parasitics {} {
    estimate_parasitics -global_routing
    read_corner_spef $::cts_dir/trunk.spef
}
estimate_parasitics -global_routing
puts "on the global route: [late_arrival slow clk_trunk_0/A] at the first quarter node"
read_trunk_parasitics $trunk $cts_dir/trunk.spef
puts "with the trunk extracted: [late_arrival slow clk_trunk_0/A] at the first quarter node"

proc edit_begin {} {
    global_route -start_incremental
}

proc edit_end {} {
    detailed_placement
    global_route -end_incremental
    balance_parasitics
}

# BALANCE
# Each group's mean register arrival at the slow corner is held against an aim at the 75th percentile of the
# groups. A group early or late by more than the tolerance first takes another drive buffer, then another region
# tap, and only then pads of the drive buffer's own kind behind its root. Each step is kept only for the groups
# that it brings nearer the aim. In the 1.6 outline the latest groups (the DS2 framers of port 2) stay about
# 0.08 ns later on the routed wires than on the balance's estimate, so the aim sits high and the early groups
# take the pads. At the 60th percentile and 90 pads every pad went and the register skew was 0.239/0.120 ns.
set balance_tolerance 0.04
set pad_limit 240
set drive_masters {early sg13g2_buf_2 late sg13g2_buf_8}
set latencies [group_latencies]
report_groups "groups on the routed trunk" $latencies
set means [lsort -real [lmap {name corners} $latencies {lindex [dict get $corners slow] 0}]]
set aim [lindex $means [expr {int(0.75 * [llength $means])}]]
puts [format "aim %.3f ns at the slow corner" $aim]

proc group_error {latencies name} {
    expr {[lindex [dict get $latencies $name slow] 0] - $::aim}
}

proc keep_better {before after edits undo} {
    set kept 0
    dict for {name edit} $edits {
        if {abs([group_error $after $name]) < abs([group_error $before $name]) - 0.005} {
            incr kept
        } else {
            apply $undo $name $edit
        }
    }
    return $kept
}

# Drive buffers
edit_begin
set edits {}
dict for {name corners} $latencies {
    set error [group_error $latencies $name]
    if {abs($error) <= $balance_tolerance} continue
    set drive [$block findInst [lindex [dict get $group_roots $name] 1]_00]
    set master [dict get $drive_masters [expr {$error < 0 ? "early" : "late"}]]
    dict set edits $name [list $drive [[$drive getMaster] getName]]
    $drive swapMaster [[ord::get_db] findMaster $master]
}
edit_end
set before $latencies
set latencies [group_latencies]
edit_begin
set kept [keep_better $before $latencies $edits {{name edit} {
    lassign $edit drive master
    $drive swapMaster [[ord::get_db] findMaster $master]
}}]
edit_end
puts "drive buffers: $kept of [dict size $edits] groups keep another drive buffer"
set latencies [group_latencies]

# Region taps
# A root may move to a region tap within the tap reach that has room, where the tap's arrival and the wire
# bring its own arrival nearer the aim. The wire is priced by the mean delay per micron of the roots' present
# wires.
set tap_reach 400.0
proc root_input {name} {
    set root [$::block findInst $name]
    set pin [expr {[$root findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    $root findITerm $pin
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc region_loads {tap} {
    llength [lmap iterm [[[$tap findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

foreach round {1 2} {
    set tap_arrivals {}
    dict for {tap_name node} $trunk_nodes {
        if {[lindex $node 0] == $trunk_depth} {
            dict set tap_arrivals $tap_name [late_arrival slow $tap_name/X]
        }
    }
    set file [open $cts_dir/tap_arrivals.txt w]
    dict for {tap_name arrival} $tap_arrivals {
        puts $file [format "%s %.4f %.4f" $tap_name $arrival [late_arrival fast $tap_name/X]]
    }
    close $file
    set rates {}
    dict for {name corners} $latencies {
        set input [root_input $name]
        set tap [net_driver [$input getNet]]
        if {$tap eq "NULL" || ![dict exists $tap_arrivals [$tap getName]]} continue
        lassign [pin_xy $input] x y
        set length [distance $x $y {*}[pin_xy [$tap findITerm X]]]
        if {$length > 20 * $dbu} {
            lappend rates [expr {([late_arrival slow $name/[[$input getMTerm] getName]] - \
                [dict get $tap_arrivals [$tap getName]]) / ($length / double($dbu))}]
        }
    }
    set wire_rate [mean $rates]
    puts [format "region wire %.5f ns per um over %d roots" $wire_rate [llength $rates]]

    # A tap that gives up a root takes none in the same round, so that a move taken back never leaves its first
    # tap above the fanout limit. Without this one region tap of the 1.5 layout ended with 9 roots.
    edit_begin
    set edits {}
    set vacated {}
    dict for {name corners} $latencies {
        set error [group_error $latencies $name]
        if {abs($error) <= $balance_tolerance} continue
        set input [root_input $name]
        set tap [net_driver [$input getNet]]
        if {$tap eq "NULL" || ![dict exists $tap_arrivals [$tap getName]]} continue
        lassign [pin_xy $input] x y
        set now [late_arrival slow $name/[[$input getMTerm] getName]]
        set best {}
        dict for {tap_name arrival} $tap_arrivals {
            set candidate [$block findInst $tap_name]
            if {$candidate eq $tap || [region_loads $candidate] >= $cts_cluster_size} continue
            if {[dict exists $vacated $tap_name]} continue
            set length [expr {[distance $x $y {*}[pin_xy [$candidate findITerm X]]] / double($dbu)}]
            if {$length > $tap_reach} continue
            set change [expr {$arrival + $wire_rate * $length - $now}]
            set left [expr {abs($error + $change)}]
            if {$left < abs($error) - 0.01 && ($best eq "" || $left < [lindex $best 1])} {
                set best [list $candidate $left]
            }
        }
        if {$best eq ""} continue
        set candidate [lindex $best 0]
        dict set edits $name [list $input [$input getNet]]
        dict set vacated [$tap getName] 1
        $input disconnect
        $input connect [[$candidate findITerm X] getNet]
    }
    edit_end
    set before $latencies
    set latencies [group_latencies]
    edit_begin
    set kept [keep_better $before $latencies $edits {{name edit} {
        lassign $edit input net
        $input disconnect
        $input connect $net
    }}]
    edit_end
    puts "region taps, round $round: $kept of [dict size $edits] groups keep another region tap"
    set latencies [group_latencies]
}
dict for {tap_name node} $trunk_nodes {
    if {[lindex $node 0] == $trunk_depth && [region_loads [lindex $node 3]] > $cts_cluster_size} {
        error "region tap $tap_name drives [region_loads [lindex $node 3]] roots, above the fanout limit"
    }
}

# Pads
# Groups still early by more than half a pad take pads, the earliest first, up to the pad limit.
edit_begin
set early {}
dict for {name corners} $latencies {
    set count [expr {int(floor(-[group_error $latencies $name] / $pad_delay + 0.5))}]
    if {$count > 0} {
        lappend early [list $name $count [group_error $latencies $name]]
    }
}
set padded 0
foreach item [lsort -real -index 2 $early] {
    lassign $item name count
    set count [expr {min($count, $pad_limit - $padded)}]
    if {$count <= 0} break
    pad_group $name $count
    incr padded $count
}
edit_end
puts "pads: $padded on [llength $early] early groups"
set latencies [group_latencies]
report_groups "groups after balancing" $latencies

# MUX PADS
# Each early muxed tree gets pads at its mux's clk input, which lies below the trunk, in two rounds.
set clk_mean [mean [lmap {name corners} $latencies {lindex [dict get $corners slow] 0}]]
foreach round {1 2} {
    edit_begin
    dict for {inst arrival} [mux_arrivals] {
        lassign [mux_tap $inst] tap_name pin
        set count [mux_pads $inst $arrival]
        puts [format "round %d: %s registers at %.3f ns in shift against %.3f for clk, %d pads" $round $tap_name \
            $arrival $clk_mean $count]
        pad_pin $pin $tap_name $count
    }
    edit_end
}
dict for {inst arrival} [mux_arrivals] {
    puts [format "%s registers at %.3f ns in shift after padding" [lindex [mux_tap $inst] 0] $arrival]
}

# ROOT ARRIVALS
# The arrival at each group root as balanced, against which the final extraction is held.
set file [open $cts_dir/root_arrivals.txt w]
dict for {name group} $group_roots {
    set input [root_input $name]
    set pin $name/[[$input getMTerm] getName]
    puts $file [format "%s %.4f %.4f" [string map {\\ {}} $pin] [late_arrival slow $pin] [late_arrival fast $pin]]
}
close $file

# Repairs keep the designed cells as they are.
foreach name [concat $trunk_cells $balance_buffers] {
    set_dont_touch [get_cells $name]
}

release_trunk

# SUPPLIES
global_connect
