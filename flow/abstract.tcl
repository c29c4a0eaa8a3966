# Tile abstract

source flow/trace_tile.cfg
source flow/libraries.tcl
read_db $build_dir/12_final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Block every used layer whole, with the signal pins on M5 and the
# supply pins on the M6 straps
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "views: abstract in $views_dir/$design.lef"
