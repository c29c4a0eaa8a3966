# Layout targets outside sign-off

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(TARGETS_LEVEL)
set def_file $::env(TARGETS_DEF)

# Routed tile utilization: 50% is the target. One point either way is the
# step of one outline correction, about one row of the tile.
set utilization_band {0.49 0.51}
set utilization_text 49-51%
set max_channel 10.0
set max_slvt 0.35
set keepout_size 10.0
set tile_order {0 1 2 3 4 5 6 7}
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_targets: pass  $text"
  } else {
    puts "check_targets: FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc is_physical {master} {
  expr {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]}
}

# Routing level of a shape, the upper metal for a via
proc box_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  [$box getTechLayer] getRoutingLevel
}

# Routing level of a routed wire's shape, the upper metal for a via
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  [$shape getTechLayer] getRoutingLevel
}

# Count shapes below M8 over a box: special wires, routed wires and pins
proc metal_inside {block m8 x0 y0 x1 y1} {
  set count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[box_level $box] < $m8 && [overlaps $box $x0 $y0 $x1 $y1]} {
          incr count
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] $x0 $y0 $x1 $y1]} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[shape_level $shape] < $m8 && [overlaps $shape $x0 $y0 $x1 $y1]} {
          incr count
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] < $m8 && [overlaps $box $x0 $y0 $x1 $y1]} {
          incr count
        }
      }
    }
  }
  return $count
}

# Share of SLVT cells among the logic cells of a block
proc slvt_share {block level} {
  global max_slvt
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  result [expr {$cells > 0 && $share <= $max_slvt}] \
    "$level SLVT $slvt of $cells cells ([format %.1f [expr {100 * $share}]]%), limit [expr {100 * $max_slvt}]%"
}

proc side_of {box die} {
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  }
  return inside
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  [lindex [[lindex $pins 0] getBoxes] 0] getBox
}

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  set lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  if {[file exists $lef]} {
    read_lef $lef
  }
}

read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {$level eq "top"} {
  read_lef $::env(TARGETS_TILE_LEF)
}
puts "check_targets: $level $def_file"
read_def $def_file
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[$tech findLayer M8] getRoutingLevel]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routed tile utilization
if {$level eq "tile"} {
  set cell_area 0
  set routed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  result [expr {$routed > 0}] "tile is routed: $routed nets with wires"
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {$cell_area / $core_area}]
  lassign $utilization_band low high
  result [expr {$utilization >= $low && $utilization <= $high}] \
    "tile utilization [format %.1f [expr {100 * $utilization}]]% (cells and taps over [format %.1f [expr {$core_area / $dbu / $dbu}]] um2 of core), target 50%, band $utilization_text"

  slvt_share $block tile

  # Keep-out at the outer east corner
  set keep_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
  set keep_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
  set keep_x1 [$die xMax]
  set keep_y1 [$die yMax]
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      if {$cells_inside < 5} {
        puts "check_targets: tile cell [$inst getName] ([[$inst getMaster] getName]) in the keep-out"
      }
      incr cells_inside
    }
  }
  result [expr {$cells_inside == 0}] "tile keep-out: $cells_inside cells, fill and taps included"
  set shapes_inside [metal_inside $block $m8 $keep_x0 $keep_y0 $keep_x1 $keep_y1]
  result [expr {$shapes_inside == 0}] "tile keep-out: $shapes_inside wire, via and pin shapes below M8"

  # Tile pin sides
  set wrong_side 0
  set proc_x {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    set side [expr {$box eq {} ? "none" : [side_of $box $die]}]
    set wanted [expr {[string match proc_data* $name] ? "north" : "south"}]
    if {$side ne $wanted} {
      if {$wrong_side < 5} {
        puts "check_targets: tile port $name on the $side edge, wanted $wanted"
      }
      incr wrong_side
    }
    if {[regexp {^proc_data\[(\d+)\]$} $name -> index]} {
      lappend proc_x [list $index [$box xMin]]
    }
  }
  set out_of_order 0
  set previous -1
  foreach entry [lsort -integer -index 0 $proc_x] {
    if {[lindex $entry 1] <= $previous} {
      incr out_of_order
    }
    set previous [lindex $entry 1]
  }
  result [expr {$wrong_side == 0}] "tile pins: $wrong_side off their edge (processor outputs north, the rest south)"
  result [expr {[llength $proc_x] == 256 && $out_of_order == 0}] \
    "tile pins: [llength $proc_x] processor outputs, $out_of_order out of index order from west to east"
}

# Placed top
if {$level eq "top"} {
  # Channels between tile columns, in each row
  set boxes {}
  foreach tile $tile_order {
    set inst [$block findInst u_tile_$tile]
    if {$inst eq "NULL"} {
      result 0 "top has no u_tile_$tile"
      continue
    }
    dict set boxes $tile [$inst getBBox]
    dict set orients $tile [$inst getOrient]
  }
  set widest 0
  set gaps {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set placed [lsort -integer -index 1 [lmap tile $row { list $tile [[dict get $boxes $tile] xMin] }]]
    for {set i 1} {$i < [llength $placed]} {incr i} {
      set west [dict get $boxes [lindex $placed [expr {$i - 1}] 0]]
      set east [dict get $boxes [lindex $placed $i 0]]
      set gap [expr {[$east xMin] - [$west xMax]}]
      lappend gaps [microns $gap]
      if {$gap < 0} {
        result 0 "tiles [lindex $placed [expr {$i - 1}] 0] and [lindex $placed $i 0] overlap"
      }
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {double($widest) / $dbu <= $max_channel}] \
    "channels between tile columns: [join $gaps {, }] um, widest [microns $widest], limit $max_channel um"

  slvt_share $block top

  # Top keep-outs over each tile's outer east corner
  # The north row is placed at R0 and the south row at MX, so the outer edge
  # is the north edge of a north tile and the south edge of a south tile.
  set keep [expr {round($keepout_size * $dbu)}]
  foreach tile $tile_order {
    set box [dict get $boxes $tile]
    set orient [dict get $orients $tile]
    set x1 [$box xMax]
    set x0 [expr {$x1 - $keep}]
    if {$orient eq "R0"} {
      set y1 [$box yMax]
      set y0 [expr {$y1 - $keep}]
    } elseif {$orient eq "MX"} {
      set y0 [$box yMin]
      set y1 [expr {$y0 + $keep}]
    } else {
      result 0 "u_tile_$tile placed at $orient"
      continue
    }
    set cells_inside 0
    foreach inst [$block getInsts] {
      if {[string match u_tile_* [$inst getName]]} {
        continue
      }
      if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        incr cells_inside
      }
    }
    set shapes_inside [metal_inside $block $m8 $x0 $y0 $x1 $y1]
    result [expr {$cells_inside == 0 && $shapes_inside == 0}] \
      "top keep-out of u_tile_$tile ($orient): $cells_inside top cells, $shapes_inside top shapes below M8"
  }

  # Top pin sides
  set wrong_side 0
  set off_tile 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    set side [expr {$box eq {} ? "none" : [side_of $box $die]}]
    set wanted west
    if {[regexp {^proc_data\[(\d+)\]$} $name -> index]} {
      set tile [expr {$index / 256}]
      set wanted [expr {$tile < 4 ? "north" : "south"}]
      set tile_box [dict get $boxes $tile]
      if {$box ne {} && ([$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax])} {
        incr off_tile
      }
    } elseif {[string match trace_* $name]} {
      set wanted east
    }
    if {$side ne $wanted} {
      if {$wrong_side < 5} {
        puts "check_targets: top port $name on the $side edge, wanted $wanted"
      }
      incr wrong_side
    }
  }
  result [expr {$wrong_side == 0}] \
    "top pins: $wrong_side off their edge (processor outputs north and south, trace east, the rest west)"
  result [expr {$off_tile == 0}] "top pins: $off_tile processor outputs outside their tile's columns"
}

puts "check_targets: $failures failed"
if {$failures} {
  exit 1
}

