# Tool commands of the flow

# Simulator: compiles and runs a testbench in one call, exits 1 on an error
SIM ?= poppy sim
SIM_THREADS ?= 2
SIM_RUN = $(SIM) --threads $(SIM_THREADS)
