# Worst endpoints of one level

# Report progress and stop on a fault
# Line buffering keeps these lines in order with the tool's own messages.
fconfigure stdout -buffering line

proc worst_note {text} {
  puts "== worst: $text"
}

proc worst_fail {text} {
  puts "worst endpoints: FAIL $text"
  exit 1
}

# Read the settings
foreach name {WORST_LEVEL WORST_CORNER SIGNOFF_MODE WORST_NETLIST WORST_SPEF WORST_SDC WORST_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    worst_fail "$name is not set"
  }
}
set level $::env(WORST_LEVEL)
set corner $::env(WORST_CORNER)
set mode $::env(SIGNOFF_MODE)
set run "$level $mode $corner"

# Pick the check of the corner: setup at SS, hold at TT and FF
set checks {SS {max setup} TT {min hold} FF {min hold}}
if {![dict exists $checks $corner]} {
  worst_fail "$run: corner $corner is none of [dict keys $checks]"
}
lassign [dict get $checks $corner] side check

# Collect the input files
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}

# Add the SRAMs and the tile's views at the top
# The tile is a hard macro there, timed through its own corner's view.
if {$level eq "trace_router"} {
  if {![info exists ::env(WORST_TILE_VIEWS)]} {
    worst_fail "$run: WORST_TILE_VIEWS is not set"
  }
  foreach sram {fakeram7_256x256 fakeram7_256x32} {
    lappend libs $lib_dir/$sram.lib
  }
  lappend libs $::env(WORST_TILE_VIEWS)/trace_tile_$corner.lib
}

set inputs [concat $libs [list $::env(WORST_NETLIST) $::env(WORST_SPEF) $::env(WORST_SDC)]]
set missing [lmap file $inputs {
  if {[file readable $file]} continue
  set file
}]
if {[llength $missing] > 0} {
  worst_fail "$run: [llength $missing] input files missing, first [lindex $missing 0]"
}

# Read the timing views and link the routed netlist
worst_note "$run: [llength $libs] Liberty files at $corner"
foreach lib $libs {
  read_liberty $lib
}
worst_note "$run: netlist $::env(WORST_NETLIST)"
read_verilog $::env(WORST_NETLIST)
if {[catch {link_design $level} message]} {
  worst_fail "$run: $level does not link: $message"
}
worst_note "$run: [llength [get_cells *]] instances"

# Read the extracted parasitics
worst_note "$run: parasitics $::env(WORST_SPEF)"
read_spef $::env(WORST_SPEF)

# Check the annotation
# A driver whose net has no load has no wire to extract, so only a listed
# driver with a load fails the run.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  worst_fail "$run: the annotation report cannot be read"
}
set unloaded 0
set bare {}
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
  if {$net eq ""} {
    lappend bare $driver
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend bare $driver
  }
}
worst_note "$run: $listed drivers without parasitics ($unloaded without load), $partial in part"
if {[llength $bare] > 0 || $partial > 0} {
  worst_fail "$run: [llength $bare] loaded nets without parasitics and $partial in part, first driver [lindex $bare 0]"
}

# Read the constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints measure while they are read, so the parasitics and
# the built tree must be in place first.
set_operating_conditions -analysis_type on_chip_variation
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
worst_note "$run: constraints $::env(WORST_SDC)"
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]

# Show the derates that the constraints set
set report $::env(WORST_REPORT)
file mkdir [file dirname $report]
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set channel [open $written]
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $channel]]
close $channel
if {[llength $derates] == 0} {
  worst_fail "$run: the constraints set no timing derate"
}
foreach derate $derates {
  worst_note "$run: $derate"
}

# Find the worst endpoints of each group
# Copy the figures of each path first, because writing the report frees
# the paths.
set paths {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
  lappend paths [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
set endpoints [lsort -unique [lmap path $paths {lindex $path 2}]]
set worst [worst_slack -$side]
worst_note [format "%s: %s worst slack %.2f ps, %d paths to %d endpoints" $run $check $worst [llength $paths] [llength $endpoints]]

# Write the paths
set out [open $report w]
puts $out [format "worst endpoints %s %s, worst slack %.2f ps" $run $check $worst]
close $out
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
worst_note "$run: paths in $report"

# Take each path's group from the report
# The report lists the same paths in the same order. Its group names are
# used because timers differ in where they put a recovery check that a
# set_max_delay also covers.
set channel [open $report]
set groups [lmap {line name} [regexp -all -inline -line {^Path Group: (.*)$} [read $channel]] {set name}]
close $channel
if {[llength $groups] != [llength $paths]} {
  worst_fail "$run: the report lists [llength $groups] paths, the search found [llength $paths]"
}
set rows [lmap path $paths group $groups {linsert $path end $group}]

# List the endpoints, worst first
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start end group
  puts [format "  %8.1f  %s -> %s (%s)" $slack $start $end $group]
}

if {[llength $endpoints] < 10} {
  worst_fail "$run: [llength $endpoints] $check endpoints found, fewer than 10"
}
puts [format "worst endpoints: done %s %s %.2f ps" $run $check $worst]
