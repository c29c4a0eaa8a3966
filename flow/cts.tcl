# Tile clock tree

source flow/trace_tile.cfg
set corners $repair_corners
source flow/libraries.tcl
source flow/slack.tcl
set_thread_count $threads
read_db $build_dir/7_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Price the clock wires on the layers that carry them
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree from the inner-edge clock pin
# Every shadow word and every active group hangs behind its own clock
# gate, and the tree balances those gated branches against the free flops.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew

# Legalize the tree's buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corner_slack cts

write_db $build_dir/8_cts.odb
