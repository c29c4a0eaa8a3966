# Tile timing view at one corner

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/12_final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Read the functional constraints without the port drivers
# The model would count the clock port's driving cell into every arc, so a
# run-time copy of the constraints leaves set_driving_cell out. Each corner
# is written in a session of its own, because with several corners loaded
# every view takes the slow clock to output.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set source [open $sdc_file]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set view_sdc $views_dir/trace_tile_view.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $view_sdc

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency

set model $views_dir/trace_tile_$corner.lib
write_timing_model -library_name trace_tile_$corner -cell_name $design $model
puts "views: $corner timing model in $model"
