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
read_sdc $model_sdc
file delete $model_sdc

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
