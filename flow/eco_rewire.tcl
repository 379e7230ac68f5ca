source [file dirname [info script]]/config.tcl
set eco_out $::env(ECO_OUT)
set dir $eco_out/rewire
file mkdir $dir
read_db $flow_out/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# NAMES
# Patterns are matched against the netlist names with their escapes taken out. Brackets stand for themselves.
proc name_matches {pattern name} {
    set glob [string map [list "\\" "\\\\" "\[" "\\\[" "\]" "\\\]"] $pattern]
    string match $glob [string map [list "\\" ""] $name]
}

proc plain {name} {
    string map [list "\\" ""] $name
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a net up through buffers to the first cell that is none.
proc root_cell {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return ""
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc layers_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set name [$via getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        dict set layers $name 1
    }
    lsort [dict keys $layers]
}

# Reset trees, spare cells and their tie nets are dont_touch, so that no repair takes them apart. The marks are
# lifted only while a pin moves.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marks $old [$old isDoNotTouch]
    }
    foreach {object mark} $marks {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} $marks {
        $object setDoNotTouch $mark
    }
}

# CHANGE LIST
set changes {}
proc eco_change {name args} {
    set change [dict create name $name kind spare input tie max_loads 8 root "" cluster ""]
    foreach {option value} $args {
        if {$option ni {-fix -spare -input -count -max_loads -root -cluster -pins}} {
            error "change $name: unknown option $option"
        }
        dict set change [string range $option 1 end] $value
    }
    foreach key {fix spare count pins} {
        if {![dict exists $change $key]} {
            error "change $name gives no -$key"
        }
    }
    if {![llength [dict get $change pins]] && [dict get $change cluster] eq ""} {
        error "change $name names no pins, so it must give -cluster"
    }
    lappend ::changes $change
}
proc eco_move {name args} {
    set change [dict create name $name kind move max_loads 8]
    foreach {option value} $args {
        if {$option ni {-fix -net -count -max_loads -pins}} {
            error "change $name: unknown option $option"
        }
        dict set change [string range $option 1 end] $value
    }
    foreach key {fix net count pins} {
        if {![dict exists $change $key]} {
            error "change $name gives no -$key"
        }
    }
    lappend ::changes $change
}
proc eco_flop {name args} {
    set change [dict create name $name kind flop max_loads 8 root "" cluster ""]
    foreach {option value} $args {
        if {$option ni {-fix -source -register -count -max_loads -root -cluster -pins}} {
            error "change $name: unknown option $option"
        }
        dict set change [string range $option 1 end] $value
    }
    foreach key {fix source register count pins} {
        if {![dict exists $change $key]} {
            error "change $name gives no -$key"
        }
    }
    if {![llength [dict get $change pins]]} {
        error "change $name names no pins: a spare register without loads changes nothing"
    }
    lappend ::changes $change
}
source $::env(ECO_CHANGES)

# START CELLS
# The ECO adds, removes and moves no cell. Every later step is held to this list.
proc cell_list {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    lsort -index 0 $lines
}
set start_cells [cell_list]
set file [open $dir/cells.txt w]
puts $file [join $start_cells \n]
close $file

# SPARES
# Each spare cell by its cluster, from its name spare_NN_<master>_<index>.
set spares {}
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> cluster kind]} continue
    set master [[$inst getMaster] getName]
    if {"sg13g2_$kind" ne $master} {
        error "[$inst getName] is a $master"
    }
    lappend spares $inst
    dict lappend clusters $cluster [centre $inst]
}
if {![llength $spares]} {
    error "the database holds no spare cells"
}
set cluster_centres {}
dict for {cluster points} $clusters {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    dict set cluster_centres $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# SPARE REGISTERS
# The scan stage names the register of each cluster in its spare report. A layout without spare registers
# writes no register column.
set spare_flops {}
set spare_report $flow_out/scan/spares.rpt
set file [open $spare_report]
set lines [split [string trim [read $file]] \n]
close $file
set header [lindex $lines 0]
if {$header ni {"cluster x_um y_um cells area_um2" "cluster x_um y_um cells area_um2 register"}} {
    error "cannot read the header of $spare_report: $header"
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_flops [plain [$inst getName]] $inst
    }
}
foreach line [lrange $lines 1 end-1] {
    if {[llength $header] == 5 && [regexp {^\d+ [-0-9.]+ [-0-9.]+ \d+ [0-9.]+$} $line]} continue
    if {[llength $header] != 6 || ![regexp {^(\d+) [-0-9.]+ [-0-9.]+ \d+ [0-9.]+ (\S+)$} $line -> cluster name]} {
        error "cannot read '$line' in $spare_report"
    }
    if {![dict exists $cluster_centres $cluster]} {
        error "$spare_report names register $name in cluster $cluster, which holds no spare cells"
    }
    if {![dict exists $scan_flops $name]} {
        error "spare register $name of cluster $cluster is no scan flop of the database"
    }
    dict set spare_flops $cluster [dict get $scan_flops $name]
}
if {![regexp {^clusters \d+, } [lindex $lines end]]} {
    error "$spare_report ends without its summary line"
}
foreach name [dict keys $scan_flops] {
    if {[string match u_core.u_spares.spare_q* $name] && \
        [lsearch -exact [dict values $spare_flops] [dict get $scan_flops $name]] < 0} {
        error "spare register $name is in no cluster of $spare_report"
    }
}

# A spare register is free while its data input is on a tie net of its own cluster. Its output always drives
# the next scan input of its chain, so that net is never a sign of use.
proc flop_is_free {cluster} {
    set net [[[dict get $::spare_flops $cluster] findITerm D] getNet]
    expr {$net ne "NULL" && [string match spare_${cluster}_low* [$net getName]]}
}

proc free_flops {} {
    set free {}
    foreach cluster [dict keys $::spare_flops] {
        if {[flop_is_free $cluster]} {
            lappend free $cluster
        }
    }
    return $free
}

proc load_pins {net} {
    set pins [lmap bterm [$net getBTerms] {expr {"port [$bterm getName]"}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# PIN ACCESS
# The other nets keep their wiring, so a spare's output or freed input is reachable only if no wire of another
# net lies over it on Metal1 or Metal2, or on a via that lands on either. In 1.2 the router was free to cross the
# open outputs: a clock leaf on Metal2 over the output of spare_23_buf_2_2 left the router no way into it. The
# tie nets of the spare's own inputs do not count, since the trim takes their branches to freed inputs off.
set wire_boxes {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend wire_boxes $net [$wire getBBox]
    }
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc blocking_nets {iterm} {
    set pin [$iterm getBBox]
    set own [lmap other [[$iterm getInst] getITerms] {$other getNet}]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set found {}
    foreach {net box} $::wire_boxes {
        if {$net in $own || ![overlaps $pin $box]} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level <= 2 && [overlaps $pin [$shape getBox]]} {
                dict set found [$net getName] 1
                break
            }
        }
    }
    dict keys $found
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc free_count {} {
    set counts {}
    foreach inst $::spares {
        if {[is_free $inst]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

# PINS OF EACH CHANGE
set taken {}
set resolved {}
foreach change $changes {
    set pins {}
    foreach {pattern pin} [dict get $change pins] {
        set found 0
        foreach inst [$block getInsts] {
            if {![name_matches $pattern [$inst getName]]} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "[dict get $change name]: [$inst getName] has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                error "[dict get $change name]: [$inst getName]/$pin is not connected"
            }
            if {[dict exists $taken $iterm]} {
                error "[$inst getName]/$pin is named by two changes"
            }
            dict set taken $iterm 1
            lappend pins $iterm
            incr found
        }
        if {!$found} {
            error "[dict get $change name]: no instance matches $pattern"
        }
    }
    if {[llength $pins] != [dict get $change count]} {
        error "[dict get $change name]: [llength $pins] pins found, [dict get $change count] expected"
    }
    dict set change iterms $pins
    if {[llength $pins]} {
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [centre $iterm] px py
            incr x $px
            incr y $py
        }
        dict set change centroid [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    } else {
        dict set change centroid [dict get $cluster_centres [dict get $change cluster]]
    }
    lappend resolved $change
}
set changes $resolved

# TRIAGE
# Clusters within 300 um (Manhattan, centre to the nearest pin) of each change, with their free cells, before the
# ECO takes any.
set triage_reach [expr {round(300.0 * $dbu)}]
set triage {}
foreach change $changes {
    if {[dict get $change kind] eq "move" || ![llength [dict get $change iterms]]} continue
    set near {}
    dict for {cluster point} $cluster_centres {
        set nearest Inf
        foreach iterm [dict get $change iterms] {
            set nearest [expr {min($nearest, [distance $point [centre $iterm]])}]
        }
        if {$nearest <= $triage_reach} {
            lappend near [list $cluster $nearest]
        }
    }
    set lines {}
    foreach entry [lsort -integer -index 1 $near] {
        lassign $entry cluster reach
        set kinds {}
        foreach inst $spares {
            if {[string match spare_${cluster}_* [$inst getName]] && ![string match *_tie* [$inst getName]] \
                && [is_free $inst]} {
                dict incr kinds [string range [[$inst getMaster] getName] 7 end]
            }
        }
        if {[dict exists $spare_flops $cluster] && [flop_is_free $cluster]} {
            dict set kinds register 1
        }
        set free [join [lmap {kind count} $kinds {expr {"$count $kind"}}] ", "]
        lappend lines [format "  cluster %s  %8s um  %s" $cluster [um $reach] $free]
    }
    if {![llength $lines]} {
        lappend lines "  no cluster"
    }
    lappend triage "[dict get $change name] ([dict get $change fix]):" {*}$lines
}
set free_before [free_count]
set free_flops_before [llength [free_flops]]

# REWIRING
# Besides the new nets, the step records the pins that each existing net gains, which get a new branch in the
# route, and the pin shapes of every changed net, which the trim keeps connected.
set changed {}
set new_nets {}
set gained {}
set report {}
set held {}
set register_map {}
set flop_inputs {}

proc source_net {change pin pattern origin} {
    set best {}
    foreach net [$::block getNets] {
        if {![name_matches $pattern [$net getName]] || [loads $net] >= [dict get $change max_loads]} continue
        set reach Inf
        foreach iterm [$net getITerms] {
            set reach [expr {min($reach, [distance [centre $iterm] $origin])}]
        }
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $net $reach]
        }
    }
    if {$best eq ""} {
        error "[dict get $change name]: no net matching $pattern has room for a load on $pin"
    }
    return $best
}

proc move_pins {change net} {
    foreach iterm [dict get $change iterms] {
        set old [$iterm getNet]
        dict set ::changed [$old getName] 1
        lassign [centre $iterm] x y
        lappend ::report [format "  %s/%s at (%s %s): %s -> %s" [plain [[$iterm getInst] getName]] \
            [[$iterm getMTerm] getName] [um $x] [um $y] [$old getName] [$net getName]]
        move_pin $iterm $net
    }
}

foreach change $changes {
    set name [dict get $change name]

    # Pins moved to an existing net
    if {[dict get $change kind] eq "move"} {
        set net [$block findNet [dict get $change net]]
        if {$net eq "NULL"} {
            error "$name: no net [dict get $change net]"
        }
        set driver_cell [[driver $net] getInst]
        lappend report "$name ([dict get $change fix]): to [$net getName], driven by\
            [plain [$driver_cell getName]] ([[$driver_cell getMaster] getName]); loads [loads $net] ->\
            [expr {[loads $net] + [llength [dict get $change iterms]]}]"
        move_pins $change $net
        dict set changed [$net getName] 1
        foreach iterm [dict get $change iterms] {
            lappend gained [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        if {[loads $net] > [dict get $change max_loads]} {
            error "$name: [$net getName] has [loads $net] loads"
        }
        continue
    }

    # Spare register: its data input leaves the tie for the source net, and the loads join the chain net at
    # its output, which keeps every pin it had.
    if {[dict get $change kind] eq "flop"} {
        set candidates [lmap cluster [free_flops] {
            list $cluster [distance [centre [dict get $spare_flops $cluster]] [dict get $change centroid]]
        }]
        set candidates [lsort -integer -index 1 $candidates]
        lappend report "$name ([dict get $change fix]): [llength $candidates] free spare registers, nearest first"
        foreach candidate $candidates {
            lassign $candidate cluster reach
            set inst [dict get $spare_flops $cluster]
            lassign [centre $inst] x y
            lappend report [format "  free  cluster %s  %-44s (%s %s)  %8s um" $cluster [plain [$inst getName]] \
                [um $x] [um $y] [um $reach]]
        }
        if {[dict get $change cluster] ne ""} {
            set candidates [lsearch -all -inline -index 0 -exact $candidates [dict get $change cluster]]
        }
        set flop ""
        foreach candidate $candidates {
            lassign $candidate cluster reach
            set inst [dict get $spare_flops $cluster]
            set blocking [blocking_nets [$inst findITerm D]]
            if {![llength $blocking]} {
                set flop $inst
                break
            }
            lappend report "$name: [plain [$inst getName]] is passed over, [um $reach] um away, its data input lies\
                under [join [lsort -unique $blocking] ", "]"
        }
        if {$flop eq ""} {
            error "$name: no free spare register with a reachable data input is left\n[join [lsearch -all -inline \
                $report "$name:*"] \n]"
        }
        set data [$flop findITerm D]
        set output [$flop findITerm Q]
        set chain_net [$output getNet]
        if {$chain_net eq "NULL" || ![llength [load_pins $chain_net]]} {
            error "$name: [plain [$flop getName]] drives no scan input, so it is on no chain"
        }
        set chain_loads [load_pins $chain_net]
        lassign [centre $flop] x y
        lappend report "$name ([dict get $change fix]): [plain [$flop getName]] ([[$flop getMaster] getName], cluster\
            $cluster) at ([um $x] [um $y]), [um $reach] um from the pins' centroid, for register\
            [dict get $change register]"
        lappend report "  Q keeps [$chain_net getName], which reaches [join $chain_loads ", "]"

        move_pins $change $chain_net
        dict set changed [$chain_net getName] 1
        foreach iterm [dict get $change iterms] {
            lappend gained [list [$chain_net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        if {[loads $chain_net] > [dict get $change max_loads]} {
            error "$name: [$chain_net getName] has [loads $chain_net] loads, more than [dict get $change max_loads]"
        }

        lassign [source_net $change D [dict get $change source] [centre $data]] source reach
        set root [root_cell $source]
        if {[dict get $change root] ne "" && ![name_matches [dict get $change root] $root]} {
            error "$name: [$source getName] is driven from $root, not from [dict get $change root]"
        }
        set tie [$data getNet]
        set before [loads $source]
        move_pin $data $source
        dict set changed [$source getName] 1
        dict set changed [$tie getName] 1
        lappend gained [list [$source getName] [$flop getName] D]
        lappend report "  D leaves [$tie getName] for [$source getName], root [plain $root], [um $reach] um away;\
            loads $before -> [loads $source]"
        lappend report "  [$chain_net getName] loads [llength $chain_loads] -> [loads $chain_net]"

        lappend held [list [$flop getName] Q [$chain_net getName] [concat $chain_loads \
            [lmap iterm [dict get $change iterms] {expr {"[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}}]]]
        lappend register_map [list [$flop getName] [dict get $change register]]
        lappend flop_inputs [$data getInst]
        continue
    }

    # Nearest free spare of the master to the pins' centroid whose pins can be reached
    set master [dict get $change spare]
    set candidates {}
    foreach inst $spares {
        if {[[$inst getMaster] getName] ne $master || ![is_free $inst]} continue
        if {[dict get $change cluster] ne "" && ![string match spare_[dict get $change cluster]_* [$inst getName]]} {
            continue
        }
        lappend candidates [list $inst [distance [centre $inst] [dict get $change centroid]]]
    }
    set freed [expr {[dict get $change input] eq "tie" ? {} : [dict keys [dict get $change input]]}]
    set spare ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate inst reach
        set blocking {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in $freed} {
                lappend blocking {*}[blocking_nets $iterm]
            }
        }
        if {![llength $blocking]} {
            set spare $inst
            break
        }
        lappend report "$name: [$inst getName] is passed over, [um $reach] um away, its pins lie under\
            [join [lsort -unique $blocking] ", "]"
    }
    if {$spare eq ""} {
        error "$name: no free $master with reachable pins is left\n[join [lsearch -all -inline $report "$name:*"] \n]"
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    lappend report "$name ([dict get $change fix]): [$spare getName] ($master, cluster $cluster) at\
        ([um [lindex [centre $spare] 0]] [um [lindex [centre $spare] 1]]), [um $reach] um from the pins' centroid"

    # New net from the spare's output
    set net_name eco_$name
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name exists already"
    }
    set new_net [odb::dbNet_create $block $net_name]
    move_pin $output $new_net
    dict set changed $net_name 1
    dict set new_nets $net_name 1
    move_pins $change $new_net

    # Spare inputs: left on their tie, or each moved to the nearest source net with room
    if {[dict get $change input] eq "tie"} {
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                lappend report "  [[$iterm getMTerm] getName] stays on [[$iterm getNet] getName]"
            }
        }
        continue
    }
    foreach {pin pattern} [dict get $change input] {
        set input [$spare findITerm $pin]
        if {$input eq "NULL" || ![$input isInputSignal]} {
            error "$name: $master has no input $pin"
        }
        lassign [source_net $change $pin $pattern [centre $input]] source reach
        set root [root_cell $source]
        if {[dict get $change root] ne "" && ![name_matches [dict get $change root] $root]} {
            error "$name: [$source getName] is driven from $root, not from [dict get $change root]"
        }
        set tie [$input getNet]
        set before [loads $source]
        move_pin $input $source
        dict set changed [$source getName] 1
        dict set changed [$tie getName] 1
        if {![dict exists $new_nets [$source getName]]} {
            lappend gained [list [$source getName] [$spare getName] $pin]
        }
        lappend report "  $pin leaves [$tie getName] for [$source getName], root [plain $root],\
            [um $reach] um away; loads $before -> [loads $source]"
        set driver_cell [[driver $source] getInst]
        lassign [centre $driver_cell] x y
        lappend report "  [$source getName] is driven by [plain [$driver_cell getName]] at ([um $x] [um $y]); its loads:"
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [centre $iterm] x y
            lappend report "    [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] at ([um $x] [um $y])"
        }
    }
}

# The timing table ends its paths at a moved register pin and runs them through any other.
set file [open $dir/pins.txt w]
foreach change $changes {
    foreach iterm [dict get $change iterms] {
        set end [expr {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] ? "to" : "through"}]
        puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $end"
    }
}
foreach inst $flop_inputs {
    puts $file "[$inst getName]/D to"
}
close $file

# CHECKS
# Each taken register keeps its chain link: Q on the net it had, with every load that net had.
foreach entry $held {
    lassign $entry inst_name pin net_name pins
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        error "[plain $inst_name]/$pin has left its chain net $net_name"
    }
    set now [load_pins [$iterm getNet]]
    foreach load $pins {
        if {$load ni $now} {
            error "$net_name has lost $load, which [plain $inst_name] must still reach"
        }
    }
}

if {[cell_list] ne $start_cells} {
    error "the rewiring changed the cells"
}
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} {
        error "changed net $net_name is special or of type [$net getSigType]"
    }
    if {[driver $net] eq "NULL"} {
        error "changed net $net_name has no driver"
    }
    if {[loads $net] > 8} {
        error "changed net $net_name has [loads $net] loads"
    }
}

set file [open $dir/held_pins.txt w]
foreach entry $held {
    puts $file [join [lrange $entry 0 2] " "]
}
close $file
set file [open $dir/register_map.txt w]
foreach entry $register_map {
    puts $file [join $entry " "]
}
close $file

# CHANGED NETS
# Each with the length it had at the start, for the report of added wire, and the shapes of the pins it has now.
set file [open $dir/changed_nets.txt w]
set shapes_file [open $dir/pin_shapes.txt w]
set nets_report {}
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set length 0
    set layers {}
    if {$wire ne "NULL"} {
        set length [$wire getLength]
        set layers [layers_of $net]
    }
    puts $file "$net_name $length"
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            puts $shapes_file "$net_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$layer getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    lappend nets_report [format "  %-32s %2d loads  %9s um  %s" $net_name [loads $net] [um $length] \
        [expr {[llength $layers] ? [join $layers " "] : "new"}]]
}
close $file
close $shapes_file
set file [open $dir/gained_pins.txt w]
foreach entry $gained {
    puts $file [join $entry " "]
}
close $file

# SPARES LEFT
set free_after [free_count]
set spare_lines {}
foreach master [lsort [dict keys $free_before]] {
    set after [expr {[dict exists $free_after $master] ? [dict get $free_after $master] : 0}]
    lappend spare_lines [format "  %-16s %4d free before, %4d used, %4d left" $master [dict get $free_before $master] \
        [expr {[dict get $free_before $master] - $after}] $after]
}

set free_flops_after [llength [free_flops]]
lappend spare_lines [format "  %-16s %4d free before, %4d used, %4d left" register $free_flops_before \
    [expr {$free_flops_before - $free_flops_after}] $free_flops_after]

set file [open $dir/rewire.rpt w]
puts $file "CHANGES (um, die coordinates)"
puts $file [join $report \n]
puts $file ""
puts $file "SPARE CELLS ([dict size $cluster_centres] clusters, ties not counted)"
puts $file [join $spare_lines \n]
puts $file ""
puts $file "CHANGED NETS ([dict size $changed]; loads after the change, length and layers at the start)"
puts $file [join $nets_report \n]
puts $file ""
puts $file "TRIAGE (clusters within 300 um of a change's pins, free cells before the ECO)"
puts $file [join $triage \n]
close $file
puts [join $report \n]

write_db $dir/$design.odb
write_def $dir/$design.def
