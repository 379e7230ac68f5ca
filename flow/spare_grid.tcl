source [file dirname [info script]]/config.tcl
load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

set spare_grid_only 1
source [file dirname [info script]]/spares.tcl
