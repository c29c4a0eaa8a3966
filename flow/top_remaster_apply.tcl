# Trace router hold re-master on the routed top of a speed grade: the changes

# Make the changes that top_remaster.tcl and scripts/remaster_pick.py chose
# on the hold ECO's database. A change to another flavor of the same cell
# keeps the footprint and pins, and no wire moves. A buffer that becomes
# another buffer or a delay cell keeps its origin in a footprint no wider
# than its own, the gap beside it is filled, and its nets are routed again.

source [file join [file dirname [info script]] top_libraries.tcl]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results/reports

proc eco_fail {text} {
  puts "eco: FAIL $text"
  exit 1
}

read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Read the changes
set channel [open $::env(ECO_LIST)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[lindex $lines 0] ne "instance\tfrom\tto"} {
  eco_fail "$::env(ECO_LIST) has no header"
}
set changes [lmap line [lrange $lines 1 end] {split $line "\t"}]

# Give the pin shapes of a master, for a comparison of two masters
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# Open the routes to the edits
global_route -start_incremental

# Lock every placed cell, so that only the changed cells can move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

set touched_nets {}
set swapped 0
set resized 0
foreach change $changes {
  lassign $change name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "$name is not in the routed top"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $from} {
    eco_fail "$name is [$old getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    eco_fail "no cell $to"
  }
  if {[$master getWidth] > [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    eco_fail "$to is larger than $from at $name"
  }
  set same [expr {[$master getWidth] == [$old getWidth] && [pin_shapes $master] eq [pin_shapes $old]}]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if {![$inst swapMaster $master]} {
    eco_fail "$name could not take $to"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  if {$same} {
    incr swapped
    continue
  }
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
}
stage_note "eco: $swapped cells in another flavor, $resized cells in another footprint"

# Check that every cell is legal where it stands
check_placement -verbose

# Route the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
foreach net_name $touched_nets {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
stage_note "eco: [llength $touched_nets] nets to route"
if {[llength $touched_nets]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $eco_results/reports/route_drc.rpt -verbose 1
  set antenna_count [check_antennas -report_file $eco_results/reports/antenna.rpt]
  stage_note "eco: antenna: $antenna_count violations"
}

# Fill the gaps beside the narrower cells
filler_placement -prefix REMASTER_FILL_ $fill_cells
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Give the cells their placed status back
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Time the routed wires
# These figures show the change only; sign-off's own extraction and timer
# judge the result.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack remaster

write_db $eco_results/eco.odb
write_def $eco_results/final.def
write_verilog $eco_results/final.v
stage_note "eco: final layout written to $eco_results/final.def"
