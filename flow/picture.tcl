# Tile layout picture

source flow/trace_tile.cfg
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/7_place.def

# Show the cells, the straps above the rails, the pins and the keep-out
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/V1" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# Write about 800 pixels across
# The whole die is named, since the offscreen view has no size of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 800.0}]
file mkdir doc/images
save_image -area $area -resolution $resolution [file normalize doc/images/${level}_placed.png]
