# xsw implementation

BUILD ?= build
DESIGN ?= design.json
TOP ?= xsw
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP)_synth.v
SIGNOFF_CONFIG ?= signoff/xsw.toml
SIGNOFF_JOBS ?= 8
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# The stage that early sign-off and the floorplan check read: CI places through global placement
# and the scan stitching that follows it
PLACED_STAGE ?= scan_stitch
IR_STAGE ?= place

include tools/tools.mk
include tools/measure.mk

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_COMMON := flow/common.tcl flow/settings.tcl

export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := constraints/func.sdc

.PHONY: ci measure gated-flops vt-share macro-idle power-ratios power-sources synth synth-units floorplan place cts global-route route gds picture ci-flow ci-function equivalence early \
    floorplan-check scan-shift reset-x gate-timing ir-map signoff ir congestion clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/detail_route.odb
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/xsw.png
ci-flow: $(FLOW_DIR)/scan_stitch.odb
ir: $(FLOW_DIR)/ir.rpt

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage reruns on a
# change of content and not of dates.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS)/synth.sha: $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/scan_swap.sha: $(FLOW_DIR)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(STAMPS)/pdn.sha: $(FLOW_DIR)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
$(STAMPS)/global_place.sha: $(FLOW_DIR)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/scan_stitch.sha: $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/place.sha: $(FLOW_DIR)/scan_stitch.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/cts.sha: $(FLOW_DIR)/place.odb flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(wildcard tools/hooks/cts.tcl)
$(STAMPS)/global_route.sha: $(FLOW_DIR)/cts.odb flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/detail_route.sha: $(FLOW_DIR)/global_route.odb flow/detail_route.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/eco.sha: $(FLOW_DIR)/detail_route.odb flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/final.sha: $(FLOW_DIR)/eco.odb flow/final.tcl $(FLOW_COMMON)
$(STAMPS)/ir.sha: $(FLOW_DIR)/$(IR_STAGE).odb flow/ir.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
    $(FLOW_DIR)/sources_VDD.csv $(FLOW_DIR)/sources_VSS.csv

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/func.sdc $(TOP) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# Cells by unit, from a run that keeps the unit modules (counting only)
synth-units: $(SYNTH_DIR)/units/unit_cells.txt
$(SYNTH_DIR)/units/unit_cells.txt: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_UNITS=1 $(SYNTHESIZE) $(@D) constraints/func.sdc $(TOP) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Layout stages, each from the database of the one before
$(FLOW_DIR)/%.odb: $(STAMPS)/%.sha
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT) -log $(FLOW_DIR)/$*.log flow/$*.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E "^(Outline|Floorplan|Scan|Grid|Cells|worst|tns|Design area)" $(FLOW_DIR)/$*.log || true

$(FLOW_DIR)/sources_VDD.csv $(FLOW_DIR)/sources_VSS.csv: $(FLOW_DIR)/pdn.odb

# GDS of the final DEF with the kit's cell layouts, and its picture
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(FLOW_DIR)/final.def -rd out=$@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/gds.log; exit 1; }
	@grep "^GDS:" $(FLOW_DIR)/gds.log

$(FLOW_DIR)/xsw.png: $(FLOW_DIR)/final.gds flow/picture.py
	klayout -zz -r flow/picture.py -rd gds=$(FLOW_DIR)/final.gds -rd out=$@ > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(FLOW_DIR)/picture.log

# Static IR drop at full load
$(FLOW_DIR)/ir.rpt: $(STAMPS)/ir.sha
	IR_STAGE=$(IR_STAGE) $(LAYOUT) -log $(FLOW_DIR)/ir.log flow/ir.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/ir.log; exit 1; }
	@cat $@

# Global route of the placed design, for overflow and the congestion map
congestion: $(FLOW_DIR)/place.odb
	ROUTE_STAGE=place $(LAYOUT) -log $(FLOW_DIR)/congestion.log flow/congestion.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/congestion.log; exit 1; }
	@grep -A12 "GRT-0096" $(FLOW_DIR)/congestion.log

# Checks
# Scan shift through every chain of the final netlist, or of the stage that SHIFT_STAGE names
SHIFT_STAGE ?= final
scan-shift: $(FLOW_DIR)/$(SHIFT_STAGE).odb
	SCAN_SHIFT_RUN="$(SCAN_SHIFT_RUN)" python3 scripts/scan_shift_sim.py $(FLOW_DIR)/$(SHIFT_STAGE).v \
	    $(FLOW_DIR)/scan_chains.txt $(BUILD)/scan_shift/$(SHIFT_STAGE)

# Four-state reset check of the final netlist
reset-x: $(FLOW_DIR)/final.odb
	$(BENCH_RUNS) reset_x $(FLOW_DIR)/final.v $(BUILD)/reset_x/final
	python3 scripts/reset_x_check.py $(BUILD)/reset_x/final/reset_x.log

# Equivalence proves the last netlist that CI builds; EQ_STAGE=synth or place names another
EQ_STAGE ?= $(PLACED_STAGE)
EQ_NETLIST := $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(EQ_STAGE).v)
equivalence: $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(EQ_STAGE).odb)
	$(EQUIV) $(TOP) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equivalence/$(EQ_STAGE) $(RTL_FILES)

# Measurements on a netlist with the bench's activity: gated flops, Vt shares, macro
# enables at idle and the power ratios of the three workloads at the typical corner
MEASURE := $(BUILD)/measure
MEASURE_STAGE ?= final
MEASURE_NETLIST ?= $(if $(filter synth,$(MEASURE_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(MEASURE_STAGE).v)

gated-flops:
	python3 scripts/gated_flops.py $(MEASURE_NETLIST)

vt-share:
	python3 scripts/vt_share.py $(MEASURE_NETLIST)

$(MEASURE)/$(MEASURE_STAGE)/%.saif: $(MEASURE_NETLIST)
	$(BENCH_RUNS) gate $(MEASURE_NETLIST) $* $(@D)

macro-idle: $(MEASURE)/$(MEASURE_STAGE)/idle.saif
	$(BENCH_RUNS) rtl idle $(MEASURE)/rtl
	python3 scripts/macro_idle.py $(MEASURE)/rtl/idle.vcd --log $(MEASURE)/rtl/idle.log
	python3 scripts/macro_idle.py $(MEASURE)/$(MEASURE_STAGE)/idle.saif

power-ratios: $(foreach run,idle two_port workload,$(MEASURE)/$(MEASURE_STAGE)/$(run).saif)
	python3 scripts/power_ratios.py $(MEASURE_NETLIST) --activity $(MEASURE)/$(MEASURE_STAGE)

measure:
	status=0; \
	$(MAKE) gated-flops || status=1; \
	$(MAKE) vt-share || status=1; \
	$(MAKE) macro-idle || status=1; \
	$(MAKE) power-ratios || status=1; \
	exit $$status

# The test command: every CI step
ci:
	bash scripts/ci.sh

# Six jobs, beside the eight threads of the layout steps in CI
CI_FUNCTION_JOBS ?= 6
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(BUILD)/signoff/ci_function

early: $(FLOW_DIR)/$(PLACED_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(PLACED_STAGE).def

# The whole rebuild from a clean tree to GDS, sign-off and the project's own checks, outside CI.
# Every step runs, and the target fails if any of them did.
signoff:
	$(MAKE) clean
	$(MAKE) gds picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) floorplan-check PLACED_STAGE=final || status=1; \
	$(MAKE) gate-timing || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) measure MEASURE_STAGE=final || status=1; \
	exit $$status

# Root-gate enable setup at SS and hold behind the clock gates at FF, on the parasitics
# of the last whole sign-off run
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff/xsw
gate-timing: $(FLOW_DIR)/final.odb
	GATE_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics $(LAYOUT) -log $(BUILD)/gate_timing.log scripts/gate_timing.tcl \
	    > /dev/null 2>&1; status=$$?; grep -E "^(Root gate|Registers behind|GATE TIMING)" $(BUILD)/gate_timing.log; \
	    test $$status -eq 0 && grep -q "^GATE TIMING DONE" $(BUILD)/gate_timing.log

# Map of the static drop at full load, from the pin voltages of the last whole sign-off run
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_RUN_DIR) $(BUILD)/ir_map.png

floorplan-check: $(FLOW_DIR)/$(PLACED_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(PLACED_STAGE).def openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
	@cmp $(FLOW_DIR)/power_sources.toml signoff/xsw.power_sources.toml \
	    || { echo "signoff/xsw.power_sources.toml is not the grid's: run make power-sources"; exit 1; }

# Bump feed points for sign-off, generated with the grid
power-sources: $(FLOW_DIR)/pdn.odb
	cp $(FLOW_DIR)/power_sources.toml signoff/xsw.power_sources.toml

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equivalence
