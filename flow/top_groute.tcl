# Trace router global route

source [file join [file dirname [info script]] top_libraries.tcl]

read_db $results/4_2_cts_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# Route on the top's layers
# Capacity is cut on every signal layer to leave the detailed router room
# around the supply straps. A cut of 0.25, as in the tile, overflowed at the
# mouth of the east trace rank, where every lane turns into its fence.
set_global_routing_layer_adjustment $signal_layers 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack groute

# Repair on the routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Let hold take setup slack where a grade's settings ask for it, and win
# setup back by sizing and threshold voltage
if {[info exists hold_takes_setup]} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  repair_timing -setup -setup_margin $setup_margin
}

# Trim the hold padding on the tightest paths
# The packet ports are the tightest setup paths of the design, and hold
# repair padded pkt_in_tdata[29] by 73 ps where it was 31 ps short.
source [file join [file dirname [info script]] hold_trim.tcl]
set trim_slack 30
set trimmed [trim_hold_buffers $trim_slack $hold_margin]
stage_note "hold trim: $trimmed hold buffers taken off paths within $trim_slack ps of failing setup"
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack groute_repair
report_clock_latency
report_clock_skew
report_design_area

write_guides $results/reports/route.guide
write_db $results/5_groute.odb
stage_note "global route written to $results/5_groute.odb"
