source [file dirname [info script]]/config.tcl
set eco_out $::env(ECO_OUT)
set dir $eco_out/route
file mkdir $dir
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $eco_out/trim/$design.def
set block [ord::get_db_block]

# The lists name nets and pins as the database does, escapes and all, so their lines are split on spaces and
# never read as Tcl lists.
set changed {}
set file [open $eco_out/rewire/changed_nets.txt]
foreach line [split [string trim [read $file]] \n] {
    dict set changed [lindex [split $line " "] 0] 1
}
close $file

# HELD WIRING
# The router moves routed neighbours to make way for an ECO net, fixed wires included, and fixed wires stall it
# (finding DR-21). Every net therefore turns its wiring into special wiring, which the router neither routes
# nor moves, the changed nets with the wiring that the trim kept. Nets that are not routed here are marked
# special too.
set attach {}
set file [open $eco_out/trim/attach.txt]
foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
        set words [split $line " "]
        dict set attach [lindex $words 0] [lrange $words 1 end]
    }
}
close $file
set new_nets {}
foreach net_name [dict keys $changed] {
    if {[string match eco_* $net_name]} {
        dict set new_nets $net_name 1
    }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $new_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    if {![dict exists $attach [$net getName]]} {
        $net setSpecial
    }
    lappend held_nets $net
    incr held
}
puts "held $held nets with $held_shapes shapes as special wiring"

# NEW BRANCHES
# A net that gains pins is routed from a terminal on its kept wiring to those pins alone. The terminal is a
# block pin on the piece of Metal2 or Metal3 that the trim found nearest to them, or else a pin that the kept
# wiring reaches. The net's other pins are let go for the route, since its held wiring joins them already.
set gained {}
set file [open $eco_out/rewire/gained_pins.txt]
foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
        set words [split $line " "]
        dict lappend gained [lindex $words 0] [lrange $words 1 2]
    }
}
close $file
set released {}
set terminals {}
set index 0
dict for {net_name box} $attach {
    set net [$block findNet $net_name]
    set new_pins [lmap pin [dict get $gained $net_name] {
        [$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]
    }]
    if {[lindex $box 0] eq "PIN"} {
        lappend new_pins [[$block findInst [lindex $box 1]] findITerm [lindex $box 2]]
    }
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_pins} {
            lappend released $iterm $net
            $iterm disconnect
        }
    }
    if {[lindex $box 0] eq "PIN"} continue
    set terminal [odb::dbBTerm_create $net eco_branch_[incr index]]
    $terminal setIoType INPUT
    set pin [odb::dbBPin_create $terminal]
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    lappend terminals $terminal
}
puts "[dict size $new_nets] new nets and [dict size $attach] new branches to route"

# LAYERS
# The change list gives the top layer of the new wiring.
proc eco_change {args} {}
proc eco_move {args} {}
proc eco_flop {args} {}
source $::env(ECO_CHANGES)
set top_layer $eco_top_layer
set_routing_layers -signal Metal2-$top_layer

# ROUTE
global_route -congestion_report_file $dir/congestion.rpt -verbose
source $::env(ECO_DETAILED_ROUTE)

# RELEASED PINS
# For the check of the route's rule report, which the splice step runs.
set file [open $dir/released.txt w]
foreach {iterm net} $released {
    set box [$iterm getBBox]
    puts $file "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin]\
        [$box xMax] [$box yMax]"
}
close $file

# Antennas of the new nets only: a branch net here holds one gate against its whole wiring, so the nets that
# gain pins are checked whole on the spliced chip.
set antennas 0
foreach net_name [dict keys $new_nets] {
    incr antennas [check_antennas -net $net_name]
}
if {$antennas} {
    error "$antennas antenna violations on the new nets"
}
set file [open $dir/route.rpt w]
puts $file "held $held nets with $held_shapes shapes as special wiring"
puts $file "routed [dict size $new_nets] new nets and [dict size $attach] new branches on Metal2 to $top_layer,\
    0 antenna violations on the new nets"
close $file

# SCRATCH DEF
# The DEF carries the new nets and branches for the splice. The held nets go back to regular nets without
# wiring, since some of their patches are too small for special wiring in a DEF or a database, and the splice
# takes their wiring from the trimmed DEF. The terminals go and the released pins come back.
foreach terminal $terminals {
    odb::dbBTerm_destroy $terminal
}
foreach {iterm net} $released {
    $iterm connect $net
}
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $dir/scratch.def
