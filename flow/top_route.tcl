# Trace router detailed route

source [file join [file dirname [info script]] top_libraries.tcl]

read_db $results/5_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the global routes' guides
file mkdir $results/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/route_drc.rpt -verbose 1

write_db $results/6_route.odb
stage_note "detailed route written to $results/6_route.odb"
