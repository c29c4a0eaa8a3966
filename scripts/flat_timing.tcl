# Flat timing across the tiles and the top

# Report progress and stop on a failed check
# Line buffering keeps these lines in order with the timer's own messages.
fconfigure stdout -buffering line
set started [clock seconds]

proc flat_note {text} {
  global started
  puts [format "== flat: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}

proc flat_fail {text} {
  puts "flat timing: FAIL $text"
  exit 1
}

# Run a command and return what it printed
# OpenSTA's with_output_to_variable runs its body in a scope of its own
# under catch, so a local variable in the body makes the command fail
# unseen. Run the command at the global level and stop on its error.
proc flat_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    flat_fail "$::run: [lindex $command 0] stopped: $message"
  }
  return $text
}

# Read the settings
foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set run "$mode $corner"

# Collect the kit's cells and the SRAMs at one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
lappend libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_256x32.lib

# Check that every input exists
set inputs [concat $libs [lmap name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  set ::env($name)
}]]
set missing [lmap file $inputs {
  if {[file readable $file]} continue
  set file
}]
if {[llength $missing] > 0} {
  flat_fail "$run: [llength $missing] input files missing, first [lindex $missing 0]"
}

# Read the timing views
flat_note "$run: [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}

# Link the top with the tile as a netlist
flat_note "$run: netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TILE_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {[catch {link_design trace_router} message]} {
  flat_fail "$run: trace_router does not link: $message"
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

# Collect the failed checks of a run that can still be timed
set problems {}

# Read the top's parasitics, then the tile's once for each instance
# A name in the SPEF that the netlist lacks is only a warning of the
# reader, so every such warning is counted against the run.
set spef_log [flat_capture [list read_spef $::env(FLAT_TOP_SPEF)]]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
foreach tile $tiles {
  set spef_log [flat_capture [list read_spef -path $tile $::env(FLAT_TILE_SPEF)]]
  lappend spef_warnings {*}[regexp -all -inline -line {^Warning.*$} $spef_log]
}
flat_note "$run: parasitics read, [llength $spef_warnings] names not found in the netlists"
if {[llength $spef_warnings] > 0} {
  puts [join [lrange $spef_warnings 0 4] "\n"]
  lappend problems "[llength $spef_warnings] SPEF names not found in the netlists, first: [lindex $spef_warnings 0]"
}

# Check the annotation
# A driver whose net has no load has no wire to extract, so it is listed
# but not counted against the run.
set annotation [flat_capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "$run: the annotation report cannot be read"
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr dangling
  } else {
    incr unannotated
    puts "flat: no parasitics on the loaded net of $driver"
  }
}
flat_note "$run: parasitics missing on $unannotated loaded nets, $partial in part, $dangling drivers without load"
if {$unannotated > 0 || $partial > 0} {
  lappend problems "$unannotated loaded nets without parasitics, $partial in part"
}

# Read the constraints on an ideal tree first
# This gives the port delays no reference pin yet. Reading them again
# below only adds one, because OpenSTA keeps a replaced reference pin
# on file with the delay that it no longer belongs to.
set_operating_conditions -analysis_type on_chip_variation
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 0
set sdc_log [flat_capture [list read_sdc $::env(FLAT_SDC)]]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]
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
# The port budgets count from the mean arrival over the top's own
# registers, as the top's sign-off takes it with the tile as a model.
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
set top_mean [expr {$top_total / $top_count}]
flat_note [format "%s: clk_core mean arrival %.1f ps at %d top registers, %.1f ps at %d tile registers" \
  $run $top_mean $top_count [expr {$tile_total / $tile_count}] $tile_count]

# Read the constraints again on the built tree
# The core clock's port delays take the top register nearest the top's
# mean arrival as their reference, and the test clock's its own.
set nearest [lindex [lsort -real -index 1 [lmap entry $top_arrivals {
  list [lindex $entry 0] [expr {abs([lindex $entry 1] - $top_mean)}]
}]] 0 0]
set ::top_reference_pin $nearest
set ::clock_tree_built 1
set sdc_log [flat_capture [list read_sdc $::env(FLAT_SDC)]]
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]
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
flat_note "$run: timed"

# Sort a path by where it starts and ends
# A path from or to a port of the top counts as a port path. Paths that
# cross a tile's edge are the ones that neither level's own sign-off sees
# whole.
proc path_place {from to start end} {
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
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

# Find the worst path to each endpoint by place
# Copy each path's figures into plain values first, and keep no path
# object beyond the loop that found it.
set rows {max {} min {}}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [path_level $start]
    set to [path_level $end]
    dict lappend rows $side [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] \
      $from $to [path_place $from $to $start $end]]
  }
}
foreach {side label} {max setup min hold} {
  set worst [dict create]
  foreach row [dict get $rows $side] {
    lassign $row slack start end from to place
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
  flat_note "$run: [llength [dict get $rows $side]] $label endpoints, worst slack by place (ps): [join $places {, }]"
}

# List the worst endpoints
foreach {side label} {max setup min hold} {
  foreach row [lrange [lsort -real -index 0 [dict get $rows $side]] 0 4] {
    lassign $row slack start end
    puts [format "flat: worst %s %.1f ps from %s to %s" $label $slack $start $end]
  }
}

# Give the clock latency of a register from its tile's clock pin
proc tile_latency {tile pin side} {
  regsub {/[^/]+$} $pin {} register
  set clock_pin [get_pins -quiet $register/CLK]
  if {$clock_pin eq ""} {
    return "?"
  }
  set edge [expr {$side eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]
  set at [get_property $clock_pin $edge]
  set base [get_property [get_pins $tile/clk_core] $edge]
  if {![string is double -strict $at] || ![string is double -strict $base]} {
    return "?"
  }
  format %.1f [expr {$at - $base}]
}

# List the ten worst hold endpoints at TT and FF by level
# Every other path inside one tile under 10 ps follows them. Such a path
# gets the clock latencies of its two registers from the tile's clock pin,
# which the tile's own sign-off sees from an ideal pin.
if {$corner in {TT FF}} {
  set sorted [lsort -real -index 0 [dict get $rows min]]
  set listed [lrange $sorted 0 9]
  foreach row [lrange $sorted 10 end] {
    lassign $row slack start end from to
    if {$slack >= 10.0} {
      break
    }
    if {$from eq $to && $from ne "top"} {
      lappend listed $row
    }
  }
  set hold_report [file join [file dirname $::env(FLAT_REPORT)] hold_${mode}_$corner.txt]
  set out [open $hold_report w]
  puts $out "flat hold $mode $corner, ten worst endpoints and any other path inside a tile under 10 ps"
  foreach row $listed {
    lassign $row slack start end from to place
    if {$from eq $to && $from ne "top"} {
      set level "inside $from"
    } elseif {$from eq "top" && $to eq "top"} {
      set level "top only"
    } else {
      set level "crosses $from to $to"
    }
    set line [format "flat hold: %s %s %6.1f ps  %s -> %s  (%s)" $mode $corner $slack $start $end $level]
    if {$from eq $to && $from ne "top" && $slack < 10.0} {
      append line [format "  launch clock %s ps, capture clock %s ps from %s/clk_core" \
        [tile_latency $from $start min] [tile_latency $from $end max] $from]
    }
    puts $line
    puts $out $line
  }
  close $out
  flat_note "$run: hold endpoints in $hold_report"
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

# Show the peak memory of the session
if {![catch {open /proc/self/status} channel]} {
  if {[regexp -line {^VmHWM:\s+(\d+) kB} [read $channel] -> peak]} {
    flat_note [format "%s: peak memory %.2f GB" $run [expr {$peak / 1048576.0}]]
  }
  close $channel
}

if {$setup_wns < 0 || $hold_wns < 0} {
  lappend problems "negative slack"
}
if {[llength $problems] > 0} {
  flat_fail "$summary; [join $problems {; }]"
}
puts "flat timing: pass $summary"
