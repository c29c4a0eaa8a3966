# Trace router abstract

set out_file $::env(HANDOFF_LEF)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# Layers the chip may not use over the block
# The top routes on M1 to M7, so everything below M8 is blocked whole. M8
# and M9 hold only the grid, which the supply pins show.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}

# Find the sensor keep-outs
# Each is an obstruction of 10 x 10 um on every layer below M8 at the outer
# east corner of one tile: the north edge of an R0 tile, the south edge of
# an MX one.
set keep_out [expr {round(10.0 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trace_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMax]
  if {[$inst getOrient] eq "MX"} {
    set y0 [$box yMin]
  } else {
    set y0 [expr {[$box yMax] - $keep_out}]
  }
  set corner [list [expr {$x1 - $keep_out}] $y0 $x1 [expr {$y0 + $keep_out}]]
  foreach layer $blocked_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer
          && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $corner} {
        set found 1
      }
    }
    if {!$found} {
      puts "handoff abstract: FAIL no $layer keep-out at the sensor corner of [$inst getName]"
      exit 1
    }
  }
  lappend keep_outs [$inst getName] $corner
}
if {[dict size $keep_outs] != 8} {
  puts "handoff abstract: FAIL [dict size $keep_outs] sensor keep-outs, not 8"
  exit 1
}

set lef [open $out_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# Signal pins on their edges and layers
set pin_count 0
foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] { list [$term getName] $term }]] {
  lassign $bterm name term
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE [$term getSigType] ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    foreach box [$pin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
  incr pin_count
}

# Supply pins on the M8 and M9 straps
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set straps 0
  foreach layer $grid_layers {
    puts $lef "      LAYER $layer ;"
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          puts $lef "        [rect $box]"
          incr straps
        }
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $net"
  puts "handoff abstract: $net pin of $straps straps on [join $grid_layers { and }]"
}

# Obstructions below M8, with the keep-outs drawn again on every layer
puts $lef "  OBS"
foreach layer $blocked_layers {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $die]"
}
set names [lsort -dictionary [dict keys $keep_outs]]
puts $lef "    # Sensor keep-outs of [lindex $names 0] to [lindex $names end]: 10 x 10 um at the outer"
puts $lef "    # east corner of each tile, with no cells and no metal below M8"
foreach layer $blocked_layers {
  puts $lef "    LAYER $layer ;"
  dict for {name corner} $keep_outs {
    puts $lef "      RECT [join [lmap value $corner { microns $value }] { }] ;"
  }
}
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
puts "handoff abstract: $pin_count signal pins, [dict size $keep_outs] keep-outs, written to $out_file"
