# Tile global route

source flow/trace_tile.cfg
set corners $repair_corners
source flow/libraries.tcl
source flow/slack.tcl
set_thread_count $threads
read_db $build_dir/9_cts_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Route on the tile's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack groute

# Repair on the routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Trim the hold padding where a grade's settings ask for it
if {[info exists hold_trim_slack]} {
  source flow/hold_trim.tcl
  set trimmed [trim_hold_buffers $hold_trim_slack $hold_trim_margin]
  puts "hold trim: $trimmed hold buffers taken off paths within $hold_trim_slack ps of failing setup"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack groute_repair
report_design_area

write_guides $build_dir/reports/route.guide
write_db $build_dir/10_groute.odb
