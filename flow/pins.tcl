# Tile pins

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Tracks of the pin layer
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]

# Spread ports evenly over a stretch of an edge, on tracks
proc place_side {ports x_low x_high edge} {
  global track_origin track_step pin_layer pin_width pin_depth height
  set count [llength $ports]
  set step [expr {$count > 1 ? ($x_high - $x_low) / ($count - 1) : 0}]
  set y [expr {$edge eq "north" ? $height - $pin_depth / 2 : $pin_depth / 2}]
  set last_track -1
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {round(($x_low + $i * $step - $track_origin) / $track_step)}]
    if {$track <= $last_track} {
      set track [expr {$last_track + 1}]
    }
    set last_track $track
    set x [expr {$track_origin + $track * $track_step}]
    place_pin -pin_name [lindex $ports $i] -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place the processor outputs on the outer edge
# They go in index order from west to east and stop short of the keep-out.
set edge_gap 2.0
set north_end [expr {$width - $keepout_size - $edge_gap}]
place_side [bus proc_data 256] $edge_gap $north_end north

# Place the inner edge
# The clock and the reset sit in the middle. The chain inputs and outputs
# and the lanes fill the west half, the settings the east half. Chain k
# enters and leaves at the west end of every tile, so that each hop spans
# one tile column, whichever way the chains run along a row.
set middle [expr {$width / 2}]
set pin_gap [expr {2 * $pin_pitch}]
place_side {clk_core rst_n} [expr {$middle - $pin_pitch / 2}] [expr {$middle + $pin_pitch / 2}] south
set west_ports [concat [bus scan_in 8] [bus scan_out 8] [bus trace_lane 64]]
place_side $west_ports $edge_gap [expr {$middle - $pin_gap}] south
set east_ports [concat {cfg_swap cfg_valid} [bus cfg_addr 5] [bus cfg_data 64] {scan_en test_mode}]
place_side $east_ports [expr {$middle + $pin_gap}] [expr {$width - $edge_gap}] south
puts "pins: [llength [$block getBTerms]] ports placed"

write_db $build_dir/2_pins.odb
