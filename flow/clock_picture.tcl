source [file dirname [info script]]/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $flow_out/final/$design.def

# VIEW
# Only the clock nets and the SRAMs are drawn. The trunk, the SRAM and mux taps and the balance buffers in
# front of the region taps each get a colour of their own, so the designed part stands out from the leaves.
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Misc/Instances/Names" "Instances/Physical/*"
    "Instances/StdCells/*"} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Nets/Clock" visible true

select -type Net -name clk_root_clk -highlight 0
select -type Net -name clk_trunk*_clk -highlight 0
select -type Inst -name clk_trunk* -highlight 0
select -type Net -name clk_tap_* -highlight 1
select -type Inst -name clk_tap_* -highlight 1
select -type Inst -name clk_trunk*_pad* -highlight 2
gui::clear_selections

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1200 $flow_out/final/clock_tree.png
