# Hold buffer trim

# Hold repair pads a path by about twice what the fast corner asks for, and
# every hold buffer costs over twice its fast delay in setup at the slow
# corner. Each hold buffer on a path within trim_slack ps of failing setup
# is taken out while hold through its loads still meets hold_margin ps at
# every loaded corner, and put back where it would not. Buffers next to a
# port or a kept port buffer stay. Returns the number taken out.
proc hold_slack_through {pins} {
  set worst {}
  foreach corner_name $::corners {
    foreach path [sta::find_timing_paths -path_delay min -through $pins -group_path_count 1 \
      -corner [sta::find_corner $corner_name]] {
      lappend worst [$path slack]
    }
  }
  if {[llength $worst] < [llength $::corners]} {
    return -1.0
  }
  tcl::mathfunc::min {*}$worst
}

# Sinking a hold buffer
# A hold buffer ahead of a fanout pads every branch, the long ones too.
# Where the settings set hold_sink, a buffer that can't go is put back
# past its single load and the buffers that it feeds, at the first net
# with several loads behind it, driving only those through which hold would miss
# hold_margin ps without it, placed at that net's driver. Returns 1 where
# that holds hold through them and leaves at least one load free, else 0
# with the design as before.
proc is_buffer_pin {pin} {
  regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]
}

proc sink_hold_buffer {name master loads location hold_margin} {
  # The buffer's own loads, which now share its input's net with any
  # others there, and past a single buffer load the loads of its output
  set net [get_nets -of_objects [lindex $loads 0]]
  set net_loads $loads
  for {set step 0} {$step < 8} {incr step} {
    if {[llength $net_loads] != 1 || ![is_buffer_pin [lindex $net_loads 0]]} {
      break
    }
    set cell [get_full_name [get_cells -of_objects [lindex $net_loads 0]]]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
    set net_loads [get_pins -of_objects $net -filter "direction == input"]
  }
  if {[llength $net_loads] < 2} {
    return 0
  }
  set short {}
  foreach pin $net_loads {
    if {[hold_slack_through $pin] < $hold_margin * 1e-12} {
      lappend short $pin
    }
  }
  if {![llength $short] || [llength $short] == [llength $net_loads]} {
    return 0
  }
  # Place it at the driver of that net
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  insert_buffer -buffer_cell $master -net $net -load_pins $short \
    -location $location -buffer_name ${name}_sunk -net_name ${name}_sunk
  set sunk [get_full_name [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [lindex $short 0]] -filter "direction == output"]]]
  if {[hold_slack_through $short] >= $hold_margin * 1e-12} {
    return 1
  }
  remove_buffers [list $sunk]
  return 0
}

proc trim_hold_buffers {trim_slack hold_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trimmed 0
  set kept {}
  for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $trim_slack -corner [sta::find_corner SS]] {
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $name] && $name ni $kept && $name ni $candidates} {
          lappend candidates $name
        }
      }
    }
    set before $trimmed
    foreach name $candidates {
      if {[$block findInst $name] eq "NULL"} {
        continue
      }
      set master [get_property [get_cells $name] ref_name]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
      set box [[$block findInst $name] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      remove_buffers [list $name]
      if {[$block findInst $name] ne "NULL"} {
        lappend kept $name
        continue
      }
      if {[hold_slack_through $loads] >= $hold_margin * 1e-12} {
        incr trimmed
        continue
      }
      if {[info exists ::hold_sink] && [sink_hold_buffer $name $master $loads $location $hold_margin]} {
        incr trimmed
        continue
      }
      insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location $location -buffer_name ${name}_kept -net_name ${name}_kept
      lappend kept [get_full_name [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
    }
    if {$trimmed == $before} {
      break
    }
  }
  return $trimmed
}
