# Tile placement

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/6_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Buffer the ports
buffer_ports

# Place the stitched netlist
global_placement -timing_driven -incremental -density $place_density

# Repair slew, load and fanout
# The fanout limit holds for layout only, so that scan_en, the reset and
# the settings bits get buffer trees.
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Join the new cells to the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/7_place.odb
write_def $build_dir/7_place.def
write_verilog $build_dir/7_place.v
