# Tool commands of the flow

# Simulator: compiles and runs a testbench in one call, exits 1 on an error
SIM ?= poppy sim
SIM_THREADS ?= 2
SIM_RUN = $(SIM) --threads $(SIM_THREADS)

# Synthesis: a Tcl script with its words, or the reference for equivalence
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: runs an OpenROAD Tcl script and exits
PNR ?= laypnr
PNR_RUN = $(PNR) -exit

# Timer: OpenSTA runs a Tcl script and exits
# The layout tool's timer gave output ports with a reference-pin delay and
# some multi-input arcs 10 to 50 ps apart from sign-off's, so reports that
# are set beside sign-off's figures run on OpenSTA.
TIMER ?= sta
TIMER_THREADS ?= 4
TIMER_RUN = $(TIMER) -no_splash -threads $(TIMER_THREADS) -exit

# Layout timing that must match sign-off's: OpenROAD with its own extractor
# The layout tool's extractor gave the routed grade top 9% more wire
# capacitance than the extraction that sign-off runs, so the grade's
# ECO plan, which weighs hold at FF against setup at SS to a few
# picoseconds, reads the routed DEF in OpenROAD.
MATCH_PNR ?= openroad
MATCH_PNR_RUN = $(MATCH_PNR) -no_splash -exit

# Equivalence: a netlist against the RTL reference
EQUIV ?= eqcheck
EQUIV_RUN = python3 tools/eqcheck_run.py --tool $(EQUIV)

# Layout pictures, drawn offscreen
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -exit

# Simulator option that sets a parameter of the testbench top: $(call SIM_PARAM,NAME,VALUE)
SIM_PARAM = -G $(1)=$(2)

# GDS stream: KLayout runs a Python script with its variables
STREAM ?= klayout
STREAM_RUN = $(STREAM) -zz
