# Trace router views for the stages behind placement

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(TOP_RESULTS)
set tile_views $::env(TOP_TILE_VIEW_DIR)
set threads 6
if {[info exists ::env(TOP_THREADS)]} {
  set threads $::env(TOP_THREADS)
}
set_thread_count $threads

# Corners
# Repair stages load the slow and the fast corner together, so that setup
# and hold are seen at once. TOP_CORNER names a single corner instead.
set corners {SS FF}
if {[info exists ::env(TOP_CORNER)]} {
  set corners $::env(TOP_CORNER)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Constraints and cell flavors
set sdc_file constraints/trace_router.sdc
set flavors {RVT LVT}
set lef_flavors {R L}

# Layers and cells
# Signals route on M2 to M7. Clock wires are priced on M5, whose 19 ohm/um
# the platform's clock estimate of 51 ohm/um overstates, and routed on M5
# to M7. Repair takes only the cells that the tile's layout uses too.
set signal_layers M2-M7
set clock_layers M5-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* DFFASRHQN* ICG*}

# Margins
# Hold keeps only a small margin. Every hold buffer on a port path costs
# over twice its fast-corner delay at the slow corner, where the same
# paths already lose about 5% of the clock latency on each side.
set setup_margin 10
set hold_margin 5

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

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
read_lef $tile_views/trace_tile.lef

# Timing views of each corner, the tile's own model among them
set lib_dir $platform/lib/NLDM
foreach corner_name $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $corner_name]
  }
  foreach vt $flavors {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_${date}.lib.gz
    }
  }
  read_liberty {*}$scope $lib_dir/fakeram7_256x256.lib
  read_liberty {*}$scope $lib_dir/fakeram7_256x32.lib
  read_liberty {*}$scope $tile_views/trace_tile_${corner_name}.lib
}

# Constraints and estimates for a stage behind the tree
proc read_constraints {} {
  global platform dont_use signal_layers clock_layers sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Join every cell to the supplies
# The rules live only in the session that made them, and a design read
# from DEF has none, so each stage that adds cells sets them again.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Report progress of a stage
proc stage_note {text} {
  puts "== trace_router: $text"
}

# Slack summary at every loaded corner
proc report_corner_slack {stage} {
  global corners
  foreach corner_name $corners {
    set scope {}
    if {[llength $corners] > 1} {
      set scope [list -corner $corner_name]
    }
    stage_note [format "slack: %s %s setup %.1f tns %.1f hold %.1f tns %.1f ps" $stage $corner_name \
      [worst_slack -max {*}$scope] [total_negative_slack -max {*}$scope] \
      [worst_slack -min {*}$scope] [total_negative_slack -min {*}$scope]]
  }
}
