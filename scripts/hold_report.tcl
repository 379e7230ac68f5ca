source [file dirname [info script]]/../flow/config.tcl

# LAYOUT
set stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
load_scenes $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $flow_out/$stage/$design.spef
if {[file exists $spef]} {
    read_corner_spef $spef
    set parasitics "extracted ($spef), scaled per corner"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set scenes [lmap scene [sta::scenes] {$scene name}]

proc scene_mode {scene} {
    expr {[regexp {^(\w+)_(slow|fast)$} $scene -> mode] ? $mode : "func"}
}

# HOLD BUFFERS
# The hold repair names its buffers hold<N>. The repairs may resize them later, so the master varies.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend buffers $inst
    }
}

# DESIGNED TAPS
# The SRAM ports and the test clock muxes take their clock from taps early in the trunk, which stand in for
# hold buffers at the SRAM inputs and at the scan links, so they count with the hold cells.
set taps {}
foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
        lappend taps $inst
    }
}
if {![llength $buffers] && ![llength $taps]} {
    error "no hold buffers and no clock taps in $flow_out/$stage/$design.odb"
}
set tap_area 0.0
foreach inst $taps {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ORIGIN
# A buffer comes from the first stage whose DEF holds its name.
set origin_stages {cts groute droute eco}
set origin {}
set stages_read {}
foreach origin_stage [lreverse $origin_stages] {
    set def $flow_out/$origin_stage/$design.def
    if {![file exists $def]} continue
    lappend stages_read $origin_stage
    set file [open $def]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
            dict set origin $name $origin_stage
        }
    }
    close $file
}

# FUNCTIONAL DOMAINS
# A register's domain is the clock that reaches its clock pin in func, where every clock mux passes the
# functional clock.
set_mode func
set domain {}
proc register_domain {inst} {
    global domain
    set name [get_full_name $inst]
    if {![dict exists $domain $name]} {
        set clocks {}
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
            lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
        dict set domain $name [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "-"}]
    }
    dict get $domain $name
}

# PATHS
proc worst_path {args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1 {*}$args] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

# The scene that needs an endpoint most is the one with its least hold slack.
set endpoint_scene {}
proc endpoint_scene {pin} {
    global endpoint_scene scenes
    set name [get_full_name $pin]
    if {![dict exists $endpoint_scene $name]} {
        set least {- Inf}
        foreach scene $scenes {
            set path_end [worst_path -to $pin -scenes $scene]
            if {$path_end ne "" && [$path_end slack] < [lindex $least 1]} {
                set least [list $scene [$path_end slack]]
            }
        }
        dict set endpoint_scene $name $least
    }
    dict get $endpoint_scene $name
}

proc is_sram {inst} {
    expr {[get_property $inst ref_name] in $::sram_masters}
}

proc is_spare {inst} {
    expr {$inst ne "" && [regexp {^u_core\.u_spares\.spare_q\\?\[} [get_full_name $inst]]}
}

# CLASSES
# In order: SRAM inputs, scan shift from a register into the scan data pin of the next flop, the same into or
# out of a spare register, capture in shift mode between registers of two functional domains, other capture
# in shift mode, crossings between clocks in func or mbist, and the rest. In shift mode clk drives every
# domain through its mux, so a capture between two domains needs hold buffers only where the muxed trees miss
# clk's arrival. The spare registers' links are counted apart, since they stand in fixed clusters.
proc classify {path_end scene} {
    set end_pin [$path_end pin]
    set start_pin [$path_end startpoint]
    set end_inst [expr {[get_property $end_pin is_port] ? "" : [get_cells -of_objects $end_pin]}]
    set start_inst [expr {[get_property $start_pin is_port] ? "" : [get_cells -of_objects $start_pin]}]
    set end_kind [expr {$end_inst eq "" ? "port" : [get_property $end_pin lib_pin_name]}]
    set start_kind [expr {$start_inst eq "" ? "port" : "register"}]
    if {$end_inst ne "" && [is_sram $end_inst]} {
        regsub {\[\d+\]$} $end_kind {} end_kind
        set end_kind "sram $end_kind"
    }
    set start_domain [expr {$start_inst eq "" ? "-" : [register_domain $start_inst]}]
    set end_domain [expr {$end_inst eq "" ? "-" : [register_domain $end_inst]}]
    set launch [clock_name [$path_end startpoint_clock]]
    set capture [clock_name [$path_end endpoint_clock]]
    if {[string match "sram *" $end_kind]} {
        set class sram
    } elseif {$end_kind eq "SCD" && $start_kind eq "register"} {
        set class [expr {[is_spare $start_inst] || [is_spare $end_inst] ? "spare_scan" : "scan_shift"}]
    } elseif {[scene_mode $scene] eq "shift" && $start_kind eq "register" && $start_domain ne $end_domain} {
        set class shift_cross
    } elseif {[scene_mode $scene] eq "shift"} {
        set class shift_capture
    } elseif {$launch ne $capture} {
        set class crossing
    } else {
        set class other
    }
    list $class $end_kind $start_kind $launch $capture $start_domain $end_domain [$path_end check_role]
}

# Walks hierarchy names down to their unit, with indices folded, so that the ports and stores add up.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    set unit [join [lrange $parts 0 end-1] .]
    regsub -all {\[\d+\]} $unit {[*]} unit
    expr {$unit eq "" ? "top" : $unit}
}

set rows {}
set untimed {}
foreach inst $buffers {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set output {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set output [get_pins $name/[[$pin getMTerm] getName]]
        }
    }
    set worst [expr {$output eq "" ? "" : [worst_path -through $output -scenes $scenes]}]
    if {$worst eq ""} {
        lappend untimed $name
        continue
    }
    lassign [endpoint_scene [$worst pin]] scene slack
    set path_end [worst_path -through $output -scenes $scene]
    if {$path_end eq ""} {
        set path_end $worst
    }
    set through_slack [$path_end slack]
    lassign [classify $path_end $scene] class end_kind start_kind launch capture start_domain end_domain role
    set end_name [get_full_name [$path_end pin]]
    set row [dict create name $name master [$master getName] area $area \
        origin [expr {[dict exists $origin $name] ? [dict get $origin $name] : "-"}] \
        class $class scene $scene mode [scene_mode $scene] \
        slack [sta::time_sta_ui $slack] through [sta::time_sta_ui $through_slack] \
        end_kind $end_kind start_kind $start_kind launch $launch capture $capture \
        start_domain $start_domain end_domain $end_domain role $role \
        unit [unit_of $end_name] endpoint $end_name startpoint [get_full_name [$path_end startpoint]]]
    lappend rows $row
}

# SCAN LINKS
# Each link of a chain is timed from the clock pin of one flop to the scan data pin of the next in the
# shift scene of the fast corner, where the chains need their hold buffers. The lead of the capture clock
# is the timer's clock skew of the hold check with its sign turned, so it holds the reconvergence credit and
# the hold uncertainty of 50 ps.
# The tree stage writes its own chain report when it restitches the chains by leaf.
set chains $flow_out/cts/chains.rpt
if {![file exists $chains]} {
    set chains $flow_out/stitch/chains.rpt
}
set links {}
if {[file exists $chains]} {
    set file [open $chains]
    set previous {}
    while {[gets $file line] >= 0} {
        if {[regexp {^chain } $line]} {
            set previous {}
            continue
        }
        set flop [string trim $line]
        if {$flop eq ""} continue
        if {$previous ne ""} {
            lappend links [list $previous $flop]
        }
        set previous $flop
    }
    close $file
}

# Every spare register of the layout must sit on a chain.
set spares [llength [lmap inst [get_cells -hierarchical *] {expr {[is_spare $inst] ? 1 : [continue]}}]]
set chained [llength [lsort -unique [lmap flop [concat {*}$links] {
    expr {[regexp {^u_core\.u_spares\.spare_q\\?\[} $flop] ? $flop : [continue]}
}]]]
if {$chained != $spares} {
    error "$spares spare registers in the layout, $chained of them in $chains"
}

set padded_ends [lsort -unique [lmap row $rows {
    expr {[dict get $row class] in {scan_shift spare_scan} ? [dict get $row endpoint] : [continue]}
}]]
set link_skews {}
foreach link $links {
    lassign $link launch capture
    set from [get_pins -quiet $launch/CLK]
    set to [get_pins -quiet $capture/SCD]
    if {$from eq "" || $to eq ""} {
        error "chain link $launch to $capture has no CLK or SCD pin"
    }
    set path_end [worst_path -from $from -to $to -scenes shift_fast]
    if {$path_end eq ""} {
        error "chain link $launch to $capture is not timed in shift_fast"
    }
    set padded [expr {[lsearch -sorted -exact $padded_ends [get_full_name $to]] >= 0}]
    lappend link_skews [list [expr {-[sta::time_sta_ui [$path_end clk_skew]]}] $padded]
}

# TABLES
set classes {sram scan_shift spare_scan shift_cross shift_capture crossing other}
proc count_by {rows key {filter {}}} {
    set counts {}
    foreach row $rows {
        if {$filter ne "" && ![apply $filter $row]} continue
        dict incr counts [dict get $row $key]
    }
    return $counts
}

proc class_rows {rows classes column values} {
    set lines {}
    foreach class $classes {
        set subset [lmap row $rows {expr {[dict get $row class] eq $class ? $row : [continue]}}]
        set counts [count_by $subset $column]
        set line [list $class [llength $subset]]
        foreach value $values {
            lappend line [expr {[dict exists $counts $value] ? [dict get $counts $value] : 0}]
        }
        lappend lines [join $line]
    }
    set counts [count_by $rows $column]
    set line [list all [llength $rows]]
    foreach value $values {
        lappend line [expr {[dict exists $counts $value] ? [dict get $counts $value] : 0}]
    }
    lappend lines [join $line]
    return $lines
}

set total_area [tcl::mathop::+ 0.0 {*}[lmap row $rows {dict get $row area}]]
set spare_rows [lmap row $rows {expr {[dict get $row class] eq "spare_scan" ? $row : [continue]}}]
set spare_area [tcl::mathop::+ 0.0 {*}[lmap row $spare_rows {dict get $row area}]]
set lines {}
lappend lines "HOLD REPORT" \
    "design $design" \
    "database $flow_out/$stage/$design.odb" \
    "parasitics $parasitics" \
    "scenes [join $scenes]" \
    "origin stages read [join [lreverse $stages_read]]" \
    "chains $chains" \
    [format "hold buffers %d, %.1f um2" [llength $buffers] $total_area] \
    [format "clock taps %d, %.1f um2" [llength $taps] $tap_area] \
    [format "hold cells %d, %.1f um2" [expr {[llength $buffers] + [llength $taps]}] [expr {$total_area + $tap_area}]] \
    [format "spare registers %d, on the chains %d" $spares $chained] \
    [format "spare scan link buffers %d, %.1f um2" [llength $spare_rows] $spare_area] \
    [format "hold cells without the spare scan links %d, %.1f um2" \
        [expr {[llength $buffers] + [llength $taps] - [llength $spare_rows]}] \
        [expr {$total_area + $tap_area - $spare_area}]] \
    "buffers without a hold path [llength $untimed]" ""

lappend lines "CLASSES" "class buffers area_um2 endpoints"
foreach class $classes {
    set subset [lmap row $rows {expr {[dict get $row class] eq $class ? $row : [continue]}}]
    set area [tcl::mathop::+ 0.0 {*}[lmap row $subset {dict get $row area}]]
    set endpoints [llength [lsort -unique [lmap row $subset {dict get $row endpoint}]]]
    lappend lines [format "%s %d %.1f %d" $class [llength $subset] $area $endpoints]
}
lappend lines [format "all %d %.1f %d" [llength $rows] $total_area \
    [llength [lsort -unique [lmap row $rows {dict get $row endpoint}]]]] ""

lappend lines "CLASSES BY SCENE" "class all [join $scenes]" {*}[class_rows $rows $classes scene $scenes] ""
lappend lines "CLASSES BY ORIGIN" "class all $origin_stages -" \
    {*}[class_rows $rows $classes origin [concat $origin_stages -]] ""

# Scan links and captures between registers of two functional domains.
set cross {}
foreach row $rows {
    if {[dict get $row start_kind] ne "register"} continue
    set pair [expr {[dict get $row start_domain] eq [dict get $row end_domain] ? "same" : "other"}]
    dict incr cross [list [dict get $row class] $pair]
}
lappend lines "DOMAINS" "class same_domain other_domain"
foreach class $classes {
    set same [expr {[dict exists $cross [list $class same]] ? [dict get $cross [list $class same]] : 0}]
    set other [expr {[dict exists $cross [list $class other]] ? [dict get $cross [list $class other]] : 0}]
    lappend lines "$class $same $other"
}
lappend lines ""

lappend lines "SCAN LINKS" "capture_lead_ps links padded"
set bins {}
foreach link $link_skews {
    lassign $link skew padded
    set bin [expr {int(floor($skew * 1000.0 / 50.0)) * 50}]
    dict incr bins $bin
    dict incr bins padded$bin $padded
}
foreach bin [lsort -integer [lmap key [dict keys $bins] {expr {[string is integer $key] ? $key : [continue]}}]] {
    lappend lines "$bin [dict get $bins $bin] [dict get $bins padded$bin]"
}
lappend lines "all [llength $link_skews] [tcl::mathop::+ 0 {*}[lmap link $link_skews {lindex $link 1}]]" ""

lappend lines "ENDPOINT PINS" "class pin start buffers"
set pins {}
foreach row $rows {
    dict incr pins [list [dict get $row class] [string map {" " _} [dict get $row end_kind]] [dict get $row start_kind]]
}
foreach key [lsort [dict keys $pins]] {
    lappend lines "[join $key] [dict get $pins $key]"
}
lappend lines ""

lappend lines "UNITS" "unit buffers [join $classes]"
set units [count_by $rows unit]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    set line [list $unit $count]
    foreach class $classes {
        lappend line [llength [lmap row $rows {
            expr {[dict get $row unit] eq $unit && [dict get $row class] eq $class ? 1 : [continue]}
        }]]
    }
    lappend lines [join $line]
}
lappend lines ""

lappend lines "MASTERS" "master buffers"
set masters [count_by $rows master]
foreach master [lsort [dict keys $masters]] {
    lappend lines "$master [dict get $masters $master]"
}
lappend lines ""

# Slack is the endpoint's least hold slack over all scenes, through that of the buffer's worst path in
# the same scene.
set columns {name master origin class scene slack through role end_kind start_kind launch capture start_domain
    end_domain endpoint startpoint}
lappend lines "BUFFERS" [join $columns]
foreach row [lsort -dictionary -index 1 $rows] {
    set line {}
    foreach column $columns {
        set value [dict get $row $column]
        if {$column in {slack through}} {
            set value [format %.4f $value]
        }
        lappend line [string map {" " _ \\ {}} $value]
    }
    lappend lines [join $line]
}
lappend lines "" "UNTIMED BUFFERS" "name" {*}$untimed "" "END"

set file [open $::env(HOLD_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 [lsearch -exact $lines "BUFFERS"]-1] \n]
