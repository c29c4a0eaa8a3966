# Trace router hold ECO

source [file join [file dirname [info script]] top_libraries.tcl]
set eco_results $::env(ECO_RESULTS)
set eco_list $::env(ECO_LIST)
file mkdir $eco_results/reports

proc eco_fail {text} {
  puts "eco: FAIL $text"
  exit 1
}

# Start from the routed, filled top of the release, or from the database
# that ECO_START names
if {[info exists ::env(ECO_START)]} {
  read_db $::env(ECO_START)
} else {
  read_db $results/7_final.odb
}
read_constraints

# Report the slack on the router's own extraction
# These figures show the change only. The constraints are read without a
# mode here, and sign-off's own extraction and timer judge the result.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack release
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the delay cells and the pins that they drive
set changes {}
set channel [open $eco_list]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] pin cell
  if {$pin eq "pin"} {
    continue
  }
  lappend changes [list $pin $cell]
}
close $channel
stage_note "eco: [llength $changes] delay cells listed in $eco_list"

# Lock every placed cell
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
stage_note "eco: [llength $locked] cells locked"

# Index the fill of each row by its left edge
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

# Find a run of fill at least WIDTH wide near a point
# Rows above and below the load's own row cost their height in distance,
# so the cell lands in the load's row unless it is full there.
proc find_fill_run {x y width} {
  global fill_rows
  set best {}
  set best_cost {}
  foreach row_y [dict keys $fill_rows] {
    set row_cost [expr {abs($row_y - $y)}]
    if {$row_cost > 1350 || ($best_cost ne "" && $row_cost >= $best_cost)} {
      continue
    }
    set fills [dict get $fill_rows $row_y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start
      set cost [expr {$row_cost + abs($start - $x)}]
      if {$best_cost ne "" && $cost >= $best_cost} {
        continue
      }
      set edge $start
      set last $first
      while {$last < $count} {
        lassign [lindex $fills $last] fill_x fill_width
        if {$fill_x != $edge} {
          break
        }
        set edge [expr {$fill_x + $fill_width}]
        if {$edge - $start >= $width} {
          set best [list $row_y $first $last $start]
          set best_cost $cost
          break
        }
        incr last
      }
    }
  }
  return $best
}

# Open the routes to the edits
global_route -start_incremental

# Free the delay cells
# The flow keeps hold buffers out of repair, so the cells that this list
# names are taken off the dont-use list here.
foreach cell [lsort -unique [lmap change $changes {lindex $change 1}]] {
  unset_dont_use [get_lib_cells */$cell]
}

# Insert each delay cell on fill beside its load
set removed {}
set added {}
set touched_nets {}
set index 0
foreach change $changes {
  lassign $change pin_name cell
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    eco_fail "listed pin $pin_name is not in the design"
  }
  set term [sta::sta_to_db_pin $pin]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    eco_fail "delay cell $cell is not in the libraries"
  }
  lappend touched_nets [[$term getNet] getName]

  # Clear the fill nearest the load pin
  # A tile's pin can lie tens of microns from the tile's origin, so the
  # search starts from the pin itself.
  set box [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set run [find_fill_run $pin_x $pin_y [$master getWidth]]
  if {$run eq ""} {
    eco_fail "no fill near $pin_name for $cell"
  }
  lassign $run row_y first last start
  set fills [dict get $fill_rows $row_y]
  set orient [[lindex $fills $first 2] getOrient]
  foreach fill [lrange $fills $first $last] {
    set fill_inst [lindex $fill 2]
    lappend removed [$fill_inst getName]
    odb::dbInst_destroy $fill_inst
  }
  dict set fill_rows $row_y [lreplace $fills $first $last]

  # Add the cell and lock it in place
  set name eco_hold_$index
  set buffer [insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */$cell] 0] \
    -buffer_name $name -net_name ${name}_net -location [list [expr {double($start) / $dbu}] [expr {double($row_y) / $dbu}]]]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus LOCKED
  lappend added [$inst getName]
  lappend touched_nets [[[$inst findITerm Y] getNet] getName]
  incr index
}
stage_note "eco: [llength $added] delay cells added, [llength $removed] fill cells removed"

# Check that every cell is legal where it stands
check_placement -verbose

# Route the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
stage_note "eco: [llength $touched_nets] nets to route"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $eco_results/reports/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $eco_results/reports/antenna.rpt]
stage_note "eco: antenna: $antenna_count violations"

# Fill the gaps that the cells left
filler_placement -prefix ECO_FILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Give the cells their placed status back
foreach name [concat $locked $added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack eco

# Write the changes and the routed top
set out [open $eco_results/reports/changes.txt w]
puts $out "# delay cells added"
foreach name $added {
  puts $out $name
}
puts $out "# fill removed"
foreach name $removed {
  puts $out $name
}
close $out
write_db $eco_results/eco.odb
write_def $eco_results/final.def
write_verilog $eco_results/final.v
stage_note "eco: final layout written to $eco_results/final.def"
