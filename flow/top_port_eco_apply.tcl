# Trace router threshold-voltage ECO on the routed top of a speed grade: the swaps

# Make the swaps that top_port_eco.tcl listed on the routed and filled top.
# Each swap keeps the cell's place, footprint and pins, so no wire changes.

source [file join [file dirname [info script]] top_libraries.tcl]
read_db $results/7_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_fail {text} {
  puts "eco: FAIL $text"
  exit 1
}

set list [open $results/eco_swaps.tsv]
set lines [split [string trim [read $list]] "\n"]
close $list
if {[lindex $lines 0] ne "instance\tfrom\tto"} {
  eco_fail "eco_swaps.tsv has no header"
}
set count 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "$name is not in the routed top"
  }
  if {[[$inst getMaster] getName] ne $from} {
    eco_fail "$name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    eco_fail "no cell $to"
  }
  # The tree's cells are kept from repair; the swap keeps them so
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    eco_fail "$name could not take $to"
  }
  $inst setDoNotTouch $kept
  incr count
}
stage_note "eco: $count cells swapped"
if {$count != [llength $lines] - 1} {
  eco_fail "[expr {[llength $lines] - 1}] swaps listed, $count made"
}

write_db $results/8_eco.odb
write_def $results/final.def
write_verilog $results/final.v
stage_note "eco: final layout written to $results/final.def"
