# xsw implementation

BUILD ?= build
DESIGN ?= design.json
TOP ?= xsw
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP)_synth.v
SIGNOFF_CONFIG ?= signoff/xsw.toml

# The stage that early sign-off and the floorplan check read: CI places through global placement
PLACED_STAGE ?= global_place
IR_STAGE ?= place

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_COMMON := flow/common.tcl flow/settings.tcl

export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := constraints/func.sdc

.PHONY: power-sources synth synth-units floorplan place ci-flow ci-function eqcheck early floorplan-check ir congestion clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
ci-flow: $(FLOW_DIR)/global_place.odb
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
$(STAMPS)/place.sha: $(FLOW_DIR)/global_place.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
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
# eqcheck proves the last netlist that CI builds; EQ_STAGE=synth or place names another
EQ_STAGE ?= $(PLACED_STAGE)
EQ_NETLIST := $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(EQ_STAGE).v)
eqcheck: $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(EQ_STAGE).odb)
	$(EQUIV) $(TOP) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equivalence/$(EQ_STAGE) $(RTL_FILES)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(FLOW_DIR)/$(PLACED_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(PLACED_STAGE).def

floorplan-check: $(FLOW_DIR)/$(PLACED_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(PLACED_STAGE).def openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
	@cmp $(FLOW_DIR)/power_sources.toml signoff/xsw.power_sources.toml \
	    || { echo "signoff/xsw.power_sources.toml is not the grid's: run make power-sources"; exit 1; }

# Bump feed points for sign-off, generated with the grid
power-sources: $(FLOW_DIR)/pdn.odb
	cp $(FLOW_DIR)/power_sources.toml signoff/xsw.power_sources.toml

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equivalence
