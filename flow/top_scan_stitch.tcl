# Trace router scan stitching by location

# Chain k runs from scan_in[k] through chain k of tiles 0, 1, 2, 3, 7, 6, 5
# and 4, as the netlist connects them, and then through the top's own
# segment, which ends the chain at scan_out[k]. The tiles' chains end in a
# lockup latch, so the top's first flop takes a bit launched on the falling
# edge, and scan_out leaves from a rising-edge flop of the top.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_chains 8

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center_of [$inst getBBox]] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
stage_note "scan stitch: $flop_count scan flops"

# Find where each segment starts and ends
# Every segment starts at the tile chain's output on u_tile_4, at the west
# end of the tile's inner edge, and ends at its port on the west edge.
set last_tile [$block findInst u_tile_4]
set start_x {}
set port_y {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile_pin [$last_tile findITerm "scan_out\[$chain\]"]
  lassign [center_of [$tile_pin getBBox]] x y
  dict set start_x $chain $x
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [center_of [$port getBBox]] x y
  lappend port_y [list $chain $y]
}
set west_end [tcl::mathfunc::max {*}[dict values $start_x]]

# Share out the flops
# Spine flops are dealt to the chains in turn from west to east, so that
# every chain has spine flops next to tile 4, where its segment starts. Head
# flops are cut into bands of equal count, south to north, and the chain
# whose port lies furthest south takes the southern band, so that each
# segment ends near its port.
set spine_flops {}
set head_flops {}
foreach flop $flops {
  if {[lindex $flop 1] > $west_end} {
    lappend spine_flops $flop
  } else {
    lappend head_flops $flop
  }
}
set spine_by_x [lsort -integer -index 1 $spine_flops]
set head_by_height [lsort -integer -index 2 $head_flops]
set head_band [expr {int(ceil(double([llength $head_flops]) / $scan_chains))}]
set column_width [expr {round(10.8 * $dbu)}]
set band 0
foreach entry [lsort -real -index 1 $port_y] {
  set chain [lindex $entry 0]
  set members [lrange $head_by_height [expr {$band * $head_band}] [expr {($band + 1) * $head_band - 1}]]
  for {set i $band} {$i < [llength $spine_by_x]} {incr i $scan_chains} {
    lappend members [lindex $spine_by_x $i]
  }
  incr band

  # Order the band as a walk east along the spine and back, then west
  # through the head in columns, up and down in turn
  set east_out {}
  set east_back {}
  set west {}
  set spine_heights {}
  foreach flop $members {
    if {[lindex $flop 1] > $west_end} {
      lappend spine_heights [lindex $flop 2]
    }
  }
  set middle_y [lindex [lsort -integer $spine_heights] [expr {[llength $spine_heights] / 2}]]
  foreach flop $members {
    lassign $flop inst x y
    if {$x > $west_end} {
      if {$y < $middle_y} {
        lappend east_out [list $x $inst]
      } else {
        lappend east_back [list [expr {-$x}] $inst]
      }
    } else {
      set column [expr {($west_end - $x) / $column_width}]
      lappend west [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
  }
  set order [lmap entry [lsort -integer -index 0 $east_out] { lindex $entry 1 }]
  lappend order {*}[lmap entry [lsort -integer -index 0 $east_back] { lindex $entry 1 }]
  lappend order {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $west]] { lindex $entry 2 }]

  # Find the buffers that placement put between the tile pin and the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set tile_pin [$last_tile findITerm "scan_out\[$chain\]"]
  set tile_net [$tile_pin getNet]
  set buffers {}
  set net $port_net
  while {$net ne $tile_net} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan stitch: u_tile_4/scan_out\[$chain\] does not drive scan_out\[$chain\]"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }

  # Take the segment's input from the tile chain
  # The tile pin leaves the port's net, which the last flop drives instead,
  # and the buffers between them go.
  if {[llength $buffers] == 0} {
    $tile_pin disconnect
    set previous [odb::dbNet_create $block "scan_top_in_$chain"]
    $tile_pin connect $previous
  } else {
    set previous $tile_net
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne $port_net} {
        odb::dbNet_destroy $output
      }
    }
  }

  # Chain the flops
  # SDFH has only QN, so every hop inverts; the test patterns allow for it.
  foreach inst [lrange $order 0 end-1] {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $previous
    }
  }

  # Drive the port from the last flop
  # A flop whose output is unused drives the port alone. Otherwise a buffer
  # from its output keeps the port off the flop's functional load.
  set last [lindex $order end]
  [$last findITerm SI] connect $previous
  set qn [$last findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect $port_net
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [$qn getNet]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }

  set first [lindex $order 0]
  stage_note "scan stitch: chain $chain, top segment of [llength $order] flops, [$first getName] to [$last getName]"
}
