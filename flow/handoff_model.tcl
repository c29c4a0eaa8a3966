# Trace router timing model at one corner

source [file join [file dirname [info script]] top_libraries.tcl]

# Refuse a second corner
# With several corners loaded, the model takes the slow corner's clock to
# output at every corner.
if {[llength $corners] != 1} {
  puts "handoff model: FAIL the session holds the corners $corners, not one"
  exit 1
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set out_file $::env(HANDOFF_LIB)
set corner $::env(TOP_CORNER)

# Read the functional constraints without the port drivers
# The model would count the clock port's driving cell into every arc, so a
# run-time copy of the constraints leaves set_driving_cell out. The layout's
# settings name the file, which a grade's own settings replace.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set source [open $sdc_file]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set model_sdc [file rootname $out_file].sdc
set copy [open $model_sdc w]
puts $copy [join $lines "\n"]
close $copy

# Note each false path that runs only through pins as it is read, since the
# model leaves out exceptions with -through.
set through_cuts {}
rename set_false_path handoff_set_false_path
proc set_false_path {args} {
  if {[llength $args] == 2 && [lindex $args 0] eq "-through"} {
    lappend ::through_cuts [lindex $args 1]
  }
  uplevel 1 [list handoff_set_false_path {*}$args]
}
read_sdc $model_sdc
rename set_false_path {}
rename handoff_set_false_path set_false_path
file delete $model_sdc

# Carry those false paths to the ports
# A false path through the tiles' scan_in pins in functional mode would
# otherwise come back as setup and hold arcs of the top's scan_in ports.
# An input port whose every endpoint lies among a cut's pins starts only
# paths that the cut drops, so a false path from that port drops the same
# paths, and the model keeps it. A port that reaches other endpoints keeps
# its arcs.
foreach pins $through_cuts {
  set cut {}
  foreach pin $pins {
    dict set cut [get_full_name $pin] 1
  }
  set carried {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name $start]
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} {
      continue
    }
    set others [lmap end [get_fanout -from $port -endpoints_only -flat] {
      if {[dict exists $cut [get_full_name $end]]} { continue }
      get_full_name $end
    }]
    if {[llength $others]} {
      puts "handoff model: $name keeps its arcs, since it also reaches [llength $others] endpoints outside the false path, such as [lindex $others 0]"
      continue
    }
    set_false_path -from $port
    lappend carried $name
  }
  puts "handoff model: a false path through [llength $pins] pins carried to [llength $carried] input ports: [join $carried { }]"
}

# Time the model as sign-off times the ports
# A timer setting of the layout tool, which the tools' folder keeps, comes
# before the model where the make names one.
if {[info exists ::env(HANDOFF_MODEL_TIMER)] && $::env(HANDOFF_MODEL_TIMER) ne ""} {
  source $::env(HANDOFF_MODEL_TIMER)
}

# Write the model, then mark it as an estimate
write_timing_model -library_name trace_router_$corner -cell_name trace_router $out_file.body
set body [open $out_file.body]
set text [read $body]
close $body
file delete $out_file.body
set model [open $out_file w]
puts $model "/* trace_router timing model, $corner corner, functional mode."
puts $model " * Estimate: the SRAMs (fakeram7_256x256, fakeram7_256x32) have a typical"
puts $model " * Liberty only, which every corner reads with a 10% derate, so arcs through"
puts $model " * them are not characterized at $corner. */"
puts -nonewline $model $text
close $model
puts "handoff model: $corner timing model in $out_file"
