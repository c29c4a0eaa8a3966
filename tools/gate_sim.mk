# Simulator options for gate-level runs

# Netlists run with the kit's cell models, without their timing blocks, so
# every cell switches in zero time from an unknown start. The simulator runs
# in four states unless it is told otherwise.
SIM_GATE_OPTIONS = -nospecify

# Define a macro for the testbench: $(call SIM_DEFINE,NAME)
SIM_DEFINE = -D $(1)
