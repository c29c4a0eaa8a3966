# Tile first global placement

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/4_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Place for location
# This placement only gives the scan flops their places for stitching; the
# stitched netlist is placed again.
global_placement -timing_driven -density $place_density

write_db $build_dir/5_gpl.odb
