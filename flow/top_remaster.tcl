# Trace router hold re-master on the routed top of a speed grade: one corner

# After the threshold-voltage ECO and its delay cells, a few packet-input
# registers can keep less hold at FF than the grade's 10 ps goal while
# their setup at SS has no room for one more delay cell. The ECO plan times
# SS, FF and TT in one session, whose constraints take one reference
# register for every corner, and it read these paths about 2.5 ps above
# sign-off, which times one corner a session with that corner's own mean
# register. This stage therefore times one corner a session, as sign-off
# does, and tries changes of single cells on the short paths:
# * a gate or buffer in another flavor of the same cell, which keeps its
#   footprint and pins;
# * a buffer as another buffer or delay cell (BUFx2 to BUFx4, HB1xp67 to
#   HB4xp67) in any flavor, no wider than itself. Such cells slow down
#   unequally from FF to SS and between their rising and falling edges:
#   on the path from pkt_in_tvalid into u_rx.outstanding[0], whose hold at
#   FF falls and whose setup at SS rises through it, an RVT BUFx4 hold
#   buffer as an SLVT HB3xp67 gave 6.6 ps of hold at FF for 5.9 ps of setup
#   at SS, where a delay cell added costs about twice its hold in setup.
# A round reads the changes that earlier rounds chose, reports the worst
# packet-input path to each register at this corner with the cells on it,
# and times each listed candidate alone: the slack at the register that it
# is for and the worst slack through the cell's output to other
# registers. scripts/remaster_pick.py chooses from all three corners'
# reports. The session reads the hold ECO's final DEF and writes nothing to
# the layout; top_remaster_apply.tcl makes the chosen changes.

set ::SIGNOFF_MODE func
source [file join [file dirname [info script]] top_libraries.tcl]

proc remaster_fail {text} {
  puts "remaster: FAIL $text"
  exit 1
}

if {[llength $corners] != 1} {
  remaster_fail "the session holds the corners $corners, not one"
}
set corner [lindex $corners 0]
set round_dir $::env(REMASTER_ROUND_DIR)
set kind [expr {$corner eq "SS" ? "max" : "min"}]

read_def $results/final.def
read_constraints
set block [ord::get_db_block]

# Extract the routed wires as sign-off does
# The technology LEF gives cut layers no resistance; the platform's RC file
# gives them in kilohms. The first round extracts, and later rounds read
# its parasitics, since the changes move no wire.
set spef_file $::env(REMASTER_SPEF)
if {![file exists $spef_file]} {
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set part $spef_file.$corner.part
  write_spef $part
  file rename -force $part $spef_file
}
read_spef $spef_file

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest this corner's mean
# clock arrival, which the constraints pick when they are read.
read_sdc $sdc_file
read_spef $spef_file

# Read a list of changes: instance, from, to
proc read_changes {file_name} {
  set changes {}
  if {![file exists $file_name]} {
    return $changes
  }
  set channel [open $file_name]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] in {instance endpoint}} {
      continue
    }
    lappend changes $fields
  }
  return $changes
}

# Make the changes that earlier rounds chose
set base [read_changes $::env(REMASTER_BASE)]
foreach change $base {
  lassign $change name from to
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    remaster_fail "$name is not in the routed top"
  }
  if {[get_property $cell ref_name] ne $from} {
    remaster_fail "$name is [get_property $cell ref_name], not $from"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$to] 0]
  if {$lib_cell eq ""} {
    remaster_fail "no cell $to"
  }
  replace_cell $cell $lib_cell
}
stage_note "remaster: $corner: [llength $base] changes of earlier rounds made"

# Report the worst packet-input path to each register, with its cells
# from the port to the register
set packet_inputs [get_ports {pkt_in_tdata[*] pkt_in_tvalid pkt_in_tlast pkt_out_tready}]
set out [open $round_dir/$corner.paths.tsv w]
puts $out "endpoint\tslack_ps\tcells"
set count 0
foreach path [find_timing_paths -from $packet_inputs -path_delay $kind -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 60] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    lappend cells "[get_full_name $inst]:[get_property $inst ref_name]"
  }
  puts $out [join [list [get_full_name [get_property $path endpoint]] \
    [format %.3f [get_property $path slack]] [join $cells ,]] "\t"]
  incr count
}
close $out
if {$count == 0} {
  remaster_fail "no $kind path from the packet inputs at $corner"
}

# Worst slack of the whole top at this corner, and from the packet inputs
set out [open $round_dir/$corner.summary.tsv w]
puts $out "figure\tslack_ps"
puts $out [format "worst\t%.3f" [worst_slack -$kind]]
set worst {}
foreach path [find_timing_paths -from $packet_inputs -path_delay $kind -group_path_count 1] {
  set worst [get_property $path slack]
}
puts $out [format "packet_inputs\t%.3f" $worst]
close $out
stage_note [format "remaster: %s %s worst %.1f ps, packet inputs %.1f ps, %d registers reported" \
  $corner [expr {$kind eq "max" ? "setup" : "hold"}] [worst_slack -$kind] $worst $count]

# Give the worst slack from the packet inputs to a pin, or nothing, and
# through a pin on paths to other pins, or 60 ps where none runs
proc slack_to {pin} {
  foreach path [find_timing_paths -path_delay $::kind -from $::packet_inputs -to $pin -group_path_count 1] {
    return [get_property $path slack]
  }
  return {}
}
proc slack_through_except {pin endpoint} {
  foreach path [find_timing_paths -path_delay $::kind -through $pin -group_path_count 50 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_full_name [get_property $path endpoint]] ne $endpoint} {
      return [get_property $path slack]
    }
  }
  return {}
}

# Time each candidate alone
set candidates [read_changes $round_dir/candidates.tsv]
set out [open $round_dir/$corner.trials.tsv w]
puts $out "endpoint\tinstance\tfrom\tto\tendpoint_ps\tendpoint_before_ps\tthrough_ps\tthrough_before_ps"
foreach candidate $candidates {
  lassign $candidate endpoint name from to
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell ref_name] ne $from} {
    remaster_fail "candidate $name is not a $from"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$to] 0]
  if {$lib_cell eq ""} {
    remaster_fail "no cell $to"
  }
  set old [lindex [get_lib_cells */$from] 0]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  # The slack before a change is the same for every candidate of a cell
  # and of a register
  if {![info exists through_before($name,$endpoint)]} {
    set through_before($name,$endpoint) [slack_through_except $output $endpoint]
  }
  set before $through_before($name,$endpoint)
  if {![info exists end_before_of($endpoint)]} {
    set end_before_of($endpoint) [slack_to [get_pins $endpoint]]
  }
  set end_before $end_before_of($endpoint)
  replace_cell $cell $lib_cell
  set at_end [slack_to [get_pins $endpoint]]
  set through [slack_through_except $output $endpoint]
  replace_cell $cell $old
  if {$at_end eq "" || $end_before eq ""} {
    remaster_fail "no $kind path from the packet inputs through $name to $endpoint at $corner"
  }
  if {$before eq ""} {
    set before 60
  }
  if {$through eq ""} {
    set through 60
  }
  puts $out [join [list $endpoint $name $from $to [format %.3f $at_end] [format %.3f $end_before] [format %.3f $through] \
    [format %.3f $before]] "\t"]
}
close $out
stage_note "remaster: $corner: [llength $candidates] candidates timed"
