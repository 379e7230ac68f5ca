source [file dirname [info script]]/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $flow_out/final/$design.def

# VIEW
# Routing, SRAMs and pads are shown. The fill cells and the supply straps are left out, since at this size
# they cover the wires.
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Names" "Instances/Physical/*"} {
    gui::set_display_controls $control visible false
}
foreach control {"Nets/Signal" "Nets/Clock" "Instances/StdCells/*"} {
    gui::set_display_controls $control visible true
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1200 $flow_out/final/$design.png
save_image -area $area -width 400 $flow_out/final/${design}_small.png
