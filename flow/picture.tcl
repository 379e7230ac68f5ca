source [file dirname [info script]]/config.tcl

set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $flow_out/$stage/$design.def

# VIEW
# Cells, SRAMs and pads only, since the supply straps and the names cover the placement at this size.
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground" "Misc/Instances/Names"} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Instances/StdCells/*" visible true

# The whole die has to be named, since the offscreen view has no size of its own.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1200 $flow_out/$stage/$design.png
save_image -area $area -width 800 $flow_out/$stage/${design}_small.png
