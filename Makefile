# brx: burst receiver block, IHP SG13G2

TOP := brx
LANES ?= 3
THREADS ?= 8
BUILD ?= build/$(TOP)

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/brx_func.sdc
SDC_SHIFT := constraints/brx_shift.sdc

# process kit
# Views come from the layout platform where it has them, so that layout and
# sign-off read the same technology LEF, and from the PDK otherwise.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(KIT)/$(3)/$(1)/$(2)))
LIB_SLOW := $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
SRAM_LIB_SLOW := $(foreach m,$(SRAM_MACROS),$(call kit_view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))
TECH_LEF := $(call kit_view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF := $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
SRAM_LEF := $(foreach m,$(SRAM_MACROS),$(call kit_view,lef,$(m).lef,sg13g2_sram))

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

export TOP LANES THREADS RTL_FILES SDC_FUNC LIB_SLOW SRAM_LIB_SLOW TECH_LEF CELL_LEF SRAM_LEF PLATFORM_DIR BUILD NETLIST

include tools/tools.mk

.PHONY: all synth floorplan place flow-ci equiv-ci early check-floorplan picture clean-flow FORCE

all: place

# stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds one hash over its input files and settings, and is
# rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/open.tcl $(SDC_FUNC)
KIT_VIEWS := $(LIB_SLOW) $(SRAM_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC),LANES=$(LANES) $(KIT_VIEWS) $(SYNTH_VERSION))

$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/scan.tcl $(LAYOUT_COMMON),$(KIT_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/pdn.stamp: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON),$(KIT_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/place.stamp: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_pdn.odb flow/place.tcl flow/scan.tcl $(LAYOUT_COMMON),$(KIT_VIEWS) $(LAYOUT_VERSION))

# synthesis
synth: $(NETLIST)

$(NETLIST): $(BUILD)/synth.stamp
	$(call run_synth,$(SYNTH_DIR))
	python3 flow/cell_counts.py $(NETLIST) $(CELL_LEF) > $(SYNTH_DIR)/units.rpt
	@cat $(SYNTH_DIR)/units.rpt

# layout through placement
floorplan: $(BUILD)/2_pdn.odb

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_layout,1_floorplan,flow/floorplan.tcl)

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	$(call run_layout,2_pdn,flow/pdn.tcl)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(call run_layout,3_place,flow/place.tcl)
	@cat $(BUILD)/3_place.figures

# checks for every landing
flow-ci: place check-floorplan

check-floorplan: $(BUILD)/3_place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/3_place.def \
		--lef $(CELL_LEF) $(SRAM_LEF)

equiv-ci: $(BUILD)/3_place.odb
	$(call run_equiv,$(BUILD)/equiv,$(BUILD)/3_place.v,$(SYNTH_DIR)/hints)

early: $(BUILD)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/3_place.def

# layout picture for the README
picture: $(BUILD)/$(TOP).png

$(BUILD)/$(TOP).png: $(BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# simulation
# Our own runs of the testbench use the kit's behavioural SRAM models and a
# behavioural model of the clock gate cell; sign-off supplies its own.
SRAM_MODELS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MODELS := tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_1.v $(SRAM_MODELS)
SIM_DIR := build/sim
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=",1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH := $(SIM_DIR)/obj/brx_tb

.PHONY: bench cases model-test unit-tests

$(BENCH): $(RTL_FILES) tb/brx_tb.sv $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module brx_tb --Mdir $(SIM_DIR)/obj -o brx_tb -j $(THREADS) \
		tb/brx_tb.sv $(RTL_FILES) $(SIM_MODELS) > $(SIM_DIR)/build.log 2>&1 || { tail -20 $(SIM_DIR)/build.log; exit 1; }

# every run of the bench; its last BENCH line is the verdict
bench: $(BENCH)
	@pass=0; fail=0; for run in $(BENCH_RUNS); do \
		$(BENCH) +test=$$run +period_ns=10 > $(SIM_DIR)/$$run.log 2>&1; \
		if grep "^BENCH" $(SIM_DIR)/$$run.log | tail -1 | grep -qx "BENCH PASS"; then pass=$$((pass+1)); echo "pass  $$run"; \
		else fail=$$((fail+1)); echo "FAIL  $$run"; grep -m5 -E "ERROR|FAIL" $(SIM_DIR)/$$run.log; fi; \
		grep "^FIGURE" $(SIM_DIR)/$$run.log | sed 's/^/      /'; \
	done; echo "bench: $$pass passed, $$fail failed"; test $$fail -eq 0

# test cases are generated from the model and committed
cases:
	python3 model/gen_cases.py

model-test:
	python3 tests/model_test.py
