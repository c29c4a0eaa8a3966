# Trace router bump feed points

source [file join [file dirname [info script]] top_read.tcl]
source [file join [file dirname [info script]] top_bumps.tcl]

read_def $results/2_pdn.def

# Write the feed points of the grid as built
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
write_power_sources $results/power_sources.toml $block [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]
stage_note "bump feed points written to $results/power_sources.toml"
