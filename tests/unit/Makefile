# Unit tests and lint of the bridge, memory BIST, jitter monitor and wrappers
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/unit
THREADS ?= 3

RTL := $(ROOT)/rtl
MODELS := $(ROOT)/models
HERE := $(ROOT)/tests/unit

xsw_apb_bridge_FILES := $(HERE)/ICGx1_ASAP7_75t_R.sv $(RTL)/xsw_clock_gate.sv $(RTL)/xsw_sync.sv \
	$(RTL)/xsw_reset_sync.sv $(RTL)/xsw_apb_bridge.sv $(HERE)/xsw_apb_bridge_tb.sv

xsw_mbist_FILES := $(MODELS)/xsw_macro_fault_pkg.sv $(MODELS)/fakeregfile_128x64.sv \
	$(MODELS)/fakeram7_256x256.sv $(MODELS)/fakeram7_256x34.sv $(HERE)/ICGx1_ASAP7_75t_R.sv \
	$(RTL)/xsw_clock_gate.sv $(RTL)/xsw_sram_256x256.sv $(RTL)/xsw_sram_256x34.sv \
	$(RTL)/xsw_sram_128x64.sv $(RTL)/xsw_mbist.sv $(HERE)/xsw_mbist_tb.sv

xsw_jitter_monitor_FILES := $(HERE)/ICGx1_ASAP7_75t_R.sv $(RTL)/xsw_clock_gate.sv \
	$(RTL)/xsw_jitter_monitor.sv $(HERE)/xsw_jitter_monitor_tb.sv

TESTS := xsw_apb_bridge xsw_mbist xsw_jitter_monitor

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

# A test passes only when its last report line is PASS
$(TESTS):
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(BUILD)/$@/obj --top-module $@_tb $($@_FILES)
	$(BUILD)/$@/obj/V$@_tb | tee $(BUILD)/$@/run.log
	grep -q '^PASS $@' $(BUILD)/$@/run.log

LINT_UNITS := xsw_clock_gate:ICGx1_ASAP7_75t_R \
	xsw_sync: \
	xsw_reset_sync: \
	xsw_sram_256x256:fakeram7_256x256 \
	xsw_sram_256x34:fakeram7_256x34 \
	xsw_sram_128x64:fakeregfile_128x64 \
	xsw_apb_bridge:xsw_sync,xsw_reset_sync,xsw_clock_gate,ICGx1_ASAP7_75t_R \
	xsw_mbist:xsw_clock_gate,ICGx1_ASAP7_75t_R \
	xsw_jitter_monitor:xsw_clock_gate,ICGx1_ASAP7_75t_R

# Each unit is linted with the modules it instantiates
lint:
	@set -e; for unit in $(LINT_UNITS); do \
		top=$${unit%%:*}; files=$(RTL)/$$top.sv; \
		for part in $$(echo $${unit#*:} | tr ',' ' '); do \
			case $$part in \
				xsw_*) files="$$files $(RTL)/$$part.sv" ;; \
				ICG*) files="$$files $(HERE)/$$part.sv" ;; \
				fakeregfile*|fakeram7_256x34) files="$(MODELS)/xsw_macro_fault_pkg.sv $$files $(MODELS)/$$part.sv" ;; \
				*) files="$$files $(MODELS)/$$part.sv" ;; \
			esac; \
		done; \
		echo "lint $$top"; \
		verilator --lint-only -Wall --top-module $$top $$files; \
	done
