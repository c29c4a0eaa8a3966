# Trace router bump sites

# C4 bumps sit on a 50 um square grid centred on the die, VDD and VSS in a
# checkerboard, each at least half a pad from the die edge. The grid's
# straps follow the same columns and rows.
set bump_pitch 50.0
set bump_pad 16.0

# Give the bump columns or rows along one side of the die
proc bump_lines {length} {
  set count [expr {int(floor(($length - $::bump_pad) / $::bump_pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $::bump_pitch) / 2}]
  set lines {}
  for {set i 0} {$i < $count} {incr i} {
    lappend lines [expr {$first + $i * $::bump_pitch}]
  }
  return $lines
}

# Give every bump as {net x y}, VDD where column and row sum to an even number
proc bump_sites {die_w die_h} {
  set sites {}
  set column 0
  foreach x [bump_lines $die_w] {
    set row 0
    foreach y [bump_lines $die_h] {
      lappend sites [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
      incr row
    }
    incr column
  }
  return $sites
}

# Give the centres of a net's vertical straps on one layer, in microns
proc strap_centres {block net_name layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    }
  }
  lsort -real -unique $centres
}

# Write the feed points for the sign-off drop analysis
# Each bump feeds the M9 strap of its net under its pad at five points
# along it, because M9 is thin enough that a single point would overstate
# the drop. The straps are read back from the grid as built.
proc write_power_sources {file block die_w die_h} {
  set points [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    set straps($net) [strap_centres $block $net M9]
  }
  foreach site [bump_sites $die_w $die_h] {
    lassign $site net x y
    set nearest {}
    foreach centre $straps($net) {
      if {abs($centre - $x) <= $::bump_pad / 2 && ($nearest eq "" || abs($centre - $x) < abs($nearest - $x))} {
        set nearest $centre
      }
    }
    if {$nearest eq ""} {
      error "bumps: no $net strap on M9 under the bump at $x $y"
    }
    foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $nearest [expr {$y + $dy}]]
    }
  }
  set out [open $file w]
  puts $out "# Trace router bump feed points, written by the power grid step"
  puts $out "\[power.sources\]"
  foreach net {VDD VSS} {
    puts $out "$net = \["
    puts $out "  [join [dict get $points $net] ",\n  "]"
    puts $out "\]"
  }
  close $out
}
