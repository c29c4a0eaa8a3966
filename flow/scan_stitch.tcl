# Scan chain stitching by location

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/5_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops"

proc net_of {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Cut the tile into bands of equal flop counts, south to north
# Every chain enters and leaves at the west end of the inner edge, so each
# band is walked east along its lower half and back west along its upper
# half, in columns about as wide as the half band is high, up and down in
# turn.
set by_height [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil(double($flop_count) / $scan_chains))}]
set clock_net [$block findNet clk_core]
set latch_master [$db findMaster $lockup_cell]
set core [$block getCoreArea]
set column_width [expr {([$core yMax] - [$core yMin]) / $scan_chains}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]

  # Order the band's flops as a column walk out and back
  set half_size [expr {[llength $band] / 2}]
  set half_width [expr {$column_width / 2}]
  set order {}
  foreach half {0 1} {
    if {$half == 0} {
      set part [lrange $band 0 [expr {$half_size - 1}]]
    } else {
      set part [lrange $band $half_size end]
    }
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set column [expr {($x - [$core xMin]) / $half_width}]
      set height_key [expr {$column % 2 ? -$y : $y}]
      if {$half == 1} {
        set column [expr {-$column}]
        set height_key [expr {-$height_key}]
      }
      lappend keyed [list $column $height_key $inst]
    }
    lappend order {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  }

  # Chain the flops from the chain's input port
  # SDFH has only QN, so every hop inverts; the test patterns allow for it.
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [net_of $block $scan_in_port "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # End the chain in a lockup latch
  # The latch opens while the clock is low, so the next chain, in the next
  # tile or the top, takes a bit launched half a cycle later, whatever the
  # skew between the two trees.
  set last [lindex $order end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED

  # Drive the chain output from the latch
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [net_of $block $scan_out_port "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  [$latch findITerm Q] connect $out_net

  set first [lindex $order 0]
  puts "scan stitch: chain $chain, [llength $order] flops, [$first getName] to [$last getName]"
}

global_connect

write_db $build_dir/6_stitch.odb
