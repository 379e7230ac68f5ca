source [file dirname [info script]]/../flow/config.tcl

# LIBRARIES AND LAYOUT
set corners {slow fast}
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set database $::env(CLOCK_DB)
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
    # The database keeps the signal layer range and the DEF does not. Without it the placement estimate changed
    # the skew of clk by 75 ps.
    set_routing_layers -signal $signal_layers
} else {
    read_db $database
}

# CONSTRAINTS
# The port budgets count from the mean arrival on the tree only once this is set, as in every stage after it.
set ::clock_tree_built 1
read_constraints $sdc_func
if {![llength [all_clocks]]} {
    error "$sdc_func defines no clock in this session"
}
set_propagated_clock [all_clocks]
# The derates are taken off because insertion and skew describe the tree, not the timing margin. Early and late
# arrivals still differ through the pins' capacitance ranges, and the late one is reported.
unset_timing_derate

# PARASITICS
source $rc_script
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CLOCK SINKS
# Register clock pins include the SRAMs' A_CLK and B_CLK. The clock gates' CLK and the SRAMs' BIST clocks end no
# register arc, so they are found by the clock flag of their Liberty pin.
set kind {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict set kind $pin [expr {$master in $sram_masters ? "sram" : "register"}]
}

set clock_ports {}
foreach lib_cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $port is_clock] && [get_property $port direction] eq "input"} {
            dict set clock_ports [get_name $lib_cell] [get_name $port] 1
        }
    }
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $clock_ports $master]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $kind $pin] || ![dict exists $clock_ports $master [get_property $pin lib_pin_name]]} continue
        dict set kind $pin [expr {$master in $sram_masters ? "sram" : "gate"}]
    }
}

# ARRIVALS
# Each sink is triggered by a rise at its pin. The source edge that gives that rise is kept, so a register
# behind an inverted clock counts from the falling edge at the port. Clocks that reach the pin only as data are
# left out.
proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "v"}]]
}

set insertion {}
set unclocked {}
foreach corner $corners {
    dict set unclocked $corner {}
    dict for {pin type} $kind {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 6 $pin
        }
        set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
        set found {}
        foreach {line clock edge late} [regexp -all -inline -line {^\((\S+) ([v^])\) r \S+:(\S+) f} $text] {
            if {$late eq "---" || $clock ni $pin_clocks || ([dict exists $found $clock] && $edge eq "v")} continue
            dict set found $clock [list [expr {$late - [edge_time $clock $edge]}] $edge]
        }
        set name [get_full_name $pin]
        dict for {clock value} $found {
            lassign $value delay edge
            dict lappend insertion [list $clock $corner] [list $delay $name $type $edge]
        }
        if {![dict size $found]} {
            dict lappend unclocked $corner [list $name $type]
        }
    }
}

proc spread {sinks} {
    set sorted [lsort -real -index 0 $sinks]
    set delays [lmap sink $sorted {lindex $sink 0}]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    list [lindex $sorted 0] [lindex $sorted end] $mean
}

# REPORT
set lines {}
lappend lines "CLOCK REPORT" \
    "design $design" \
    "database $database" \
    "parasitics $parasitics" \
    "mode func" \
    "arrival late, derates removed, ns" ""

lappend lines "CORNERS" "corner library"
foreach corner $corners libs [list $slow_libs $fast_libs] {
    lappend lines "$corner [file rootname [file tail [lindex $libs 0]]]"
}
lappend lines ""

set columns {clock corner sinks registers gates srams inverted min max mean skew register_skew}
lappend lines "CLOCKS" [join $columns]
set extremes {}
set clocks [lmap item [all_clocks] {get_name $item}]
foreach clock $clocks {
    foreach corner $corners {
        set sinks {}
        if {[dict exists $insertion [list $clock $corner]]} {
            set sinks [dict get $insertion [list $clock $corner]]
        }
        set count {}
        foreach type {register gate sram} {
            lappend count [llength [lsearch -exact -all -index 2 $sinks $type]]
        }
        lappend count [llength [lsearch -exact -all -index 3 $sinks v]]
        if {![llength $sinks]} {
            lappend lines [format "%-6s %-5s %6d %6d %4d %3d %3d %s" $clock $corner 0 {*}$count "- - - - -"]
            continue
        }
        lassign [spread $sinks] earliest latest mean
        set register_skew -
        set registers [lsearch -exact -all -inline -index 2 $sinks register]
        if {[llength $registers]} {
            lassign [spread $registers] first last
            set register_skew [format %.4f [expr {[lindex $last 0] - [lindex $first 0]}]]
        }
        lappend lines [format "%-6s %-5s %6d %6d %4d %3d %3d %.4f %.4f %.4f %.4f %s" $clock $corner [llength $sinks] \
            {*}$count [lindex $earliest 0] [lindex $latest 0] $mean [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
            $register_skew]
        lappend extremes [format "%-6s %-5s %.4f %s %.4f %s" $clock $corner [lindex $latest 0] [lindex $latest 1] \
            [lindex $earliest 0] [lindex $earliest 1]]
    }
}
lappend lines "" "EXTREME SINKS" "clock corner latest latest_sink earliest earliest_sink" {*}$extremes ""

lappend lines "SRAM CLOCK PINS" "pin clock [join $corners]"
set sram_rows {}
dict for {key sinks} $insertion {
    lassign $key clock corner
    if {$corner ne [lindex $corners 0]} continue
    foreach sink [lsearch -exact -all -inline -index 2 $sinks sram] {
        set pin [lindex $sink 1]
        set row [list $pin $clock]
        foreach corner $corners {
            set match {}
            if {[dict exists $insertion [list $clock $corner]]} {
                set match [lsearch -exact -inline -index 1 [dict get $insertion [list $clock $corner]] $pin]
            }
            if {[llength $match]} {
                lappend row [format %.4f [lindex $match 0]]
            } else {
                lappend row -
            }
        }
        lappend sram_rows [join $row]
    }
}
dict for {pin type} $kind {
    set name [get_full_name $pin]
    if {$type eq "sram" && [lsearch -exact -index 0 $sram_rows $name] < 0} {
        lappend sram_rows "$name - [lrepeat [llength $corners] -]"
    }
}
lappend lines {*}[lsort $sram_rows] ""

lappend lines "UNCLOCKED SINKS" "corner registers gates srams"
foreach corner $corners {
    set pins [dict get $unclocked $corner]
    set count [lmap type {register gate sram} {llength [lsearch -exact -all -index 1 $pins $type]}]
    lappend lines "$corner [join $count]"
}
lappend lines "" "UNCLOCKED PINS" "corner pin kind"
foreach corner $corners {
    foreach pin [dict get $unclocked $corner] {
        lappend lines "$corner [join $pin]"
    }
}
lappend lines ""

# UTILISATION
# Fill and decap cells are CORE_SPACER, and the pads, corners and bond pads are no CORE or BLOCK masters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$type eq "BLOCK"} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
              && ![regexp {fill|decap|tap} [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
lappend lines "UTILISATION" "quantity value" \
    "standard_cells $cells" \
    [format "standard_cell_area_um2 %.1f" $cell_area] \
    "macros $macros" \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilisation %.4f" [expr {($cell_area + $macro_area) / $core_area}]] "" "END"

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
