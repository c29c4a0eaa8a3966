# Trace router hold ECO picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Centre the picture on the middle delay cell
# Most cells stand beside the tiles' processor inputs, and the rest beside
# the packet ports' registers in the head.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] eco_hold_*]
if {[llength $cells] == 0} {
  puts "eco picture: FAIL no delay cell in $::env(TOP_PICTURE_DEF)"
  exit 1
}
set middle [expr {[llength $cells] / 2}]
set x [lindex [lsort -integer [lmap name $cells {lindex [[$block findInst $name] getLocation] 0}]] $middle]
set y [lindex [lsort -integer [lmap name $cells {lindex [[$block findInst $name] getLocation] 1}]] $middle]
set half_width [expr {20 * $dbu}]
set half_height [expr {18 * $dbu}]

# Show the cells without wires, with the delay cells highlighted
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach name $cells {
  gui::highlight_inst $name 0
}

# Write the area around the middle cell
set left [expr {max([[$block getDieArea] xMin], $x - $half_width)}]
set area [lmap value [list $left [expr {$y - $half_height}] [expr {$left + 2 * $half_width}] \
  [expr {$y + $half_height}]] { expr {double($value) / $dbu} }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(TOP_PICTURE_WIDTH)}]
save_image -area $area -resolution $resolution [file normalize $::env(TOP_PICTURE)]
puts "== trace_router: [llength $cells] delay cells, picture [file tail $::env(TOP_PICTURE)] of $area um"
