# Trace router clock tree

source [file join [file dirname [info script]] top_libraries.tcl]

read_def $results/3_3_detailed_place.def
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Keep the port buffers
# Repair took out the input buffer of pkt_out_tready once, which leaves
# the port on logic.
set port_buffers {}
foreach port [get_ports * -filter "name != clk_core && name != tck"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
proc inst_box {name} {
  set box [[$::block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Find the trunk's places
# The trunk runs along the spine's centre line from the clock pin. Its
# taps sit in the store zone between the store SRAMs, in the table-step
# zone between engine 0's SRAMs, and under each tile column's clock pins.
set die [$block getDieArea]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set store_0 [inst_box u_store.u_ram_0.u_macro]
set store_1 [inst_box u_store.u_ram_1.u_macro]
set table_fwd [inst_box {g_engine[0].u_engine.u_fwd_ram.u_macro}]
set table_inv [inst_box {g_engine[0].u_engine.u_inv_ram.u_macro}]
set tap_names [list head engines]
set tap_x [list [expr {([lindex $store_0 2] + [lindex $store_1 0]) / 2}] \
  [expr {([lindex $table_fwd 2] + [lindex $table_inv 0]) / 2}]]
set tap_west_edge [list 0 [lindex $table_fwd 0]]
foreach column {0 1 2 3} {
  set tile_box [inst_box u_tile_$column]
  set pin_box [[[$block findInst u_tile_$column] findITerm clk_core] getBBox]
  lappend tap_names column_$column
  lappend tap_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  lappend tap_west_edge [lindex $tile_box 0]
}

# Take the SRAMs off the clock
# The tree builder would put them on a macro tree of their own beside the
# tiles, which clocked an SRAM far ahead of its logic. They go back on the
# register tree's leaf nets once it is built.
set clock_net [get_nets -of_objects [get_ports clk_core]]
set srams {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set inst [get_cells -of_objects $pin]
  if {[string match fakeram7_* [get_property $inst ref_name]]} {
    lappend srams [get_full_name $inst]
    disconnect_pin $clock_net $pin
  }
}
stage_note "clock tree: [llength $srams] SRAM clock pins taken off clk_core"

# Deal the sinks to the taps by place
# A register belongs to the tap of the zone or tile column that holds it.
# The tiles' clock pins are kept apart for taps of their own.
set sinks [dict create]
foreach name $tap_names {
  dict set sinks $name {}
}
set tile_pins [dict create]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set inst [[$block findITerm [get_full_name $pin]] getInst]
  if {[[$inst getMaster] getName] eq "trace_tile"} {
    regexp {u_tile_([0-7])} [$inst getName] -> tile
    dict lappend tile_pins column_[expr {$tile % 4}] [get_full_name $pin]
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set chosen [lindex $tap_names 0]
  foreach name $tap_names west $tap_west_edge {
    if {$x >= $west} {
      set chosen $name
    }
  }
  dict lappend sinks $chosen [get_full_name $pin]
}

# Put a buffer at each tap
set tap_cell BUFx12f_ASAP7_75t_R
set trunk_cell BUFx16f_ASAP7_75t_R
set tap_buffers {}
set tap_nets {}
foreach name $tap_names x $tap_x {
  set pins [dict get $sinks $name]
  set buffer [insert_buffer -buffer_cell $tap_cell -net $clock_net -load_pins [get_pins $pins] \
    -location [list $x $centre_y] -buffer_name clk_tap_$name -net_name clk_tap_$name]
  set buffer_name [get_full_name $buffer]
  lappend tap_buffers $buffer_name
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins $buffer_name/Y]]]
  stage_note "clock tree: tap $name at x $x um drives [llength $pins] sinks"
}

# Build the trunk
# The trunk is a binary tree along the spine's centre line. Each branch
# point sits midway across the taps that it feeds, so that every tap is
# about as far from the pin as the easternmost, and few delay buffers are
# needed to balance them. A serial trunk with taps off it needed up to 28
# delay buffers at the head, which put 850 ps of latency on every register
# and 5% derates on all of it. A repeater goes into every stretch longer
# than the step.
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_step 100.0
set trunk_count 0
proc trunk_buffer {loads x} {
  global clock_net trunk_cell centre_y trunk_count
  set name clk_trunk_$trunk_count
  incr trunk_count
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $clock_net -load_pins [get_pins $loads] \
    -location [list $x $centre_y] -buffer_name $name -net_name $name]
  return [get_full_name $buffer]
}

# Drive loads at x_load from a point at x_drive, with repeaters on the way
proc trunk_stretch {loads x_load x_drive} {
  set span [expr {$x_load - $x_drive}]
  set pieces [expr {max(1, int(ceil(abs($span) / $::trunk_step)))}]
  for {set k [expr {$pieces - 1}]} {$k >= 1} {incr k -1} {
    set buffer [trunk_buffer $loads [expr {$x_drive + $span * $k / $pieces}]]
    set loads [list $buffer/A]
  }
  return $loads
}

# Build the branch over a run of taps, sorted west to east, and give its
# input pin and place
proc trunk_branch {buffers xs} {
  if {[llength $buffers] == 1} {
    return [list [list [lindex $buffers 0]/A] [lindex $xs 0]]
  }
  set half [expr {([llength $buffers] + 1) / 2}]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set loads {}
  foreach part [list [lrange $buffers 0 $half-1] [lrange $buffers $half end]] \
    positions [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
    lassign [trunk_branch $part $positions] pins x_part
    lappend loads {*}[trunk_stretch $pins $x_part $x]
  }
  set buffer [trunk_buffer $loads $x]
  return [list [list $buffer/A] $x]
}
lassign [trunk_branch $tap_buffers $tap_x] root_pins root_x
set pin_x 2.0
trunk_buffer [trunk_stretch $root_pins $root_x $pin_x] $pin_x
stage_note "clock tree: trunk of $trunk_count buffers, root at x $root_x um"

# Route the trunk wide
# Double width and spacing halve the trunk's wire resistance, and keep
# repair from buffering its long stretches.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunk_nets [lmap net [$block getNets] {
  if {![string match clk_trunk_* [$net getName]] && [$net getName] ne [get_full_name $clock_net]} continue
  $net getName
}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Feed the tile pins a trunk stage early
# A tile's registers lie about 180 ps behind its clock pin. Fed from its
# column's tap, the tree builder held the spine registers back by as much,
# eight levels deep. A tile tap on the net that drives the column tap's own
# trunk buffer gives the pins that lead, and the spine registers get a
# shallow tree.
set tile_tap_names {}
set tile_tap_buffers {}
set tile_tap_x {}
foreach name $tap_names buffer $tap_buffers x $tap_x {
  if {![dict exists $tile_pins $name]} {
    continue
  }
  set feeder [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] \
    -filter "direction == output"]]
  set upstream [get_nets -of_objects [get_pins [get_full_name $feeder]/A]]
  set pins [get_pins [dict get $tile_pins $name]]
  foreach pin $pins {
    disconnect_pin $clock_net $pin
    connect_pin $upstream $pin
  }
  set tile_tap [insert_buffer -buffer_cell $tap_cell -net $upstream -load_pins $pins \
    -location [list $x $centre_y] -buffer_name clk_tile_tap_$name -net_name clk_tile_tap_$name]
  lappend tile_tap_names tile_$name
  lappend tile_tap_buffers [get_full_name $tile_tap]
  lappend tile_tap_x $x
  stage_note "clock tree: tile tap $name on [get_full_name $upstream] ahead of [get_full_name $feeder]"
}

# Read the tiles' insertion delay
# Each corner's view gives the earliest and latest register behind the
# clock pin, and a tile tap is balanced on their midpoint.
proc tile_insertion {corner} {
  set view [open $::tile_views/trace_tile_$corner.lib]
  set text [read $view]
  close $view
  set ends {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)" \
      $text -> first]} {
      error "clock tree: no $kind clock tree path in the tile's $corner view"
    }
    lappend ends $first
  }
  expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}
}
set tile_slow [tile_insertion SS]
set tile_fast [tile_insertion FF]
stage_note [format "clock tree: tile insertion %.1f ps slow, %.1f ps fast" $tile_slow $tile_fast]

# Build the trees below the taps, and the test clock's small tree in the
# head
set tck_net [get_full_name [get_nets -of_objects [get_ports tck]]]
clock_tree_synthesis -clk_nets [concat $tap_nets [list $tck_net]] \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
  -max_slew 55

# Give the mean clock arrival at the registers below each tap, late at the
# slow corner and early at the fast one
proc tap_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach net [$::block getNets] {
    if {![regexp {^clknet_.*clk_tap_(head|engines|column_[0-3])} [$net getName] -> tap]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict lappend arrivals $tap [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  foreach net [$::block getNets] {
    if {![regexp {^clk_tile_tap_(column_[0-3])} [$net getName] -> tap]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getName] ne "trace_tile"} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict lappend arrivals tile_$tap [list [expr {[get_property $pin arrival_max_rise] + $::tile_slow}] \
        [expr {[get_property $pin arrival_min_rise] + $::tile_fast}]]
    }
  }
  set means [dict create]
  dict for {tap values} $arrivals {
    set count [llength $values]
    dict set means $tap [list [expr {[tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap value $values { lindex $value 1 }]] / $count}]]
  }
  return $means
}

# Give how far a tap lies from the targets at the worse corner, with the
# fast corner's gap counted twice by default
proc tap_gap {means name} {
  lassign [dict get $means $name] slow fast
  expr {max(abs($::slow_target - $slow), $::fast_weight * abs($::fast_target - $fast))}
}

# Balance the taps
# The trunk reaches the head's taps first, and their trees are shallower
# than the columns'. Delay buffers in front of each early tap buffer bring
# its registers' mean arrival to that of the latest tap at both corners,
# so that every tile column, the spine and the head share one reference
# edge. A buffer is added only while it brings the tap closer.
set delay_cell BUFx4f_ASAP7_75t_R
# Delay buffers slow down 2.2 times from the fast to the slow corner, the
# wire-heavy trunk only 1.8 times, so no count meets both targets. Counting
# the fast gap twice left the head 50 to 90 ps late at the slow corner,
# which the packet inputs can use, and hold was met at global route. With
# both gaps counted alike, global route missed setup by 134 ps and hold by
# 103 ps at the slow corner, against 81 ps and none.
set fast_weight 2.0
if {[info exists ::env(TOP_FAST_WEIGHT)]} {
  set fast_weight $::env(TOP_FAST_WEIGHT)
}
set means [tap_arrivals]
set slow_target [tcl::mathfunc::max {*}[lmap value [dict values $means] { lindex $value 0 }]]
set fast_target [tcl::mathfunc::max {*}[lmap value [dict values $means] { lindex $value 1 }]]
dict for {tap mean} $means {
  stage_note [format "clock tree: tap %s mean register arrival %.1f ps slow, %.1f ps fast, as built" $tap {*}$mean]
}
foreach name [concat $tap_names $tile_tap_names] buffer [concat $tap_buffers $tile_tap_buffers] \
  x [concat $tap_x $tile_tap_x] {
  set added 0
  while {$added < 40} {
    set before [tap_gap $means $name]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $buffer/A] \
      -location [list $x $centre_y] -buffer_name clk_delay_$name -net_name clk_delay_$name]
    set trial [tap_arrivals]
    if {[tap_gap $trial $name] >= $before} {
      remove_buffers [list [get_full_name $delay]]
      set means [tap_arrivals]
      break
    }
    set means $trial
    incr added
  }
  stage_note [format "clock tree: tap %s mean register arrival %.1f ps slow, %.1f ps fast, after %d delay buffers" \
    $name {*}[dict get $means $name] $added]
}
stage_note [format "clock tree: targets %.1f ps slow, %.1f ps fast" $slow_target $fast_target]

# Keep the trunk, taps and delays as built through repair
set_dont_touch [get_cells [concat $tap_buffers $tile_tap_buffers clk_trunk_* clk_delay_*]]
set_dont_touch [get_nets $trunk_nets]

# Give each SRAM a leaf buffer of its own
# The SRAM's clock pin goes on a buffer beside the leaf buffer of the
# nearest register, fed from the same net, so that it arrives with that
# register. Hung on the leaf net itself, the SRAMs' pins slowed the clock
# edge at the registers there to 78 ps at TT, against a limit of 60 ps.
set registers {}
foreach net [$block getNets] {
  if {![string match clknet_*clk_tap_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
}
foreach sram $srams {
  set pin_box [[[$block findInst $sram] findITerm clk] getBBox]
  set best {}
  set best_distance 1e12
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  set leaf_buffer [[[$best getNet] getFirstOutput] getInst]
  set feed [get_nets -of_objects [get_pins [$leaf_buffer getName]/A]]
  connect_pin $feed [get_pins $sram/clk]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set sram_buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -net $feed \
    -load_pins [get_pins $sram/clk] -location [list $x $y] -buffer_name clk_sram -net_name clk_sram]
  lappend tap_buffers [get_full_name $sram_buffer]
  stage_note "clock tree: $sram/clk on [get_full_name $sram_buffer], beside [$leaf_buffer getName] of [[$best getInst] getName]"
}
set_dont_touch [get_cells clk_sram*]

# Legalize the tree's buffers
detailed_placement
check_placement -verbose
connect_supplies

write_db $results/4_1_cts.odb
stage_note "clock tree written to $results/4_1_cts.odb"

# Report the clock arrival at each tap's registers and at the tiles' pins
dict for {tap mean} [tap_arrivals] {
  stage_note [format "clock tree: tap %s mean register arrival %.1f ps slow, %.1f ps fast" $tap {*}$mean]
}
foreach tile {0 1 2 3 4 5 6 7} {
  stage_note [format "clock tree: u_tile_%d clock pin arrival %.1f ps" $tile \
    [get_property [get_pins u_tile_$tile/clk_core] arrival_max_rise]]
}
report_clock_latency
report_clock_latency -include_internal_latency
report_clock_skew
