# Hand-off netlists and parasitics

set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)
file mkdir $out_dir

# Read the final DEF with the kit's LEF and the macros' abstracts
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "handoff: FAIL the database holds [$block getName], not $level"
  exit 1
}

# Leave out cells without a signal pin
# Fill and tap cells join only the supplies and have no timing view.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "handoff: $level netlists without [join $physical { }]"

# Write the netlists without and with supplies
write_verilog -remove_cells $physical $out_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/${level}_pg.v

# Give every cut layer the kit's via resistance
# The technology LEF has none, so vias would extract as shorts. The
# platform's RC file gives them in kilohms.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts "handoff: $cut [expr {$kilohms * 1000.0}] ohm"
  }
}
close $rc_file

# Extract the routed wires
# ASAP7 has a single rule set, so the slow, typical and fast corners get
# the same parasitics, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out_dir/${level}_$corner.spef
}
puts "handoff: $level netlists and parasitics in $out_dir"
