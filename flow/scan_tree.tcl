source [file dirname [info script]]/config.tcl
load_scenes stitch
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# The kit's fanout limit of 8 holds at every level. The slew aim is the one that the tree's own buffers are
# sized to, well inside the Liberty limit of 2.5 ns. A load further from its driver than the trunk step gets
# repeaters on the way. At 700 um the largest buffer missed the aim on the test_mode wires, and at 400 um
# scan_en took 14 levels instead of 10.
set fanout_limit 8
set fanout_max_slew 0.5
# Above the leaves the loads are the tree's own buffers, often grown to the largest size and spread up to a trunk
# step from their driver. Eight of them missed the slew aim behind the largest buffer, so those levels take six.
set fanout_upper_limit 6
set fanout_trunk_step 600.0
set fanout_sizes {
    buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    inverter {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

source [file dirname [info script]]/fanout_nets.tcl
puts "fanout trees for [dict keys $roots]"

# Walks the buffers and inverters behind a net and gives back its sinks, each with the number of inversions
# on its way, and the repeaters passed.
proc fanout_cone {net inversions} {
    set sinks {}
    set repeaters {}
    if {[llength [$net getBTerms]]} {
        error "[$net getName] reaches a port through repeaters"
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            lappend sinks [list $pin $inversions]
            continue
        }
        lappend repeaters $inst
        lassign [fanout_cone [[output_of $inst] getNet] [expr {$inversions + ($kind eq "inverter")}]] more others
        lappend sinks {*}$more
        lappend repeaters {*}$others
    }
    list $sinks $repeaters
}

# CLUSTERS
# Loads are cut in halves across the longer side of their box until each part fits one driver, and at the
# leaves also the trunk step. Each half gets a whole number of parts, so the parts come out nearly equal.
proc partition {loads span limit} {
    set count [llength $loads]
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && ($count == 1 || $width + $height <= $span)} {
        return [list $loads]
    }
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set left_count [expr {$count * ($parts / 2) / $parts}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    concat [partition [lrange $sorted 0 $left_count-1] $span $limit] [partition [lrange $sorted $left_count end] $span $limit]
}

proc centre_of {loads} {
    set count [llength $loads]
    list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
}

proc place_at {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc load_point {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not placed"
    }
    list $x $y $pin
}

proc new_cell {kind name point} {
    set master [$::db findMaster [lindex [dict get $::fanout_sizes $kind] 0]]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [output_of $inst] connect $net
    place_at $inst $point
    lappend ::tree_cells $inst
    lappend ::tree_nets $net
    list $inst $net [list {*}$point [$inst findITerm A]]
}

# Hangs the loads on a net driven from the given point. A load further away than the trunk step is reached
# through repeaters spaced evenly along the way.
proc hang {net from loads label} {
    lassign $from from_x from_y
    foreach load $loads {
        lassign $load x y pin
        set length [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($::dbu)}]
        set repeaters [expr {int(ceil($length / $::fanout_trunk_step)) - 1}]
        for {set step $repeaters} {$step >= 1} {incr step -1} {
            set share [expr {double($step) / ($repeaters + 1)}]
            set point [list [expr {round($from_x + $share * ($x - $from_x))}] \
                [expr {round($from_y + $share * ($y - $from_y))}]]
            lassign [new_cell buffer ${label}_tree_wire_[incr ::wire_index] $point] repeater repeater_net input
            $pin connect $repeater_net
            set pin [lindex $input 2]
        }
        $pin connect $net
    }
}

# Clusters from the leaves up: a buffer at the centre of each cluster, then clusters of those buffers, until no
# more loads are left than the top may take. Gives back the loads of the top.
proc cluster_tree {loads label top_limit} {
    set level 0
    set span [expr {$::fanout_trunk_step * $::dbu}]
    set limit $::fanout_limit
    while {[llength $loads] > $top_limit || ($level == 0 && [llength $loads] > 1)} {
        incr level
        set index 0
        set parents {}
        foreach cluster [partition $loads $span $limit] {
            set centre [centre_of $cluster]
            lassign [new_cell buffer ${label}_tree_${level}_$index $centre] buffer net input
            hang $net $centre $cluster $label
            lappend parents $input
            incr index
        }
        set loads $parents
        set span Inf
        set limit $::fanout_upper_limit
    }
    return $loads
}

# Depth counts the repeaters from the driver to the furthest sink.
proc depth {net} {
    set deepest 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [repeater_kind [$pin getInst]] eq ""} continue
        set deepest [expr {max($deepest, 1 + [depth [[output_of [$pin getInst]] getNet]])}]
    }
    return $deepest
}

# TREES
# Whatever placement repair left behind each driver is taken out first, and every sink is hung on the new tree
# with the polarity it had. Sinks behind an odd number of inverters get a tree of their own behind one inverter.
# The pads and the bypass muxes are weak drivers, so a buffer next to each drives the root buffer, which stands
# at the centre of the top loads.
set tree_cells {}
set tree_nets {}
set wire_index 0
dict for {label driver} $roots {
    set root [$driver getNet]
    lassign [fanout_cone $root 0] sinks repeaters

    # The spare registers are dont_touch, and taking a repeater out moves their pins too. Their marks are
    # lifted until the new tree holds them.
    set held [lsort -unique [lmap sink $sinks {
        set inst [[lindex $sink 0] getInst]
        expr {[$inst isDoNotTouch] ? $inst : [continue]}
    }]]
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    foreach repeater $repeaters {
        set net [[output_of $repeater] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    set direct {}
    set inverted {}
    foreach sink $sinks {
        lassign $sink pin inversions
        $pin disconnect
        if {$inversions % 2} {
            lappend inverted [load_point $pin]
        } else {
            lappend direct [load_point $pin]
        }
    }

    set tops [cluster_tree $direct $label [expr {$fanout_upper_limit - ([llength $inverted] > 0)}]]
    if {[llength $inverted]} {
        set inverted_tops [cluster_tree $inverted ${label}_inverted $fanout_upper_limit]
        set centre [centre_of $inverted_tops]
        lassign [new_cell inverter ${label}_tree_inverter $centre] inverter net input
        hang $net $centre $inverted_tops $label
        lappend tops $input
    }
    set centre [centre_of $tops]
    lassign [new_cell buffer ${label}_tree_root $centre] buffer net root_input
    hang $net $centre $tops $label
    set at [lrange [load_point $driver] 0 1]
    lassign [new_cell buffer ${label}_tree_drive $at] buffer net input
    hang $net $at [list $root_input] $label
    [lindex $input 2] connect $root
    foreach inst $held {
        $inst setDoNotTouch 1
    }

    lappend tree_nets $root
    puts [format "%-10s %5d sinks (%d inverted), %4d repeaters removed, depth %d" $label [llength $sinks] \
        [llength $inverted] [llength $repeaters] [depth $root]]
}
global_connect

# LEGALISATION
detailed_placement
check_placement -verbose

# SIZING
# Each cell is grown until the slew at its loads meets the aim, from the leaves up, since a larger cell loads
# its own driver more. test_mode is held by case analysis in every mode, so its trees would show no slew. The
# hold is lifted in shift mode for the sizing and put back after it.
set_mode shift
unset_case_analysis [get_ports test_mode]
set rounds 0
while 1 {
    estimate_parasitics -placement
    set grown 0
    foreach inst $tree_cells {
        set loads [get_pins -of_objects [get_nets [[[output_of $inst] getNet] getName]] -filter "direction == input"]
        set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$slew <= $fanout_max_slew} continue
        set master [[$inst getMaster] getName]
        foreach ladder [dict values $fanout_sizes] {
            set next [lindex $ladder [lsearch -exact $ladder $master]+1]
            if {$master in $ladder && $next ne ""} {
                replace_cell [$inst getName] $next
                incr grown
            }
        }
    }
    incr rounds
    puts "sizing round $rounds: $grown cells grown"
    if {$grown == 0} break
    if {$rounds == 8} {
        error "the fanout trees still grow after $rounds rounds"
    }
    detailed_placement
}
check_placement -verbose

# LIMITS
# Every load of every tree net must meet the slew aim, and the drivers their fanout and capacitance limits.
set worst_slew 0.0
set worst_pin {}
foreach net $tree_nets {
    set pins [get_pins -of_objects [get_nets [$net getName]]]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $fanout_max_slew} {
            puts [format "slew %.3f ns at %s" $slew [get_full_name $pin]]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set loads [llength [lsearch -all -exact [lmap pin $pins {get_property $pin direction}] input]]
    if {$loads > $fanout_limit} {
        error "[$net getName] drives $loads loads"
    }
}
puts [format "worst slew on the fanout trees %.3f ns at %s" $worst_slew $worst_pin]
if {$worst_slew > $fanout_max_slew} {
    error "a fanout tree misses its slew aim of $fanout_max_slew ns"
}
with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set drivers [lmap inst [concat $tree_cells [lmap pin [dict values $roots] {$pin getInst}]] {
    string map {\\ {}} [$inst getName]
}]
foreach {line driver} [regexp -all -inline -line {^(\S+)/\S+\s.*\(VIOLATED\)$} $violations] {
    if {$driver in $drivers} {
        error "a fanout tree breaks a limit: $line"
    }
}
set_case_analysis 1 [get_ports test_mode]
set_scene slow

# KEEP
# The repairs after this stage would rebuild the trees as chains again, so every tree cell and net is kept.
set_dont_touch [concat [lmap inst $tree_cells {$inst getName}] [lmap net $tree_nets {$net getName}]]
puts "[llength $tree_cells] tree cells, [llength $tree_nets] tree nets kept"

# CHECKS
set dir [stage_dir fanout]
check_constraints $dir/check_setup.rpt
check_macros
check_supplies $dir
save_stage fanout
