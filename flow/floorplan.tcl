# Tile floorplan

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads

read_verilog $build_dir/synth/synth.v
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

# Size the outline
# The core is what the routed cells need at the target utilization. The die
# is 3:1 around it with the same margin on every side, and its height is a
# whole number of rows, so that the width falls on the site grid too.
set core_area [expr {$synth_area * $area_growth / $target_utilization}]
set margin $core_margin
set exact_height [expr {(8 * $margin + sqrt(64 * $margin * $margin - 12 * (4 * $margin * $margin - $core_area))) / 6}]
set height [expr {ceil($exact_height / $row_height) * $row_height}]
set width [expr {$aspect_ratio * $height}]
puts "floorplan: core area needed [format %.1f $core_area] um2, die [format %.3f $width] x [format %.3f $height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep the sensor corner free
# The corner is the outer (north) east one. A hard blockage keeps cells
# out, obstructions keep wires and straps out on every tile layer, and the
# rows stop short of it, so that no tap, end cap or rail enters it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
create_blockage -region $keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Cut the rows under the keep-out
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set sites [expr {($keep_x0 - [$box xMin]) / $step}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $step
  incr cut_rows
}
puts "floorplan: keep-out [join $keepout { }] um, $cut_rows rows cut"

# Routing layers
set_routing_layers -signal $signal_layers

write_db $build_dir/1_floorplan.odb
