source [file dirname [info script]]/config.tcl
set eco_out $::env(ECO_OUT)
set dir $eco_out/route
file mkdir $dir
read_db $eco_out/rewire/$design.odb
set block [ord::get_db_block]

set changed {}
set file [open $eco_out/rewire/changed_nets.txt]
foreach line [split [read $file] \n] {
    if {[llength $line]} {
        dict set changed [lindex $line 0] 1
    }
}
close $file

# HELD WIRING
# The router moves routed neighbours to make way for an ECO net, fixed wires included, and fixed wires stall it.
# Every net outside the change list therefore turns into special wiring, which it neither routes nor moves, and
# only the changed nets stay regular. Nets without wiring are marked special too, so that none is routed here.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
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
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "held $held nets with $held_shapes shapes as special wiring"
foreach net_name [dict keys $changed] {
    if {[[$block findNet $net_name] getWire] ne "NULL"} {
        error "changed net $net_name still has wiring"
    }
}

# LAYERS
# The change list gives the top layer of the new wiring.
proc eco_change {args} {}
source eco/changes.tcl
set top_layer $eco_top_layer
set_routing_layers -signal Metal2-$top_layer

# ROUTE
global_route -congestion_report_file $dir/congestion.rpt -verbose
detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -verbose 1
if {[file size $dir/route_drc.rpt] != 0} {
    error "the route leaves violations, see $dir/route_drc.rpt"
}
if {[set antennas [check_antennas -report_file $dir/antenna.rpt]] != 0} {
    error "$antennas antenna violations on the changed nets, see $dir/antenna.rpt"
}
set file [open $dir/route.rpt w]
puts $file "held $held nets with $held_shapes shapes as special wiring"
puts $file "routed [dict size $changed] changed nets on Metal2 to $top_layer: 0 violations, 0 antenna violations"
close $file

# SCRATCH DEF
# The DEF carries the changed nets' new wiring for the splice. The held nets go back to regular nets without
# wiring, since some of their patches are too small for special wiring in a DEF or a database, and the splice
# takes their wiring from the patched DEF.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $dir/scratch.def
