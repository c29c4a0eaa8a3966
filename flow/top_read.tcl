# Trace router design inputs

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(TOP_RESULTS)
file mkdir $results

# Constraints and cell flavors
set sdc_file constraints/trace_router.sdc
set flavors {RVT LVT}
set lef_flavors {R L}

# Speed grade
# A grade's own settings file overrides the release's settings above.
if {[info exists ::env(TOP_GRADE)] && $::env(TOP_GRADE) ne ""} {
  source flow/trace_router_$::env(TOP_GRADE).cfg
}

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $lef_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_TILE_LEF)

# Timing views of one corner, the slow one unless TOP_CORNER names another
# The tile gets its view once its own layout has written one. Until then it
# is a box without arcs, and paths into and out of it are not timed.
set corner SS
if {[info exists ::env(TOP_CORNER)]} {
  set corner $::env(TOP_CORNER)
}
set lib_dir $platform/lib/NLDM
foreach vt $flavors {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {[info exists ::env(TOP_TILE_LIB)] && [file exists $::env(TOP_TILE_LIB)]} {
  read_liberty $::env(TOP_TILE_LIB)
}

# Report progress of a stage
proc stage_note {text} {
  puts "== trace_router: $text"
}
