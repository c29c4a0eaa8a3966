# Layout target faults

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(TARGETS_LEVEL)
set out_def $::env(TARGETS_FAULT_DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {$level eq "top"} {
  read_lef $::env(TARGETS_TILE_LEF)
}
read_def $::env(TARGETS_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {$level eq "tile"} {
  # Move a tap into the keep-out
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
      puts "faults: [$inst getName] moved into the keep-out"
      break
    }
  }

  # Draw an M3 strap across the keep-out
  set net [$block findNet VDD]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M3] [expr {[$die xMax] - 8 * $dbu}] [expr {[$die yMax] - 6 * $dbu}] \
    [expr {[$die xMax] - 2 * $dbu}] [expr {[$die yMax] - 5 * $dbu}] STRIPE
  puts "faults: M3 strap of VDD in the keep-out"

  # Move a trace lane to the outer edge
  set pin [lindex [[$block findBTerm "trace_lane\[0\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [$box xMin]
  set width [$box dx]
  set height [$box dy]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create [$block findBTerm "trace_lane\[0\]"]]
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  $pin setPlacementStatus PLACED
  puts "faults: trace_lane\[0\] moved to the north edge"
} else {
  # Widen the channel between the first two columns
  set tile [$block findInst u_tile_0]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {$x - 6 * $dbu}] $y
  puts "faults: u_tile_0 moved 6 um west"
}

write_def $out_def
