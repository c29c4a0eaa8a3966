# Tile routed timing at one corner

source flow/trace_tile.cfg
source flow/libraries.tcl
source flow/slack.tcl
set_thread_count $threads
read_db $build_dir/12_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set report $build_dir/reports/route_[string tolower $corner].txt
file mkdir [file dirname $report]
puts "report: $corner corner into $report"

# Summarize
report_corner_slack routed
report_clock_latency
report_clock_skew

# Find the slowest edge at a clock pin of the tree's loads
set worst_slew 0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock slew: %s largest %.1f ps at %s" $corner $worst_slew $worst_pin]

# Write the paths
set out [open $report w]
puts $out "corner $corner"
puts $out "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $out "hold wns [worst_slack -min] tns [total_negative_slack -min]"
puts $out "clock slew $worst_slew at $worst_pin"
close $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
