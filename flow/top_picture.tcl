# Trace router layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Draw cells and macros over a faint grid, without pins and tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible true
foreach layer {M8 M9 M7} {
  gui::set_display_controls "Layers/$layer" visible false
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]
save_image -resolution [expr {$width_um / $::env(TOP_PICTURE_WIDTH)}] $::env(TOP_PICTURE)
puts "== trace_router: picture written to $::env(TOP_PICTURE)"
