# Trace router constraints with an exception on a missing tile pin

source constraints/trace_router.sdc

# Name a tile port that does not exist (the port is scan_in)
set_false_path -through [get_pins {u_tile_*/scan_input[*]}]
