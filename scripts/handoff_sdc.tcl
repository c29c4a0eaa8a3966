# Standalone constraints for hand-off

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set project_sdc [file normalize $::env(HANDOFF_SDC)]
set out_file $::env(HANDOFF_OUT)
set run "$level $mode $corner"

proc note {text} {
  puts "handoff sdc: $text"
}

# Read the final netlist and its parasitics at one corner
# The kit's Liberty files carry timing groups on output ports, which the
# timer reports and skips.
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
note "$run: read $::env(HANDOFF_NETLIST) and $::env(HANDOFF_SPEF)"

namespace eval ::handoff {
  variable calls {}
  variable queries [dict create]
  variable source_lines {}
}

# Read the project constraints once for their comments
set source_file [open $project_sdc]
set ::handoff::source_lines [split [read $source_file] "\n"]
close $source_file

# Line of the project constraints that made the current call, or 0
proc ::handoff::sdc_line {} {
  variable ::project_sdc
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::project_sdc} {
      return [dict get $frame line]
    }
  }
  return 0
}

# Comment block that explains a line: the nearest comment lines above it
# within its own paragraph
proc ::handoff::comment_above {line} {
  variable source_lines
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $source_lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block]} {
      break
    }
  }
  return $block
}

# Record each constraint that the project file sets, then apply it
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_disable_timing set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_input_delay set_output_delay set_false_path
  set_max_delay set_min_delay set_multicycle_path set_max_transition set_max_capacitance
  set_max_fanout set_max_time_borrow set_min_pulse_width set_clock_gating_check group_path
  set_operating_conditions set_wire_load_model set_data_check set_ideal_network set_ideal_latency
  set_ideal_transition set_assigned_delay set_assigned_transition unset_path_exceptions
}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    set line [::handoff::sdc_line]
    if {$line} {
      lappend ::handoff::calls [list %1$s $line [::handoff::words $args]]
    }
    uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
  } $command]
}

# Remember the pattern of each plain object query, so that the output can
# repeat it instead of listing every object
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
foreach command $query_commands {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [linsert $args 0 ::handoff::real_%1$s]]
    if {[lsearch -regexp $args {^-(of_objects|filter|regexp)}] < 0 && [llength $found]} {
      dict set ::handoff::queries $found [list %1$s {*}$args]
    }
    return $found
  } $command]
}

# Words of a call with every object list resolved to a query or to names
proc ::handoff::words {arguments} {
  variable queries
  set words {}
  foreach word $arguments {
    if {[dict exists $queries $word]} {
      lappend words [list query [dict get $queries $word] $word]
    } elseif {[llength $word] && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
      lappend words [list objects $type $word]
    } else {
      lappend words [list text $word]
    }
  }
  return $words
}

# SDC text of an object list
proc ::handoff::object_text {type objects} {
  switch $type {
    Port { set command get_ports }
    Pin { set command get_pins }
    Instance { set command get_cells }
    Net { set command get_nets }
    Clock { set command get_clocks }
    LibertyCell { set command get_lib_cells }
    default { error "objects of type $type can't be written" }
  }
  set names [lsort -dictionary [lmap object $objects { get_full_name $object }]]
  if {[lsearch -regexp $names {[\s{}\\]}] >= 0} {
    return "\[$command [list $names]\]"
  }
  return "\[$command {[join $names { }]}\]"
}

proc ::handoff::word_text {word} {
  lassign $word kind value objects
  switch $kind {
    query { return "\[$value\]" }
    objects { return [object_text $value $objects] }
    default { return [list $value] }
  }
}

# Apply the project constraints in the mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
note "$run: reading $project_sdc"
source $project_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set project_setup [worst_slack -max]
set project_hold [worst_slack -min]

# Clock arrival at a reference pin, early or late, in ps
proc ::handoff::arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no clock reaches the reference pin [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Number rounded to the femtosecond, without trailing zeros
proc ::handoff::number {value} {
  set text [format %.3f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

# Port delay with its reference pin resolved to a number
# A delay counted from a reference pin starts at the clock arrival there,
# early for -min and late for -max, so an input adds that arrival and an
# output takes it off.
proc ::handoff::port_delay {command words} {
  set options {}
  set reference {}
  set clock {}
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    lassign [lindex $words $index] kind value
    set text [word_text [lindex $words $index]]
    if {$kind eq "text" && $value eq "-reference_pin"} {
      incr index
      set reference [lindex [lindex $words $index] end]
    } elseif {$kind eq "text" && $value eq "-clock"} {
      incr index
      lassign [lindex $words $index] kind value objects
      set clock [word_text [lindex $words $index]]
      set clock_name [expr {$kind eq "text" ? $value : [get_name [lindex $objects 0]]}]
    } elseif {$kind eq "text" && $value in {-min -max}} {
      lappend sides [string range $value 1 end]
    } elseif {$kind eq "text" && [string index $value 0] eq "-" && ![string is double -strict $value]} {
      lappend options $text
    } else {
      lappend positional $text
    }
  }
  lassign $positional delay ports
  if {![llength $sides]} {
    set sides {min max}
  }
  set lines {}
  foreach side $sides {
    set value [number $delay]
    set remark {}
    if {$reference ne ""} {
      set pin [lindex $reference 0]
      set latency [arrival $pin $clock_name $side]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set value [number [expr {$delay + $sign * $latency}]]
      set remark [format "  ;# %s %s %.3f, %s arrival at %s" [number $delay] [expr {$sign > 0 ? "+" : "-"}] \
        $latency [expr {$side eq "max" ? "late" : "early"}] [get_full_name $pin]]
    }
    lappend lines [join [list $command -clock $clock {*}$options -$side $value $ports] " "]$remark
  }
  return $lines
}

# Write the standalone file
set out [open $out_file w]
puts $out "# $level constraints, $mode mode, $corner corner"
puts $out ""
puts $out "# Generated by scripts/handoff_sdc.tcl from [string map [list [pwd]/ {}] $project_sdc] on the final"
puts $out "# netlist ($level.v) and its parasitics (${level}_$corner.spef). Read it with"
puts $out "# those two and the $corner Liberty of the cells and macros. Units are ps and fF."
puts $out "#"
puts $out "# Port delays count from the ideal clock edge. The project file counts"
puts $out "# them from the clock arrival at the register nearest the mean arrival"
puts $out "# of the clock's registers, so that arrival at this corner is resolved"
puts $out "# into each number, as the comment beside it shows."
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means]} {
    puts $out [format "# Mean arrival of %s at its %d registers: %.3f ps." $name [dict size $pins] \
      [sta::time_sta_ui [lindex [dict values $means] 0]]]
  }
}

set previous {}
set reference_count 0
foreach call $::handoff::calls {
  lassign $call command line words
  set comment [::handoff::comment_above $line]
  if {$comment ne $previous} {
    puts $out ""
    puts $out [join $comment "\n"]
    set previous $comment
  }
  if {$command in {set_input_delay set_output_delay}} {
    foreach text [::handoff::port_delay $command $words] {
      puts $out $text
      if {[string match {*arrival at*} $text]} {
        incr reference_count
      }
    }
  } else {
    puts $out [join [linsert [lmap word $words { ::handoff::word_text $word }] 0 $command] " "]
  }
}
puts $out ""
puts $out "# Time every clock through the routed tree"
puts $out "set_propagated_clock \[all_clocks\]"
close $out

note "$run: [llength $::handoff::calls] constraints, $reference_count port delays resolved, written to $out_file"
note [format "%s: project constraints setup %.3f ps hold %.3f ps" $run $project_setup $project_hold]
