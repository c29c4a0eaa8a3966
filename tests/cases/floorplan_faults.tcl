# Floorplan check faults

source flow/trace_tile.cfg
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/7_place.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move a cell into the keep-out
set cell [$block findInst "input_q\[255\]\$_DFF_P_"]
$cell setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
puts "faults: [$cell getName] moved into the keep-out"

# Move a processor input to the inner edge
set pin [lindex [[$block findBTerm "proc_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [$box dy]
set x [$box xMin]
set width [$box dx]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm "proc_data\[0\]"]]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED
puts "faults: proc_data\[0\] moved to the south edge"

# Break chain 3 after its first flop
set flop ""
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  set cell [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop $cell
  }
  foreach out [$cell getITerms] {
    if {[$out isOutputSignal]} {
      foreach load [[$out getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set flop [$load getInst]
        }
      }
    }
  }
}
set hop [[$flop findITerm QN] getNet]
foreach load [$hop getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    $load disconnect
    puts "faults: chain 3 cut at [[$load getInst] getName]/SI"
  }
}

file mkdir $build_dir/floorplan_faults
write_def $build_dir/floorplan_faults/faults.def
