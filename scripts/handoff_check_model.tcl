# Hand-off timing model read back

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set work_dir $::env(HANDOFF_WORK)
set run "$level $corner"
file mkdir $work_dir

proc fail {text} {
  puts "handoff lib: FAIL $::run: $text"
  exit 1
}

# Read the port drivers' cells and the model
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_MODEL)

# Refuse a library of another corner
# Every library read must name this corner, so that no arc is timed at
# another one.
foreach library [get_libs *] {
  if {![regexp "_${corner}(_|\$)" [get_name $library]]} {
    fail "library [get_name $library] is not of the $corner corner"
  }
}
puts "handoff lib: $run: [llength [get_libs *]] libraries, all at $corner"

# Wrap the model in a netlist with the ports of the final netlist
set netlist [open $::env(HANDOFF_NETLIST)]
set ports {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations " $direction $range$name;"
  } elseif {[llength $ports]} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  fail "$::env(HANDOFF_NETLIST) declares no ports"
}
set wrapper_file $work_dir/${level}_${corner}_model.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ${level}_model ([join $ports {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper " $level u_model ([join [lmap name $ports { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ${level}_model

# Read the functional constraints without the block's insides
# The model hides the block's pins and cells, so lines that name them
# (the SRAM derate, exceptions through tile pins) are left out, as the
# model itself leaves out exceptions with -through or -to.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set inside {get_pins|get_cells|get_nets|get_lib_cells}
set kept [lsearch -all -inline -not -regexp $lines $inside]
set model_sdc $work_dir/${level}_${corner}_model.sdc
set copy [open $model_sdc w]
puts $copy [join $kept "\n"]
close $copy
puts "handoff lib: $run: [expr {[llength $lines] - [llength $kept]}] lines of [file tail $::env(HANDOFF_SDC)] name the block's insides and are left out"
if {[catch {read_sdc $model_sdc} message]} {
  fail "$model_sdc does not read: $message"
}

# Worst slack of the model's port paths, in ps
proc worst_end {delay to} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -to $to -group_path_count 1] {
    set slack [expr {1e12 * [$path_end slack]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [string map {u_model/ {}} [get_full_name [$path_end pin]]]]
    }
  }
  if {$worst eq ""} {
    fail "no $delay path ends at [llength $to] pins"
  }
  return $worst
}
set model_pins [get_pins u_model/*]
set model(setup) [worst_end max $model_pins]
set model(hold) [worst_end min $model_pins]
set model(output_setup) [worst_end max [all_outputs]]
set model(output_hold) [worst_end min [all_outputs]]

# Read sign-off's worst path of each check in functional mode
package require json
set report_file [open $::env(HANDOFF_REPORT)]
set report [json::json2dict [read $report_file]]
close $report_file
foreach item [dict get $report checks slack items] {
  set signoff_item([dict get $item name]) [dict get $item text]
}

# Compare the worst port paths with sign-off's worst paths
# Where sign-off's worst path runs from register to register, the model
# can't show it, and its own worst port path must then be no worse.
set tolerance $::env(HANDOFF_TOLERANCE)
set failed 0
foreach check {setup hold output_setup output_hold} {
  set key $check/func/$corner
  if {![info exists signoff_item($key)]} {
    fail "sign-off's report $::env(HANDOFF_REPORT) has no $key"
  }
  if {![regexp {^(\S+) ns \([^)]*\), (.+) to (.+)$} $signoff_item($key) -> value start end]} {
    fail "can't read sign-off's $key: $signoff_item($key)"
  }
  set expected [expr {1000.0 * $value}]
  lassign $model($check) slack pin
  set port_path [expr {[string first / $start] < 0 || [string first / $end] < 0}]
  if {$port_path} {
    set relation "$start to $end"
    set bad [expr {abs($slack - $expected) > $tolerance}]
  } else {
    set relation "inside the block, $start to $end"
    set bad [expr {$slack < $expected - $tolerance}]
  }
  puts [format "handoff lib: %s: %-12s %8.3f ps at %s; sign-off %8.3f ps, %s" $run $check $slack $pin $expected $relation]
  if {$bad} {
    puts "handoff lib: $run: $check differs from sign-off by more than $tolerance ps"
    set failed 1
  }
}
if {$failed} {
  fail "slack differs from sign-off's by more than $tolerance ps"
}
puts "handoff lib: pass $run"
