# Tools of each step, included by the top Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# Synthesis: the script takes the output folder, the constraints, the top and the RTL files
SYNTH_THREADS ?= 8
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Layout stages: one script each, OpenROAD Tcl. A stage sources hooks/STAGE.tcl for
# options that only this tool takes.
PNR_THREADS ?= 8
LAYOUT = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit
export FLOW_HOOKS := tools/hooks

# Equivalence of a netlist with the RTL
EQUIV = tools/equivalence.sh

# Simulation of the scan shift, behind scripts/scan_shift_sim.py
SCAN_SHIFT_RUN = tools/scan_shift.sh

# Simulator runs of the reset check and the measurements
include tools/measure.mk
