# Trace router fill and final views

source [file join [file dirname [info script]] top_libraries.tcl]

read_db $results/6_route.odb

# Check the antenna rules on the routed wires
file mkdir $results/reports
set antenna_count [check_antennas -report_file $results/reports/antenna.rpt]
stage_note "antenna: $antenna_count violations"

# Fill every gap in the rows
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them.
filler_placement $fill_cells
check_placement -verbose

# Join the fillers and every other cell to the supplies
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Write the routed top
write_db $results/7_final.odb
write_def $results/final.def
write_verilog $results/final.v
stage_note "final layout written to $results/final.def"

