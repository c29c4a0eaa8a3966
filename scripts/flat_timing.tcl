# Flat timing across the tiles and the top

set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(FLAT_STEP)
set threads 4
if {[info exists ::env(FLAT_THREADS)]} {
  set threads $::env(FLAT_THREADS)
}
set_thread_count $threads

# Report progress and stop on a failed check
proc flat_note {text} {
  puts "== flat: $text"
}

proc flat_fail {text} {
  puts "flat timing: FAIL $text"
  exit 1
}

# Collect the failed checks of a run that can still be timed
set problems {}

# Extract one routed level into its SPEF
# ASAP7 has a single rule set, so one file serves the slow and the fast
# corner alike.
if {$step eq "extract"} {
  read_db $::env(FLAT_DB)
  set design [[ord::get_db_block] getName]
  flat_note "extracting $design from $::env(FLAT_DB)"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
  flat_note "parasitics of $design in $::env(FLAT_SPEF)"
  exit 0
}

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set run "$mode $corner"

# Read the kit's cells and the SRAMs at one corner
flat_note "$run: libraries"
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Link the top with the tile as a netlist
# No LEF is read, so the link is for timing only.
flat_note "$run: netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TILE_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {![link_design trace_router]} {
  flat_fail "$run: trace_router does not link"
}

# Check that every leaf cell has a timing view
# Fill and tap cells have none and stay empty boxes. Any other cell
# without one fails the run, since its paths would go untimed.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] $cell
}
dict for {master cell} $masters {
  if {[llength [get_lib_cells -quiet */$master]] > 0 || [get_property $cell is_hierarchical]} {
    continue
  }
  if {![string match FILLER*_ASAP7_75t_? $master] && ![string match TAPCELL*_ASAP7_75t_? $master]} {
    flat_fail "$run: $master has no timing view"
  }
}

# Find the tile instances
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == trace_tile" *] {get_full_name $cell}]]
flat_note "$run: [llength $tiles] tiles: $tiles"
if {[llength $tiles] != 8} {
  flat_fail "$run: [llength $tiles] tile instances, not 8"
}

# Read the top's parasitics, then the tile's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Check the annotation
# A driver whose net has no load has no wire to extract, so it is listed
# but not counted against the run.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "$run: the annotation report cannot be read"
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    incr unannotated
    puts "flat: no parasitics at $pin_name, whose net is not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr dangling
  } else {
    incr unannotated
    puts "flat: no parasitics on the loaded net of $pin_name"
  }
}
if {$unannotated + $dangling != $listed} {
  flat_fail "$run: $listed drivers without parasitics, but [expr {$unannotated + $dangling}] listed"
}
flat_note "$run: parasitics missing on $unannotated loaded nets, $partial in part, $dangling drivers without load"
if {$unannotated > 0 || $partial > 0} {
  lappend problems "$unannotated loaded nets without parasitics, $partial in part"
}

# Read the constraints behind the built tree
# Every warning fails the run, among them a name that matches nothing and
# an exception that no path can take.
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(FLAT_SDC)
}
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  lappend problems "[llength $sdc_warnings] warnings from the constraints, first: [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

# Name the tile that holds a pin, or the top
proc path_level {pin} {
  global tiles
  set name [get_full_name $pin]
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

# Compare the clock arrival at the top's registers with the tiles'
# The port budgets count from the mean arrival over every register, which
# here includes the tiles' registers, while the top's own sign-off sees
# the tile as a model and takes the top's registers alone.
set arrival [dict create top {0 0.0} tile {0 0.0}]
set top_arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set level [expr {[path_level $pin] eq "top" ? "top" : "tile"}]
  lassign [dict get $arrival $level] count total
  dict set arrival $level [list [incr count] [expr {$total + ($early + $late) / 2}]]
  if {$level eq "top"} {
    lappend top_arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
}
lassign [dict get $arrival top] top_count top_total
lassign [dict get $arrival tile] tile_count tile_total
if {$top_count == 0 || $tile_count == 0} {
  flat_fail "$run: clk_core reaches $top_count top and $tile_count tile registers"
}
flat_note [format "%s: clk_core mean arrival %.1f ps at %d top registers, %.1f ps at %d tile registers" \
  $run [expr {$top_total / $top_count}] $top_count [expr {$tile_total / $tile_count}] $tile_count]

# Count the port budgets from the top's own registers
# Read the constraints again with the top register nearest the top's mean
# arrival as the reference, as the top's sign-off takes it.
set top_mean [expr {$top_total / $top_count}]
set nearest [lindex [lsort -real -index 1 [lmap entry $top_arrivals {
  list [lindex $entry 0] [expr {abs([lindex $entry 1] - $top_mean)}]
}]] 0 0]
set ::top_reference_pin $nearest
with_output_to_variable sdc_log {
  read_sdc $::env(FLAT_SDC)
}
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  lappend problems "[llength $sdc_warnings] warnings from the constraints read again, first: [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]
flat_note "$run: port budgets count from $nearest"

# Summarize
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
set summary [format "%-5s %s setup wns %7.1f tns %9.1f ps %4d failing, hold wns %6.1f tns %8.1f ps %4d failing" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]

# Find the worst path to each endpoint by where it starts and ends
# A path from or to a port of the top counts as a port path. Paths that
# cross a tile's edge are the ones that neither level's own sign-off sees
# whole.
proc path_place {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  set from [path_level $start]
  set to [path_level $end]
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "tile"}]
  }
  if {$from eq "top"} {
    return "top to tile"
  }
  if {$to eq "top"} {
    return "tile to top"
  }
  return "tile to tile"
}

foreach {side label} {max setup min hold} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set place [path_place $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $place] || $slack < [dict get $worst $place]} {
      dict set worst $place $slack
    }
  }
  set places {}
  foreach place {port top tile "top to tile" "tile to top" "tile to tile"} {
    if {[dict exists $worst $place]} {
      lappend places [format "%s %.1f" $place [dict get $worst $place]]
    }
  }
  flat_note "$run: worst $label slack by place (ps): [join $places {, }]"
}

# List the worst endpoints
foreach {side label} {max setup min hold} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 4] {
    puts [format "flat: worst %s %.1f ps from %s to %s" $label [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Write the paths
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing $summary"
close $out
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
flat_note "$run: paths in $report"

if {$setup_wns < 0 || $hold_wns < 0} {
  lappend problems "negative slack"
}
if {[llength $problems] > 0} {
  flat_fail "$summary; [join $problems {; }]"
}
puts "flat timing: pass $summary"
