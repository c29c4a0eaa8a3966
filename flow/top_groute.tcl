# Trace router global route

source [file join [file dirname [info script]] top_libraries.tcl]

read_db $results/4_2_cts_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# Route on the top's layers
# Capacity is cut on every signal layer to leave the detailed router room
# around the supply straps. A cut of 0.25, as in the tile, overflowed at the
# mouth of the east trace rank, where every lane turns into its fence.
set_global_routing_layer_adjustment $signal_layers 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack groute

# Repair on the routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Trim the hold padding on the tightest paths
# Hold repair pads a path by about twice what the fast corner asks for
# (pkt_in_tdata[29] was 31 ps short and got 73 ps), and every hold buffer
# costs over twice its fast delay in setup at the slow corner, where the
# packet ports are the tightest paths of the design. Each hold buffer on a
# path within the trim slack of failing setup is taken out while hold
# through its loads still meets the margin at both corners, and put back
# where it would not. Buffers next to a port or a kept port buffer stay.
set trim_slack 30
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
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location $location -buffer_name ${name}_kept -net_name ${name}_kept
    lappend kept [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
  }
  if {$trimmed == $before} {
    break
  }
}
stage_note "hold trim: $trimmed hold buffers taken off paths within $trim_slack ps of failing setup"
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack groute_repair
report_clock_latency
report_clock_skew
report_design_area

write_guides $results/reports/route.guide
write_db $results/5_groute.odb
stage_note "global route written to $results/5_groute.odb"
