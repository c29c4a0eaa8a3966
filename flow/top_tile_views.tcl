# Tile views for the top's floorplan and placement

# The tile's own layout writes its signed-off views once it is routed. Until
# then the top takes an abstract and a model for each corner of the placed tile
# from the tile's last database, so that the outline, the pins, the supply
# straps and the paths across the tile edge are those of the tile as built.
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(TOP_TILE_VIEWS)
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# One corner a session, named by TOP_CORNER, since a session with several
# corners loaded gives the fast model the slow clock-to-output.
set corner $::env(TOP_CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
}
read_db $::env(TOP_TILE_DB)

# Abstract, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/trace_tile.lef
  puts "== trace_router: tile abstract written to $views/trace_tile.lef"
}

# Timing model
# Read a run-time copy of the tile's functional constraints without the port
# drivers, because the model would otherwise count the driving cell into
# every arc.
set ::SIGNOFF_MODE func
set tile_sdc constraints/trace_tile.sdc
if {[info exists ::env(TOP_TILE_SDC)]} {
  set tile_sdc $::env(TOP_TILE_SDC)
}
set source [open $tile_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set copy [open $views/trace_tile_model.sdc w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $views/trace_tile_model.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -cell_name trace_tile $views/trace_tile_$corner.lib
puts "== trace_router: tile timing model written to $views/trace_tile_$corner.lib"
