# Trace router constraints with a tightened core clock

source constraints/trace_router.sdc

# Take half the functional period off every core setup check
set_clock_uncertainty -setup 501 [get_clocks clk_core]
