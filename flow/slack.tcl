# Slack summary at every loaded corner

proc report_corner_slack {stage} {
  global corners
  foreach corner_name $corners {
    set scope {}
    if {[llength $corners] > 1} {
      set scope [list -corner $corner_name]
    }
    set setup [worst_slack -max {*}$scope]
    set setup_total [total_negative_slack -max {*}$scope]
    set hold [worst_slack -min {*}$scope]
    set hold_total [total_negative_slack -min {*}$scope]
    puts [format "slack: %s %s setup %.1f tns %.1f hold %.1f tns %.1f ps" \
      $stage $corner_name $setup $setup_total $hold $hold_total]
  }
}
