# Tile placed timing at one corner

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/7_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/reports/place_[string tolower $corner].txt
file mkdir [file dirname $report]
puts "report: $corner corner into $report"

# Stop on an unconstrained endpoint or an unclocked register
with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "report: the constraints leave paths untimed"
}

# Summarize
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Write the paths
set out [open $report w]
puts $out "corner $corner"
puts $out "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $out "hold wns [worst_slack -min] tns [total_negative_slack -min]"
close $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
