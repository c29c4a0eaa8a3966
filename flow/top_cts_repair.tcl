# Trace router timing repair behind the clock tree

source [file join [file dirname [info script]] top_libraries.tcl]

read_db $results/4_1_cts.odb

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built.
read_constraints
estimate_parasitics -placement
report_corner_slack tree

# Repair slew and load, then setup at both corners
# Hold waits for the global routes. On the placement's estimates the fast
# corner's tree arrived up to 70 ps later at the head than at the reference
# register of the port budgets, and the hold buffers that this asked for
# on the packet ports were 90 ps too many at global route, where they
# cost 190 ps of setup at the slow corner.
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_corner_slack repair
report_design_area

write_db $results/4_2_cts_repair.odb
stage_note "repair written to $results/4_2_cts_repair.odb"
