# Tile floorplan and scan check

source flow/trace_tile.cfg
set def_file $build_dir/7_place.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set def_file $::env(FLOORPLAN_DEF)
}
set limits_file signoff/$level.limits.toml

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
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

proc level {layer_name} {
  global tech
  [$tech findLayer $layer_name] getRoutingLevel
}

puts "check_floorplan: $def_file"

# Settings against the specification
set limit_layer ""
set limits [open $limits_file]
foreach line [split [read $limits] "\n"] {
  regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> limit_layer
}
close $limits
result [expr {$limit_layer ne ""}] "the specification's top layer is $limit_layer"
if {$limit_layer eq ""} {
  set limit_layer M1
}
set signal_top [lindex [split $signal_layers -] 1]
result [expr {[level $top_layer] <= [level $limit_layer] && [level $signal_top] <= [level $limit_layer]}] \
  "routing settings end at $top_layer and $signal_top, limit $limit_layer"
result [expr {$target_utilization == 0.50}] "target utilization setting [expr {$target_utilization * 100}]%"
result [expr {$keepout_size >= 10.0}] "keep-out setting $keepout_size um"
result [expr {$scan_chains == 8}] "scan chain setting $scan_chains"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - 3.0) < 0.03}] "outline [microns [$die dx]] x [microns [$die dy]] um, ratio [format %.3f $ratio]"

# Utilization of cells and taps over the core
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
lassign $placed_utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] \
  "utilization [format %.1f [expr {100 * $utilization}]]% of [format %.1f [expr {$core_area / $dbu / $dbu}]] um2, placed range [expr {100 * $low}]-[expr {100 * $high}]%"

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
result [expr {$open_supplies == 0}] "$open_supplies supply pins of cells off their supply net"

# Macro orientation
set bad_orient 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "check_floorplan: macro [$inst getName] at [$inst getOrient]"
    incr bad_orient
  }
}
result [expr {$bad_orient == 0}] "[llength $macros] macros, $bad_orient in a barred orientation"

# Keep-out at the outer east corner
set keep_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keep_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]
set cells_inside 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    puts "check_floorplan: cell [$inst getName] in the keep-out"
    incr cells_inside
  }
}
result [expr {$cells_inside == 0}] "$cells_inside cells in the keep-out"

set m8 [level M8]
set metal_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_level $box] < $m8 && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr metal_inside
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [$wire getShapes] {
      if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr metal_inside
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] < $m8 && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr metal_inside
      }
    }
  }
}
result [expr {$metal_inside == 0}] "$metal_inside metal shapes below M8 in the keep-out"

set held_layers {}
set held_placement 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend held_layers [[$box getTechLayer] getName]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set held_placement 1
  }
}
set missing {}
foreach layer_name $keepout_layers {
  if {$layer_name ni $held_layers} {
    lappend missing $layer_name
  }
}
result [expr {$held_placement && [llength $missing] == 0}] \
  "keep-out held by a placement blockage and obstructions on [join $held_layers { }]"

# Pin sides
set wrong_side 0
set proc_x {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "check_floorplan: port $name has no pin"
    incr wrong_side
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set side other
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set wanted [expr {[string match proc_data* $name] ? "north" : "south"}]
  if {$side ne $wanted} {
    puts "check_floorplan: port $name on the $side edge, wanted $wanted"
    incr wrong_side
  }
  if {[regexp {^proc_data\[(\d+)\]$} $name -> index]} {
    lappend proc_x [list $index [$box xMin]]
  }
  if {$name in {clk_core rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 2 * $dbu} {
    puts "check_floorplan: port $name [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]] um off the middle"
    incr wrong_side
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
result [expr {$wrong_side == 0}] "$wrong_side ports off their edge or place"
result [expr {[llength $proc_x] == 256 && $out_of_order == 0}] \
  "[llength $proc_x] processor inputs, $out_of_order out of index order from west to east"

# Routing layers
set above 0
set top_level [level $limit_layer]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_level $box] > $top_level} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [$wire getShapes] {
      if {[box_level $box] > $top_level} {
        incr above
      }
    }
  }
}
result [expr {$above == 0}] "$above pin or wire shapes above $limit_layer"

# Follow a net through buffers and inverters to the pins and ports that it
# reaches, each with the number of inversions on the way, modulo 2
proc reached {net} {
  set pins {}
  set ports {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current parity
    foreach bterm [$current getBTerms] {
      lappend ports [list [$bterm getName] $parity]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        set next_parity [expr {[string match INV* $master_name] ? 1 - $parity : $parity}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [list [$out getNet] $next_parity]
          }
        }
      } else {
        lappend pins [list $iterm $parity]
      }
    }
  }
  return [list $pins $ports]
}

# Scan chains from each input port to its output port
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chain_faults 0
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "check_floorplan: chain $chain has no ports"
    incr chain_faults
    continue
  }
  set net [$port getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    set next ""
    foreach entry [lindex [reached $net] 0] {
      set iterm [lindex $entry 0]
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [dict exists $flops [$inst getName]]} {
        set next $inst
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $lockup_cell} {
        set ended $inst
      }
    }
    if {$ended ne ""} {
      break
    }
    if {$next eq "" || [dict get $flops [$next getName]]} {
      set ended none
      break
    }
    dict set flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set reaches_out 0
  if {$ended ni {"" none}} {
    foreach entry [lindex [reached [[$ended findITerm Q] getNet]] 1] {
      if {[lindex $entry 0] eq "scan_out\[$chain\]"} {
        set reaches_out 1
      }
    }
  }
  if {$ended in {"" none} || !$reaches_out || $length == 0} {
    puts "check_floorplan: chain $chain breaks after $length flops"
    incr chain_faults
  } else {
    puts "check_floorplan: chain $chain has $length flops and ends in lockup latch [$ended getName]"
  }
  incr chained $length
}
set latches 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lockup_cell} {
    incr latches
  }
}
result [expr {$chain_faults == 0 && $latches == $scan_chains}] "$scan_chains chains, $chain_faults broken, $latches lockup latches"
result [expr {$chained == [dict size $flops]}] "$chained of [dict size $flops] scan flops in the chains"

# Scan enable tree
set enabled 0
set scan_enable [$block findBTerm scan_en]
foreach entry [lindex [reached [$scan_enable getNet]] 0] {
  lassign $entry iterm parity
  if {$parity == 0 && [[$iterm getMTerm] getName] eq "SE" && [dict exists $flops [[$iterm getInst] getName]]} {
    incr enabled
  }
}
result [expr {$enabled == [dict size $flops]}] "scan_en reaches $enabled of [dict size $flops] scan flops through buffers and inverter pairs"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
