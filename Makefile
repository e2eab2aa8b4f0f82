# xsw implementation

.DEFAULT_GOAL := all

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

# The stage that early sign-off and the floorplan check read: CI places through repair and
# the spare cells, so that the check sees the spares
PLACED_STAGE ?= spares
IR_STAGE ?= place

include tools/tools.mk
include tools/measure.mk
include tools/prerequisites.mk

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_COMMON := flow/common.tcl flow/settings.tcl

export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := constraints/func.sdc

.PHONY: all prerequisites python-env congestion-count \
    ci measure gated-flops vt-share macro-idle power-ratios power-sources synth synth-units floorplan place spares cts global-route route gds picture ci-flow ci-function equivalence early \
    floorplan-check scan-shift reset-x gate-timing clock-tree congestion-map ir-map signoff release ir congestion handoff handoff-check views clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
spares: $(FLOW_DIR)/spares.odb
cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/detail_route.odb
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/xsw.png
ci-flow: $(FLOW_DIR)/spares.odb
ir: $(FLOW_DIR)/ir.rpt

# Every result: the layout, its picture and the hand-off views
all: gds picture handoff

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage reruns on a
# change of content and not of dates.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(STAMPS)/%.sha: FORCE
	$(content_stamp)

$(STAMPS)/synth.sha: $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pin_places.txt $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/scan_swap.sha: $(FLOW_DIR)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(STAMPS)/pdn.sha: $(FLOW_DIR)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
$(STAMPS)/global_place.sha: $(FLOW_DIR)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/scan_stitch.sha: $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/place.sha: $(FLOW_DIR)/scan_stitch.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/spares.sha: $(FLOW_DIR)/place.odb flow/spares.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/cts.sha: $(FLOW_DIR)/spares.odb flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(wildcard tools/hooks/cts.tcl)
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
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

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

# Overflow of the first global route and of the one after repair, and none allowed
congestion-count: $(FLOW_DIR)/global_route.odb
	python3 scripts/congestion_count.py $(FLOW_DIR)/congestion_global_route.rpt \
	    $(FLOW_DIR)/congestion_global_route_repaired.rpt --max-edges 0

# The same overflow drawn over the placement density (in the drawings' Python environment)
CONGESTION_MAP ?= $(BUILD)/congestion_map.png
congestion-map: $(FLOW_DIR)/global_route.odb python-env
	$(PLOT_PYTHON) scripts/congestion_map.py $(FLOW_DIR)/global_route.def \
	    $(FLOW_DIR)/congestion_global_route_repaired.rpt $(CONGESTION_MAP) \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --keepout $(FLOW_DIR)/keepout.txt \
	    --title "Global route after repair, $(LAYOUT_COMMIT)" --max-edges 0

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

# Equivalence proves the stitched netlist, the last one before repair and the spare cells;
# EQ_STAGE=synth or place names another
EQ_STAGE ?= scan_stitch
EQ_NETLIST := $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(EQ_STAGE).v)
equivalence: $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(EQ_STAGE).odb)
	$(EQUIV) $(TOP) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equivalence/$(EQ_STAGE) $(RTL_FILES)

# Measurements on a netlist with the bench's activity: gated flops, Vt shares, macro
# enables at idle and the power ratios of the three workloads at the typical corner on
# the routed wires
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

# Power reads the extraction of the routed database, which must match MEASURE_NETLIST
POWER_SPEF ?= $(FLOW_DIR)/final.spef
power-ratios: $(foreach run,idle two_port workload,$(MEASURE)/$(MEASURE_STAGE)/$(run).saif)
	python3 scripts/power_ratios.py $(MEASURE_NETLIST) --activity $(MEASURE)/$(MEASURE_STAGE) --spef $(POWER_SPEF)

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

# The Python packages that the drawings import: requirements.txt, pinned, installed from the
# package index into a virtual environment under the build folder that also sees the system
# Python 3's packages. It is made again when requirements.txt changes in content, and make
# clean keeps it.
PYTHON_ENV ?= $(BUILD)/python
PLOT_PYTHON := $(PYTHON_ENV)/bin/python3
python-env:
	@if cmp -s requirements.txt $(PYTHON_ENV)/requirements.txt && test -x $(PLOT_PYTHON); then \
	    echo "PYTHON ENV: $(PYTHON_ENV) holds the packages of requirements.txt"; exit 0; fi; \
	rm -rf $(PYTHON_ENV); \
	python3 -m venv --system-site-packages $(PYTHON_ENV) \
	    || { echo "PYTHON ENV FAIL: python3 -m venv could not make $(PYTHON_ENV)"; rm -rf $(PYTHON_ENV); exit 1; }; \
	$(PLOT_PYTHON) -m pip install --no-cache-dir --disable-pip-version-check --only-binary :all: \
	    --quiet -r requirements.txt \
	    || { echo "PYTHON ENV FAIL: the packages of requirements.txt could not be installed in $(PYTHON_ENV)"; \
	         rm -rf $(PYTHON_ENV); exit 1; }; \
	cp requirements.txt $(PYTHON_ENV)/requirements.txt; \
	echo "PYTHON ENV: $(PYTHON_ENV) made from requirements.txt"

# Commands, kit and Python packages that make signoff needs, checked before its first stage.
# The drawings' environment is made first; if it can't be, the check names what it lacks.
prerequisites:
	-@$(MAKE) --no-print-directory python-env
	python3 scripts/check_prerequisites.py --commands signoff klayout openroad verilator sha256sum patch \
	    $(TOOL_COMMANDS) --python-modules tomllib docutils numpy --env FLOW_HOME \
	    --interpreter $(PLOT_PYTHON) --interpreter-modules matplotlib numpy \
	    --files '$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef'

# The whole rebuild from a clean tree to GDS and the hand-off views, sign-off and the project's
# own checks on the layout, outside CI. Every step runs, and the target fails if any of them did.
signoff: prerequisites
	$(MAKE) clean
	$(MAKE) all
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) congestion-count || status=1; \
	$(MAKE) congestion-map || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) floorplan-check PLACED_STAGE=final || status=1; \
	$(MAKE) gate-timing || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) measure MEASURE_STAGE=final || status=1; \
	$(MAKE) cell-split || status=1; \
	$(MAKE) dense-slack || status=1; \
	$(MAKE) handoff-check || status=1; \
	exit $$status

# The release bars on the layout that make signoff built. A release compares its figures
# with runs/signoff.csv, so the record comes from make signoff SIGNOFF_FLAGS=--record first.
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release_$(basename $(notdir $(SIGNOFF_CONFIG)))

# Root-gate enable setup at SS and hold behind the clock gates at FF, on the parasitics
# of the last whole sign-off run
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff/xsw
gate-timing: $(FLOW_DIR)/final.odb
	GATE_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics $(LAYOUT) -log $(BUILD)/gate_timing.log scripts/gate_timing.tcl \
	    > /dev/null 2>&1; status=$$?; grep -E "^(Root gate|Registers behind|GATE TIMING)" $(BUILD)/gate_timing.log; \
	    test $$status -eq 0 && grep -q "^GATE TIMING DONE" $(BUILD)/gate_timing.log

# Insertion delay and skew of each clock branch at SS, TT and FF, on the parasitics of the
# last whole sign-off run
CLOCK_TREE_DIR ?= $(BUILD)/clocktree
clock-tree: $(FLOW_DIR)/final.odb
	@mkdir -p $(CLOCK_TREE_DIR)
	CLOCK_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics CLOCK_SINKS=$(CLOCK_TREE_DIR)/sinks.tsv \
	    $(LAYOUT) -log $(CLOCK_TREE_DIR)/clock_tree.log scripts/clock_tree.tcl > /dev/null 2>&1; status=$$?; \
	    grep -E "^(Clock tree|Clock insertion|CLOCK TREE)" $(CLOCK_TREE_DIR)/clock_tree.log; \
	    test $$status -eq 0 && grep -q "^CLOCK TREE DONE" $(CLOCK_TREE_DIR)/clock_tree.log

# Cells by kind (logic, hold, clock, unused spares, revision ties) with their area, of the
# final netlist or of the stage that CELL_SPLIT_STAGE names
.PHONY: cell-split dense-slack
CELL_SPLIT_STAGE ?= final
cell-split: $(FLOW_DIR)/$(CELL_SPLIT_STAGE).odb
	python3 scripts/cell_split.py $(FLOW_DIR)/$(CELL_SPLIT_STAGE).v

# Setup slack at SS of the registers in the dense spare areas, on the parasitics of the last
# whole sign-off run
dense-slack: $(FLOW_DIR)/final.odb
	GATE_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics $(LAYOUT) -log $(BUILD)/dense_slack.log scripts/dense_slack.tcl \
	    > /dev/null 2>&1; status=$$?; grep -E "^(Dense slack|DENSE SLACK)" $(BUILD)/dense_slack.log; \
	    test $$status -eq 0 && grep -q "^DENSE SLACK DONE" $(BUILD)/dense_slack.log

# Spare groups of the final layout with their reach, over the cell density before fillers (in
# the drawings' Python environment)
SPARE_MAP ?= $(BUILD)/spare_map.png
.PHONY: spare-map
spare-map: $(FLOW_DIR)/final.odb python-env
	$(PLOT_PYTHON) scripts/spare_map.py $(FLOW_DIR)/global_route.def $(FLOW_DIR)/final.def $(FLOW_DIR)/spares.txt $(SPARE_MAP) \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --keepout $(FLOW_DIR)/keepout.txt \
	    --title "Spare cells of the final layout, $(LAYOUT_COMMIT)"

# Maps of both rails at full load and 1.25 times full load, from the pin voltages of the last
# whole sign-off run (make ir-map IR_MAP_RUN="run 2" names the run in the title)
IR_MAP ?= $(BUILD)/irmap/ir_map.png
IR_MAP_RUN ?=
ir-map: python-env
	@mkdir -p $(dir $(IR_MAP))
	$(PLOT_PYTHON) scripts/ir_map.py $(SIGNOFF_RUN_DIR) $(IR_MAP) --def $(FLOW_DIR)/final.def \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --sources signoff/xsw.power_sources.toml \
	    --keepout $(FLOW_DIR)/keepout.txt --limits signoff/xsw.limits.toml \
	    $(if $(IR_MAP_RUN),--run-name "$(IR_MAP_RUN)")

floorplan-check: $(FLOW_DIR)/$(PLACED_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(PLACED_STAGE).def openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
	@cmp $(FLOW_DIR)/power_sources.toml signoff/xsw.power_sources.toml \
	    || { echo "signoff/xsw.power_sources.toml is not the grid's: run make power-sources"; exit 1; }

# Bump feed points for sign-off, generated with the grid
power-sources: $(FLOW_DIR)/pdn.odb
	cp $(FLOW_DIR)/power_sources.toml signoff/xsw.power_sources.toml

# Hand-off views of the routed block
# The views' header names the last commit that changed the layout's inputs, so that a
# rebuild at a later commit writes the same header as the copies in views/. Scripts that
# only read the layout (hand-off, IR drop, congestion, picture) and the tools' notes and
# logs are no inputs.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
LAYOUT_INPUTS := rtl design.json constraints flow tools/synth.tcl tools/tools.mk tools/hooks \
    ':(exclude)flow/handoff_*' ':(exclude)flow/ir.tcl' ':(exclude)flow/congestion.tcl' ':(exclude)flow/picture.py' \
    ':(exclude)flow/eco2*.tcl'
LAYOUT_COMMIT := $(shell git log -1 --format=%h -- $(LAYOUT_INPUTS))$(if $(shell git status --porcelain -- $(LAYOUT_INPUTS)),+)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR)
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,xsw.gds xsw.lef xsw.v xsw_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),xsw_$(corner).spef) \
    $(foreach case,$(HANDOFF_CASES),xsw_$(case).lib xsw_$(case).sdc))

handoff: $(HANDOFF_VIEWS)

# The final GDS with the kit's cell layouts, fillers and decaps; the kit has no metal fill
$(HANDOFF_DIR)/xsw.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/views.done: $(FLOW_DIR)/final.odb flow/handoff_views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)/check
	$(HANDOFF_ENV) $(LAYOUT) -log $(@D)/views.log flow/handoff_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/views.log; exit 1; }
	@touch $@

$(HANDOFF_DIR)/xsw.raw.lef $(HANDOFF_DIR)/xsw.v $(HANDOFF_DIR)/xsw_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xsw_$(corner).spef): $(HANDOFF_DIR)/views.done

# views.done is named too: the raw files have no recipe of their own, so make keeps their
# old dates after views.done reruns, and a rebuilt layout would leave the old LEF in place
$(HANDOFF_DIR)/xsw.lef: $(HANDOFF_DIR)/xsw.raw.lef $(HANDOFF_DIR)/views.done flow/handoff_header.py
	python3 flow/handoff_header.py lef $< $@ --title "xsw abstract" \
	    --generator flow/handoff_views.tcl --commit "$(LAYOUT_COMMIT)"

# Constraints of each mode without the port drivers, for the timing abstracts: a driver on
# the clock pin would go into every arc.
$(HANDOFF_DIR)/sdc/%: constraints/%
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

HANDOFF_SDC_FILES := $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(CONSTRAINTS)))

$(HANDOFF_DIR)/xsw_%.raw.lib: $(HANDOFF_DIR)/views.done $(HANDOFF_SDC_FILES) flow/handoff_timing.tcl $(FLOW_COMMON)
	@if grep -q set_driving_cell $(HANDOFF_SDC_FILES); then echo "set_driving_cell left in $(HANDOFF_DIR)/sdc"; exit 1; fi
	$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(call handoff_mode,$*).sdc \
	    $(LAYOUT) -log $(HANDOFF_DIR)/timing_$*.log flow/handoff_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/xsw_%.raw.sdc: $(HANDOFF_DIR)/views.done flow/handoff_ports.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    $(LAYOUT) -log $(HANDOFF_DIR)/ports_$*.log flow/handoff_ports.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/ports_$*.log; exit 1; }

$(HANDOFF_DIR)/xsw_%.lib: $(HANDOFF_DIR)/xsw_%.raw.lib flow/handoff_header.py
	python3 flow/handoff_header.py lib $< $@ --generator flow/handoff_timing.tcl --commit "$(LAYOUT_COMMIT)" \
	    --title "xsw timing abstract, mode $(call handoff_mode,$*), corner $(call handoff_corner,$*)"

$(HANDOFF_DIR)/xsw_%.sdc: $(HANDOFF_DIR)/xsw_%.raw.sdc flow/handoff_header.py
	python3 flow/handoff_header.py sdc $< $@ --generator flow/handoff_ports.tcl --commit "$(LAYOUT_COMMIT)" \
	    --title "xsw constraints at the pins, mode $(call handoff_mode,$*), corner $(call handoff_corner,$*) (ps, fF)"

# Committed copies of the abstract and the func timing abstracts
VIEWS := xsw.lef xsw_func_SS.lib xsw_func_TT.lib xsw_func_FF.lib
views: $(addprefix $(HANDOFF_DIR)/,$(VIEWS))
	@mkdir -p views
	cp $^ views/

# Read-back of the views: LEF against GDS, the netlist against the database, and the
# func timing abstracts against flat timing at the same corner
handoff-check: handoff
	status=0; \
	python3 scripts/check_handoff_layout.py $(HANDOFF_DIR)/xsw.lef $(HANDOFF_DIR)/xsw.gds || status=1; \
	$(HANDOFF_ENV) $(LAYOUT) -log $(HANDOFF_DIR)/check/database.log scripts/check_handoff_netlist.tcl > /dev/null 2>&1 \
	    && python3 scripts/check_handoff_netlist.py $(HANDOFF_DIR)/check/database_masters.tsv $(HANDOFF_DIR)/check/database_ports.tsv \
	        $(HANDOFF_DIR)/xsw.v $(HANDOFF_DIR)/xsw_pg.v || status=1; \
	python3 scripts/check_handoff_timing.py $(HANDOFF_DIR) $(HANDOFF_CORNERS) || status=1; \
	exit $$status

# Hold cells of this layout traced to the endpoints they serve, with the endpoints below the
# margin before each repair call (runs/hold_cells.rst); scripts/hold/hold_compare.py sets two
# such builds side by side
hold-probes: $(FLOW_DIR)/eco.odb
	LAYOUT="$(LAYOUT)" scripts/hold/hold_probes.sh . $(BUILD)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equivalence $(HANDOFF_DIR) $(CLOCK_TREE_DIR) \
	    $(MEASURE) $(BUILD)/scan_shift $(BUILD)/reset_x $(BUILD)/irmap $(CONGESTION_MAP)
