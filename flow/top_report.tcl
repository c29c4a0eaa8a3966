# Trace router placed timing in one mode at one corner

source [file join [file dirname [info script]] top_read.tcl]

# The constraints take the mode from SIGNOFF_MODE, as in sign-off, and
# time the layout's own view without it.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
read_def $results/3_3_detailed_place.def
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

set report $results/reports/place_${mode}_[string tolower $corner].txt
file mkdir [file dirname $report]
stage_note "timing: $mode mode, $corner corner, paths in $report"

# Summarize
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
stage_note [format "timing: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Write the paths
set out [open $report w]
puts $out "mode $mode corner $corner"
puts $out "setup wns $setup_wns tns $setup_tns"
puts $out "hold wns $hold_wns tns $hold_tns"
close $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
