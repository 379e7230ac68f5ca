source [file dirname [info script]]/../flow/config.tcl

# INPUTS
# REACH_INSTANCES lists the instances that a fix touches, as glob patterns in which brackets stand for
# themselves. A pattern also matches a register cell, whose name adds the synthesis suffix ($_DFF...).
# REACH_SOURCES optionally lists the nets that the fix would tap.
set patterns $::env(REACH_INSTANCES)
set source_patterns [expr {[info exists ::env(REACH_SOURCES)] ? $::env(REACH_SOURCES) : {}}]
set reach_um [expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 300.0}]
set database [expr {[info exists ::env(REACH_DB)] ? $::env(REACH_DB) : "$flow_out/final/$design.odb"}]
set tree_fanout 8

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain {name} {
    string map {\\ {}} $name
}

proc glob_of {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

proc core_um {point} {
    lassign $point x y
    list [um [expr {$x - [$::core xMin]}]] [um [expr {$y - [$::core yMin]}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# TOUCHED INSTANCES
set touched {}
foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string match [glob_of $pattern] $name] || [string match "[glob_of $pattern]\$_*" $name]} {
            lappend touched $inst
            incr found
        }
    }
    if {!$found} {
        error "no instance matches $pattern"
    }
}
set points [lmap inst $touched {centre $inst}]

# SPARE CLUSTERS
# A spare cell is free while every input still hangs on its cluster's tie net and its output drives nothing.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} continue
    set free 1
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$pin getNet]
        if {[$pin isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                set free 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
            set free 0
        }
    }
    dict lappend clusters $cluster [list $inst [string range $master 7 end] $free]
}
if {![dict size $clusters]} {
    error "$database holds no spare cells"
}

# SOURCE NETS
set sources {}
foreach pattern $source_patterns {
    set found 0
    foreach net [$block getNets] {
        if {[string match [glob_of $pattern] [plain [$net getName]]]} {
            lappend sources $net
            incr found
        }
    }
    if {!$found} {
        error "no net matches $pattern"
    }
}
set source_points {}
foreach net $sources {
    foreach pin [$net getITerms] {
        lappend source_points [centre [$pin getInst]]
    }
}

# TABLES
puts "SPARE REACH"
puts "database $database"
puts "reach $reach_um um, Manhattan, instance and cluster centres"
puts ""
puts "TOUCHED"
puts [format "%-64s %-18s %8s %8s" instance master x_um y_um]
foreach inst $touched point $points {
    puts [format "%-64s %-18s %8s %8s" [plain [$inst getName]] [[$inst getMaster] getName] {*}[core_um $point]]
}

# The wire of a fix is estimated as a star from the cluster to every touched instance, plus the way from the
# cluster to the nearest pin of a source net.
puts ""
puts "CLUSTERS"
puts [format "%-7s %8s %8s %8s %8s %8s %8s %8s  %s" cluster x_um y_um near_um far_um star_um source_um wire_um \
    "free cells"]
set limit [expr {$reach_um * $dbu}]
set rows {}
dict for {cluster cells} $clusters {
    set xs [lmap cell $cells {lindex [centre [lindex $cell 0]] 0}]
    set ys [lmap cell $cells {lindex [centre [lindex $cell 0]] 1}]
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [lindex $ys 0]]
    set spans [lmap point $points {distance $middle $point}]
    set near [tcl::mathfunc::min {*}$spans]
    if {$near > $limit} continue
    set star [tcl::mathop::+ {*}$spans]
    set source -
    if {[llength $source_points]} {
        set source [tcl::mathfunc::min {*}[lmap point $source_points {distance $middle $point}]]
    }
    set free [dict create]
    foreach cell $cells {
        lassign $cell inst kind open
        if {$open} {
            dict incr free $kind
        }
    }
    set kinds [join [lmap {kind count} $free {expr {"$count $kind"}}] ", "]
    set wire [expr {$star + ($source eq "-" ? 0 : $source)}]
    lappend rows [list $wire [format "%-7s %8s %8s %8s %8s %8s %8s %8s  %s" $cluster {*}[core_um $middle] [um $near] \
        [um [tcl::mathfunc::max {*}$spans]] [um $star] [expr {$source eq "-" ? "-" : [um $source]}] [um $wire] \
        $kinds]]
}
foreach row [lsort -real -index 0 $rows] {
    puts [lindex $row 1]
}
puts "[llength $rows] of [dict size $clusters] clusters within $reach_um um"

# A source net within reach is listed with its driver and loads, since a tree cell takes at most eight loads.
if {[llength $sources]} {
    puts ""
    puts "SOURCE NETS"
    puts [format "%-36s %-18s %8s %8s %6s %6s %8s %8s" net driver x_um y_um loads room near_um star_um]
    set rows {}
    foreach net $sources {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq ""} continue
        set point [centre $driver]
        set spans [lmap touch $points {distance $point $touch}]
        set near [tcl::mathfunc::min {*}$spans]
        if {$near > $limit} continue
        lappend rows [list $near [format "%-36s %-18s %8s %8s %6d %6d %8s %8s" [plain [$net getName]] \
            [[$driver getMaster] getName] {*}[core_um $point] $loads [expr {max(0, $tree_fanout - $loads)}] \
            [um $near] [um [tcl::mathop::+ {*}$spans]]]]
    }
    foreach row [lsort -integer -index 0 $rows] {
        puts [lindex $row 1]
    }
    puts "[llength $rows] of [llength $sources] source nets with a driver within $reach_um um"
}
