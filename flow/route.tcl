# Tile detailed route

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/10_groute.odb

# Route on the global routes' guides
set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1

write_db $build_dir/11_route.odb
