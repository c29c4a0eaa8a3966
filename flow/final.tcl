# Tile fill and final views

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/11_route.odb

# Check the antenna rules on the routed wires
file mkdir $build_dir/reports
set antenna_count [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "antenna: $antenna_count violations"

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose

# Join the fillers and every other cell to the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the routed tile
write_db $build_dir/12_final.odb
write_def $build_dir/12_final.def
write_verilog $build_dir/12_final.v
