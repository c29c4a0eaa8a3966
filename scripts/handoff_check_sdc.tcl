# Hand-off constraints read back

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_SDC)
set run "$level $mode $corner"

proc fail {text} {
  puts "handoff check: FAIL $::run: $text"
  exit 1
}

# Refuse a file that still leans on the project's helper
set source_file [open $sdc_file]
set text [read $source_file]
close $source_file
foreach word {-reference_pin at_mean_arrival mean_clock_arrival source} {
  if {[regexp -line "^\[^#\]*\\m[string trimleft $word -]\\M" $text line]} {
    fail "$sdc_file is not standalone: $line"
  }
}

# Read the netlist, the cells and macros at the corner and the parasitics
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Read the constraints alone
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file does not read: $message"
}

# Every endpoint constrained, every clock defined
# Asynchronous resets carry only a bound on their assertion, as in the
# project file, so ports without a delay are not counted.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  puts $report
  fail "check_setup is not clean"
}

# Compare the worst slack with sign-off's at this mode and corner
set setup [worst_slack -max]
set hold [worst_slack -min]
package require json
set report_file [open $::env(HANDOFF_REPORT)]
set figures [dict get [json::json2dict [read $report_file]] figures]
close $report_file
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fail "sign-off's report $::env(HANDOFF_REPORT) has no $key"
  }
  set expected_$check [expr {1000.0 * [dict get $figures $key]}]
}
set tolerance $::env(HANDOFF_TOLERANCE)
puts [format "handoff check: %s: setup %.3f ps (sign-off %.3f), hold %.3f ps (sign-off %.3f)" $run \
  $setup $expected_setup $hold $expected_hold]
if {abs($setup - $expected_setup) > $tolerance || abs($hold - $expected_hold) > $tolerance} {
  fail "slack differs from sign-off's by more than $tolerance ps"
}
puts "handoff check: pass $run"
