# Trace router placement

source [file join [file dirname [info script]] top_read.tcl]

read_def $results/2_scan.def
read_sdc $sdc_file
source $platform/setRC.tcl

# Layers and cells for repair
# The top routes on M2 to M7, and repair uses only cells that the tile's
# layout uses as well.
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* DFFASRHQN* ICG*}

# Spine ranks
# Each tile's first trace rank, settings rank and swap flop go in the ten
# rows of spine along the tile's inner edge, and the last trace rank in the
# spine's east end beside the trace pins. The timing-driven placer would
# otherwise bunch the three trace ranks together and leave a hop of most of
# the die's width in one cycle.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rank_depth 2.7
set east_depth 16.2

proc fence {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }]
  foreach inst $members {
    $region addInst $inst
  }
  stage_note "fence $name: [llength $members] cells in $x0 $y0 $x1 $y1 um"
}

set beside {}
set east_rank {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_trace\.rank1\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend beside [expr {$bit / 64}] $inst
  } elseif {[regexp {^u_cfg\.g_row\\?\[([01])\\?\]\.g_tile\\?\[([0-3])\\?\]\.} $name -> row column]} {
    dict lappend beside [expr {4 * $row + $column}] $inst
  } elseif {[regexp {^u_swap\.g_tile\\?\[([0-7])\\?\]\.} $name -> tile]} {
    dict lappend beside $tile $inst
  } elseif {[regexp {^u_trace\.rank3} $name]} {
    lappend east_rank $inst
  }
}

dict for {tile members} $beside {
  set box [[$block findInst u_tile_$tile] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$tile < 4} {
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y0 [expr {$y1 - $rank_depth}]
  } else {
    set y0 [expr {[$box yMax] / double($dbu)}]
    set y1 [expr {$y0 + $rank_depth}]
  }
  fence tile_${tile}_ranks $x0 $y0 $x1 $y1 $members
}

set core [$block getCoreArea]
set north_tile [[$block findInst u_tile_3] getBBox]
set south_tile [[$block findInst u_tile_7] getBBox]
fence trace_east_rank \
  [expr {[$core xMax] / double($dbu) - $east_depth}] [expr {[$south_tile yMax] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$north_tile yMin] / double($dbu)}] $east_rank

# Global placement
# The top's cells fill a small part of the head and the spine, so a high
# bin density keeps each unit close to its macros and pins instead of
# spreading it over the free rows.
global_placement -timing_driven -density 0.65
write_def $results/3_1_global_place.def
stage_note "global placement written to $results/3_1_global_place.def"

# Scan chains
# Stitch the top's segment, which ends each chain after the tiles, by the
# flops' first places, then place the stitched netlist again.
source [file join [file dirname [info script]] top_scan_stitch.tcl]
global_placement -timing_driven -incremental -density 0.65

# Port buffers and electrical repair
# The fanout limit holds for layout only, so that scan_en and the reset
# copies get buffer trees.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design
write_def $results/3_2_repair.def
stage_note "repair written to $results/3_2_repair.def"

# Detailed placement
detailed_placement
check_placement -verbose
write_def $results/3_3_detailed_place.def
write_verilog $results/3_3_detailed_place.v
stage_note "detailed placement written to $results/3_3_detailed_place.def"

# Placed timing at the slow corner
estimate_parasitics -placement
file mkdir $results/reports
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $results/reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.txt
report_design_area
stage_note "placed timing in $results/reports"
