# Tile timing repair behind the tree

source flow/trace_tile.cfg
set corners $repair_corners
source flow/libraries.tcl
source flow/slack.tcl
set_thread_count $threads
read_db $build_dir/8_cts.odb

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement
report_corner_slack tree

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack repair
report_design_area

write_db $build_dir/9_cts_repair.odb
