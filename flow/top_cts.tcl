# Trace router clock tree

source [file join [file dirname [info script]] top_libraries.tcl]

read_def $results/3_3_detailed_place.def
read_sdc constraints/trace_router.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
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
# A sink belongs to the tap of the zone or tile column that holds it: a
# tile's clock pin and the spine registers beside that tile, or the head's
# logic with its own zone.
set sinks [dict create]
foreach name $tap_names {
  dict set sinks $name {}
}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set inst [[$block findITerm [get_full_name $pin]] getInst]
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
# A trunk buffer stands at the pin, at each tap but the last, and between
# taps more than 120 um apart. Each drives the stretch to the next trunk
# buffer and the tap buffer there. Built from the east end back to the pin.
# Buffers every 60 um put 50 ps more on the latest tap and balanced the
# corners no better.
set trunk_step 120.0
set trunk_x [list 2.0]
set tap_at [dict create]
set previous 2.0
foreach x $tap_x buffer $tap_buffers {
  set span [expr {$x - $previous}]
  set pieces [expr {max(1, int(ceil($span / $trunk_step)))}]
  for {set k 1} {$k < $pieces} {incr k} {
    lappend trunk_x [expr {$previous + $span * $k / $pieces}]
  }
  if {$buffer ne [lindex $tap_buffers end]} {
    dict set tap_at [llength $trunk_x] $buffer
    lappend trunk_x $x
  }
  set previous $x
}
set loads [list [lindex $tap_buffers end]/A]
for {set i [expr {[llength $trunk_x] - 1}]} {$i >= 0} {incr i -1} {
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $clock_net -load_pins [get_pins $loads] \
    -location [list [lindex $trunk_x $i] $centre_y] -buffer_name clk_trunk_$i -net_name clk_trunk_$i]
  set loads [list [get_full_name $buffer]/A]
  if {[dict exists $tap_at $i]} {
    lappend loads [dict get $tap_at $i]/A
  }
}
stage_note "clock tree: trunk of [llength $trunk_x] buffers"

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
foreach name $tap_names buffer $tap_buffers x $tap_x {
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
set_dont_touch [get_cells [concat $tap_buffers clk_trunk_* clk_delay_*]]

# Hang each SRAM on the leaf net of the nearest register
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
  set leaf [[$best getNet] getName]
  connect_pin [get_nets $leaf] [get_pins $sram/clk]
  stage_note "clock tree: $sram/clk on $leaf beside [[$best getInst] getName]"
}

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
