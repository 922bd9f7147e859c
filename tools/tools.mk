# Tool commands

# Each step of the flow calls a tool through one of these variables, so a
# change of tool is a change of this file and of the scripts beside it.
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis runs tools/synth.tcl, which takes its words as -key value pairs
SYNTH_RUN = $(SYNTH) tools/synth.tcl -threads $(FLOW_THREADS)

# Place and route runs one stage script and exits
PNR_RUN = $(PNR) -threads $(FLOW_THREADS) -no_splash -exit

# The files above, which every stage's stamp takes in
TOOL_FILES := tools/tools.mk tools/synth.tcl

# Run a bench in four states: $(call sim_bench,TOP,FILE LIST)
sim_bench = $(SIM) sim --threads $(FLOW_THREADS) --top $(1) -f $(2)

# Settings that a level's stage scripts source by FLOW_HOOKS, which hold
# the router's own commands
PNR_HOOKS := tools/pnr_hooks.tcl
