# Trace router layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Draw cells, macros and keep-outs, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# Shade the cells by placement density
# Single cells are below one pixel at this scale.
gui::set_heatmap Placement ShowNumbers 0
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Write the whole die at the requested width
# The offscreen view has no size of its own, so the area is named.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(TOP_PICTURE_WIDTH)}]
save_image -area $area -resolution $resolution [file normalize $::env(TOP_PICTURE)]
puts "== trace_router: picture written to $::env(TOP_PICTURE)"
