source [file dirname [info script]]/../flow/config.tcl

# LAYOUT
set stage $::env(CLOCK_TREE_STAGE)
set ::clock_tree_built 1
load_scenes $stage
set block [ord::get_db_block]
set spef $flow_out/$stage/$design.spef
# Another extraction may be given for each corner, such as the sign-off command's own, which then times every
# scene of that corner in place of the flow's scaled one.
if {[info exists ::env(CLOCK_TREE_SPEF_SLOW)] && [info exists ::env(CLOCK_TREE_SPEF_FAST)]} {
    foreach corner {slow fast} {
        set file $::env(CLOCK_TREE_SPEF_[string toupper $corner])
        if {![file exists $file]} {
            error "no extraction $file for the $corner corner"
        }
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            if {[string match *$corner $scene]} {
                read_spef -corner $scene $file
            }
        }
    }
    set parasitics "extracted per corner ($::env(CLOCK_TREE_SPEF_SLOW), $::env(CLOCK_TREE_SPEF_FAST))"
} elseif {[file exists $spef]} {
    read_corner_spef $spef
    set parasitics "extracted ($spef), scaled per corner"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
# Insertion and skew describe the tree, so the derates are taken off in every mode, as in the clock report.
foreach mode $sdc_modes {
    set_mode $mode
    unset_timing_derate
}

# CLOCK SOURCES
set_mode func
set sources {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        dict set sources [get_name $clock] [get_name $port]
    }
}

# CELL KINDS
set cell_kind {}
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::cell_kind $master]} {
        set kind sink
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne ""} {
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind repeater
            } elseif {[regexp {gcp} $master]} {
                set kind gate
            } elseif {[regexp {mux} $master]} {
                set kind mux
            }
        }
        dict set ::cell_kind $master $kind
    }
    dict get $::cell_kind $master
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "[$inst getName] has no output"
}

proc unit_of {name} {
    set unit [join [lrange [split [string map {\\ {}} $name] .] 0 end-1] .]
    regsub -all {\[\d+\]} $unit {[*]} unit
    return $unit
}

# WALK
proc bump {part field} {
    global parts
    set count [expr {[dict exists $parts $part $field] ? [dict get $parts $part $field] : 0}]
    dict set parts $part $field [expr {$count + 1}]
}

# Each sink is filed under its part of the tree: the ungated tree of its clock, or the group of clock gates
# in front of it, named by their unit. In func the walk enters a clock mux at its functional input only, and
# in shift at its test input, which clk drives.
proc walk {net part level through} {
    global parts
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set input [[$pin getMTerm] getName]
        switch [cell_kind $inst] {
            repeater {
                bump $part buffers
                bump $part level[expr {$level + 1}]
                walk [[output_of $inst] getNet] $part [expr {$level + 1}] $through
            }
            gate {
                if {$input ne "CLK"} continue
                set gated "gated [unit_of [$inst getName]]"
                bump $gated gates
                bump $gated level[expr {$level + 1}]
                walk [[output_of $inst] getNet] $gated [expr {$level + 1}] $through
            }
            mux {
                if {$input ne $through} continue
                bump $part muxes
                walk [[output_of $inst] getNet] $part [expr {$level + 1}] $through
            }
            default {
                # SRAM clocks are tapped early on purpose, so each port is filed under an offset of its own.
                set sink_part $part
                if {[[$inst getMaster] isBlock]} {
                    regexp {u_(\w+)\.u_mem$} [string map {\\ {}} [$inst getName]] -> unit
                    set sink_part "offset ${unit}_[string tolower [string index $input 0]]"
                }
                set sinks [expr {[dict exists $parts $sink_part sinks] ? [dict get $parts $sink_part sinks] : {}}]
                dict set parts $sink_part sinks [lappend sinks [list [$inst getName]/$input $level]]
            }
        }
    }
}

proc root_net {port} {
    set pad [$::block findInst u_pad_$port.u_io]
    if {$pad eq "NULL"} {
        error "no pad for the clock port $port"
    }
    [$pad findITerm p2c] getNet
}

set trees {}
dict for {clock port} $sources {
    set parts {}
    walk [root_net $port] "tree" 0 A0
    dict set trees func $clock $parts
}
set parts {}
walk [root_net [dict get $sources clk]] "tree" 0 A1
dict set trees shift clk $parts

# ARRIVALS
# The late arrival of the rising edge at each sink, less the time of the source edge that gives it, as in the
# clock report. A sink behind an inverted clock so counts from the falling edge at the port.
proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "v"}]]
}

proc arrival {scene pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 [get_pins $pin]
    }
    set found {}
    foreach {line clock edge late} [regexp -all -inline -line {^\((\S+) ([v^])\) r \S+:(\S+) f} $text] {
        if {$late ne "---"} {
            lappend found [expr {$late - [edge_time $clock $edge]}]
        }
    }
    if {![llength $found]} {
        return {}
    }
    tcl::mathfunc::max {*}$found
}

set arrivals {}
set view_scenes {func {slow fast} shift {shift_slow shift_fast}}
set lines {}
lappend lines "CLOCK TREE REPORT" \
    "design $design" \
    "database $flow_out/$stage/$design.odb" \
    "parasitics $parasitics" \
    "arrival late, rising edge at the sink, derates removed, ns" \
    "levels count buffers, inverters, clock gates and muxes from the clock pad" ""

set columns {view clock part gates sinks buffers levels_min levels_max}
foreach corner {slow fast} {
    lappend columns ${corner}_min ${corner}_max ${corner}_skew
}
lappend lines "TREES" [join $columns]
set untimed 0
dict for {view clocks} $trees {
    set_mode $view
    dict for {clock parts} $clocks {
        set totals [dict create gates 0 sinks {} buffers 0]
        set rows {}
        dict for {part counts} $parts {
            set sinks [expr {[dict exists $counts sinks] ? [dict get $counts sinks] : {}}]
            set buffers [expr {[dict exists $counts buffers] ? [dict get $counts buffers] : 0}]
            set gates [expr {[dict exists $counts gates] ? [dict get $counts gates] : 0}]
            dict incr totals buffers $buffers
            dict incr totals gates $gates
            dict lappend totals sinks {*}$sinks
            lappend rows [list $part $gates $sinks $buffers]
        }
        set registers {}
        foreach row $rows {
            if {![string match "offset *" [lindex $row 0]]} {
                lappend registers {*}[lindex $row 2]
            }
        }
        set rows [linsert $rows 0 [list all [dict get $totals gates] [dict get $totals sinks] [dict get $totals buffers]] \
            [list registers [dict get $totals gates] $registers [dict get $totals buffers]]]
        foreach row $rows {
            lassign $row part gates sinks buffers
            if {![llength $sinks]} continue
            set levels [lmap sink $sinks {lindex $sink 1}]
            set line [list $view $clock [string map {" " _} $part] $gates [llength $sinks] $buffers \
                [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
            foreach scene [dict get $view_scenes $view] {
                if {$part eq "all"} {
                    set delays {}
                    foreach sink $sinks {
                        set late [arrival $scene [lindex $sink 0]]
                        if {$late eq ""} {
                            incr untimed
                        } else {
                            lappend delays $late
                            dict set arrivals $view $scene [lindex $sink 0] $late
                        }
                    }
                } else {
                    set delays [lmap sink $sinks {
                        expr {[dict exists $arrivals $view $scene [lindex $sink 0]] ?
                            [dict get $arrivals $view $scene [lindex $sink 0]] : [continue]}
                    }]
                }
                if {[llength $delays]} {
                    set first [tcl::mathfunc::min {*}$delays]
                    set last [tcl::mathfunc::max {*}$delays]
                    lappend line [format %.4f $first] [format %.4f $last] [format %.4f [expr {$last - $first}]]
                } else {
                    lappend line - - -
                }
            }
            lappend lines [join $line]
        }
    }
}
lappend lines "" "sinks without a rising clock arrival $untimed" ""

# LEVELS
# Buffers, inverters, gates and muxes by their level from the pad, over every part of each clock's tree.
lappend lines "LEVELS" "view clock level cells"
dict for {view clocks} $trees {
    dict for {clock parts} $clocks {
        set counts {}
        dict for {part fields} $parts {
            dict for {field count} $fields {
                if {[regexp {^level(\d+)$} $field -> level]} {
                    dict incr counts $level $count
                }
            }
        }
        foreach level [lsort -integer [dict keys $counts]] {
            lappend lines "$view $clock $level [dict get $counts $level]"
        }
    }
}
lappend lines ""

# SRAM PORTS
# The SRAM views time DOUT from the functional clock alone, so a port's BIST clock must not lag it. The
# difference is the functional pin's arrival less the BIST pin's.
lappend lines "SRAM PORTS" "sram port slow_clk slow_bist_clk slow_difference fast_clk fast_bist_clk fast_difference"
set_mode func
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach port {A B} {
        if {![llength [get_pins -quiet [get_full_name $inst]/${port}_CLK]]} continue
        set line [list [get_full_name $inst] $port]
        foreach scene {slow fast} {
            set functional [arrival $scene [get_full_name $inst]/${port}_CLK]
            set bist [arrival $scene [get_full_name $inst]/${port}_BIST_CLK]
            if {$functional eq "" || $bist eq ""} {
                error "[get_full_name $inst] port $port has no clock arrival in $scene"
            }
            lappend line [format %.4f $functional] [format %.4f $bist] [format %.4f [expr {$functional - $bist}]]
        }
        lappend lines [join $line]
    }
}
lappend lines ""

# SRAM LEADS
# The lead of the launching registers' clock over each SRAM port's clock, as the tree stage measures it before
# any repair: the timer's clock skew of each input's worst hold check at the fast corner, in func and mbist.
lappend lines "SRAM LEADS" "sram port pins worst_slack lead_min lead_max"
set leads {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *CLK $pin_name] || [string match *DLY $pin_name]} continue
        set_mode func
        set path_ends [find_timing_paths -path_delay min -to $pin -scenes {fast mbist_fast} -group_path_count 1]
        if {![llength $path_ends]} continue
        set path_end [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0]
        dict lappend leads [list [get_full_name $inst] [string index $pin_name 0]] \
            [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end clk_skew]]]
    }
}
foreach key [lsort [dict keys $leads]] {
    set values [dict get $leads $key]
    set slacks [lmap value $values {lindex $value 0}]
    set skews [lmap value $values {lindex $value 1}]
    lappend lines [format "%s %s %d %.4f %.4f %.4f" {*}$key [llength $values] [tcl::mathfunc::min {*}$slacks] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
lappend lines ""

# REGION TAPS AND ROOTS
# The arrival at each region tap's output, and at each group root against the figure that the tree stage
# balanced it on, which the final extraction must meet within 20 ps.
set_mode func
lappend lines "REGION TAPS" "tap slow fast"
foreach inst [$block getInsts] {
    if {[regexp {^clk_trunk_\d+_\d+_\d+$} [$inst getName]]} {
        set output [$inst getName]/[[[output_of $inst] getMTerm] getName]
        set slow [arrival slow $output]
        set fast [arrival fast $output]
        if {$slow eq "" || $fast eq ""} {
            error "region tap [$inst getName] has no clock arrival"
        }
        lappend lines [format "%s %.4f %.4f" [$inst getName] $slow $fast]
    }
}
lappend lines ""
set balanced $flow_out/cts/root_arrivals.txt
if {[file exists $balanced]} {
    set file [open $balanced]
    set rows [split [string trim [read $file]] \n]
    close $file
    set worst {0.0 -}
    set over 0
    set differences {slow {} fast {}}
    foreach row $rows {
        lassign $row pin slow fast
        foreach scene {slow fast} figure [list $slow $fast] {
            set now [arrival $scene $pin]
            if {$now eq ""} {
                error "group root $pin has no clock arrival in $scene"
            }
            set difference [expr {$now - $figure}]
            dict lappend differences $scene $difference
            if {abs($difference) > 0.020} {
                incr over
            }
            if {abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference "$pin $scene"]
            }
        }
    }
    lappend lines "ROOT ARRIVALS" "balanced $balanced" "roots [llength $rows]" \
        [format "largest difference %.4f ns at %s" {*}$worst] "differences over 0.020 ns $over"
    # A shift common to every root moves the whole tree and leaves the skew as balanced; the spread of the
    # differences about their mean is what the balance lost.
    lappend lines "scene mean_difference spread_about_mean"
    foreach scene {slow fast} {
        set values [dict get $differences $scene]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set spread [expr {max(abs([tcl::mathfunc::max {*}$values] - $mean), abs([tcl::mathfunc::min {*}$values] - $mean))}]
        lappend lines [format "%s %.4f %.4f" $scene $mean $spread]
    }
    lappend lines ""
}

# CELLS BY KIND
# Every buffer, inverter, gate and mux that some clock reaches in func or shift, filed by the name that the
# tree stage gave it. Cells of the netlist that sit on a clock, such as the branch inverters, count as netlist.
set kinds {
    {trunk {^clk_root$|^clk_trunk}}
    {region_cluster {_cluster\d+$}}
    {sram_mux_tap {^clk_tap_[a-z0-9]+_[ab]$|^clk_tap_(rclk\d|aclk|sck)$}}
    {balance_pad {^clk_group\d+_pad\d+$}}
    {mux_pad {^clk_tap_\w+_pad\d+$|^clk_branch_}}
    {ungated_root {^clk_free_\d+$}}
    {drive {^clk_group\d+_\d+$}}
    {leaf {^clk_leaf_\d+$}}
    {phase_delay {^ph_a_clk_delay}}
    {tree_builder {^clkbuf_}}
}
set clock_cells {}
proc collect {net} {
    global clock_cells
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[dict exists $clock_cells [$inst getName]]} continue
        set kind [cell_kind $inst]
        if {$kind eq "sink" || ($kind eq "gate" && [[$pin getMTerm] getName] ne "CLK")} continue
        dict set clock_cells [$inst getName] $kind
        collect [[output_of $inst] getNet]
    }
}
dict for {clock port} $sources {
    collect [root_net $port]
}
set kind_area {}
set kind_count {}
dict for {name kind} $clock_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ([$block getDbUnitsPerMicron] ** 2)}]
    set label netlist
    if {$kind eq "gate"} {
        set label gate
    } elseif {$kind eq "mux"} {
        set label mux
    } else {
        foreach pair $kinds {
            if {[regexp [lindex $pair 1] $name]} {
                set label [lindex $pair 0]
                break
            }
        }
    }
    dict incr kind_count $label
    dict set kind_area $label [expr {([dict exists $kind_area $label] ? [dict get $kind_area $label] : 0.0) + $area}]
}
lappend lines "CELLS BY KIND" "kind cells area_um2"
set total_count 0
set total_area 0.0
foreach label [concat [lmap pair $kinds {lindex $pair 0}] gate netlist mux] {
    set count [expr {[dict exists $kind_count $label] ? [dict get $kind_count $label] : 0}]
    set area [expr {[dict exists $kind_area $label] ? [dict get $kind_area $label] : 0.0}]
    lappend lines [format "%s %d %.1f" $label $count $area]
    if {$label ne "mux"} {
        incr total_count $count
        set total_area [expr {$total_area + $area}]
    }
}
lappend lines [format "clock_cells %d %.1f" $total_count $total_area] \
    "clock cells count every kind but the muxes, which are the netlist's own" "" "END"

set file [open $::env(CLOCK_TREE_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
