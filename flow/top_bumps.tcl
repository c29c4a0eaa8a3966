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

# Write the feed points for the sign-off drop analysis
# Each bump feeds its net's M9 strap under the pad at five points along it,
# because M9 is thin enough that a single point would overstate the drop.
proc write_power_sources {file die_w die_h strap_offset} {
  set points [dict create VDD {} VSS {}]
  foreach site [bump_sites $die_w $die_h] {
    lassign $site net x y
    set strap_x [expr {$net eq "VDD" ? $x - $strap_offset : $x + $strap_offset}]
    foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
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
