# brx: burst receiver block, IHP SG13G2

TOP := brx
LANES ?= 3
THREADS ?= 8
BUILD ?= build/$(TOP)

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/brx_func.sdc
SDC_SHIFT := constraints/brx_shift.sdc

# functional period of synthesis and layout
# One layout serves both grades, so it is closed at the 125 MHz grade's
# period and signed off at both.
CORE_PERIOD_NS ?= 8.0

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
LIB_FAST := $(call kit_view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
SRAM_LIB_FAST := $(foreach m,$(SRAM_MACROS),$(call kit_view,lib,$(m)_fast_1p32V_m55C.lib,sg13g2_sram))
CELL_GDS := $(call kit_view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
SRAM_GDS := $(foreach m,$(SRAM_MACROS),$(call kit_view,gds,$(m).gds,sg13g2_sram))
# extraction rules of the kit, which sign-off uses too
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TECH_LEF := $(call kit_view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF := $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
SRAM_LEF := $(foreach m,$(SRAM_MACROS),$(call kit_view,lef,$(m).lef,sg13g2_sram))

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

export TOP LANES THREADS CORE_PERIOD_NS RTL_FILES SDC_FUNC SDC_SHIFT LIB_SLOW SRAM_LIB_SLOW LIB_FAST SRAM_LIB_FAST TECH_LEF CELL_LEF SRAM_LEF \
	CELL_GDS SRAM_GDS RCX_RULES PLATFORM_DIR BUILD NETLIST

include tools/tools.mk

.PHONY: all synth floorplan place cts route finish eco gds views flow-ci equiv-ci equiv-final early check-floorplan picture clean-flow FORCE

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
LATE_COMMON := flow/open_corners.tcl $(LAYOUT_HOOKS) $(SDC_FUNC)
KIT_VIEWS := $(LIB_SLOW) $(SRAM_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
LATE_VIEWS := $(KIT_VIEWS) $(LIB_FAST) $(SRAM_LIB_FAST) $(RCX_RULES)

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC),LANES=$(LANES) CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(KIT_VIEWS) $(SYNTH_VERSION))

$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/spare_group.tcl flow/brx_pins.csv flow/scan.tcl $(LAYOUT_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(KIT_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/pdn.stamp: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(KIT_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/place.stamp: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_pdn.odb flow/place.tcl flow/spare_cells.tcl flow/spare_group.tcl flow/scan.tcl $(LAYOUT_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(KIT_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/cts.tcl $(LATE_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(LATE_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/route.tcl $(LATE_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(LATE_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/finish.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb flow/finish.tcl $(LATE_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(LATE_VIEWS) $(LAYOUT_VERSION))

$(BUILD)/eco.stamp: $(BUILD)/6_finish.odb FORCE
	$(call stamp,$(BUILD)/6_finish.odb flow/eco.tcl $(LATE_COMMON),CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(LATE_VIEWS) $(LAYOUT_VERSION))

# synthesis
synth: $(NETLIST)

$(NETLIST): $(BUILD)/synth.stamp
	$(call run_synth,$(SYNTH_DIR))
	python3 flow/cell_counts.py $(NETLIST) $(CELL_LEF) > $(SYNTH_DIR)/units.rpt
	@cat $(SYNTH_DIR)/units.rpt

# frozen pin table
# Release 3.0's pins are release 2.0's, moved for the smaller outline by the
# rule in flow/pin_table.py. The stretches are the band between the SRAM
# rows' halos (west, east), the gap between the capture banks' halos
# (south) and the edge east of the north row's halo (north).
PIN_SOURCE_COMMIT := 0a0f653
.PHONY: pin-table

pin-table:
	@mkdir -p $(BUILD)
	git show $(PIN_SOURCE_COMMIT):flow/brx_pins.csv > $(BUILD)/pins_source.csv
	python3 flow/pin_table.py --table $(BUILD)/pins_source.csv --old-die 2376.48 1496.88 --new-die 2250.72 1421.28 \
		--stretch west 357.80 1063.48 --stretch east 357.80 1063.48 --stretch south 893.36 1814.00 \
		--stretch north 810.48 2240.64 --how "from release 2.0's table (commit $(PIN_SOURCE_COMMIT)) for release 3.0's outline: 'make pin-table'" \
		--out flow/brx_pins.csv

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

# clock tree, routing and finish
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call run_layout,4_cts,flow/cts.tcl)
	@cat $(BUILD)/4_cts.figures

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(call run_layout,5_route,flow/route.tcl)
	@cat $(BUILD)/5_route.figures

finish: $(BUILD)/6_finish.odb

$(BUILD)/6_finish.odb: $(BUILD)/finish.stamp
	$(call run_layout,6_finish,flow/finish.tcl)
	@cat $(BUILD)/6_finish.figures

# ECO on the finished database, for the last violations; its result is
# what sign-off and the hand-off views read
eco: $(BUILD)/7_eco.odb

$(BUILD)/7_eco.odb: $(BUILD)/eco.stamp
	$(call run_layout,7_eco,flow/eco.tcl)
	@cat $(BUILD)/7_eco.figures

# sign-off files
define final_files
	@mkdir -p $(BUILD)/final
	cp $(BUILD)/$(1).def $(BUILD)/final/$(TOP).def
	cp $(BUILD)/$(1).v $(BUILD)/final/$(TOP).v
	cp $(BUILD)/$(1).odb $(BUILD)/final/$(TOP).odb
endef

# A functional ECO's copy of the project takes its final files from the ECO
# stage instead (FINAL_STAGE=eco_patch).
FINAL_STAGE ?= 7_eco

$(BUILD)/final/$(TOP).def: $(BUILD)/$(FINAL_STAGE).odb
	$(call final_files,$(FINAL_STAGE))

# GDS merge of the cells' and macros' layouts into the routed DEF (KLayout)
gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/merge_gds.py
	klayout -zz -rd routed=$(BUILD)/final/$(TOP).def -rd stream=$@ -rd top=$(TOP) \
		-rd platform=$(PLATFORM_DIR) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd cells="$(CELL_GDS) $(SRAM_GDS)" \
		-r flow/merge_gds.py > $(BUILD)/final/merge_gds.log 2>&1 || { tail -20 $(BUILD)/final/merge_gds.log; exit 1; }
	@tail -3 $(BUILD)/final/merge_gds.log

# hand-off views
# Each corner's timing view comes from a session of its own, and from
# constraints without the driving cells, which would count twice at the top.
VIEWS := $(BUILD)/views
VIEW_MODEL_SDC := $(BUILD)/view_model/$(TOP)_func.sdc
export VIEWS VIEW_MODEL_SDC
# grades: each sign-off configuration and its functional period
GRADES := brx brx_125
GRADE_PERIOD_brx := 10.0
GRADE_PERIOD_brx_125 := 8.0
HANDOFF_SDC := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/$(grade)_$(mode)_$(corner).sdc)))
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(HANDOFF_SDC) \
	$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP).lef \
	$(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef

views: $(VIEW_FILES)
	@ls -l $(VIEWS)

$(VIEWS)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(BUILD)/final/$(TOP).def
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(TOP).v $@

$(VIEW_MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/$(TOP)_slow.lib: export VIEW_CORNER = slow
$(VIEWS)/$(TOP)_fast.lib: export VIEW_CORNER = fast
$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib: $(BUILD)/final/$(TOP).def $(VIEW_MODEL_SDC) flow/views.tcl $(RCX_RULES)
	$(call run_layout,views_$(VIEW_CORNER),flow/views.tcl)

# hand-off constraints
# One file a grade, mode and corner, with the period and the port delays
# resolved to numbers from that corner's parasitics, so that the chip needs
# no sign-off helper. $(1): grade, $(2): mode, $(3): corner
CORNER_LIBS_slow := $(LIB_SLOW) $(SRAM_LIB_SLOW)
CORNER_LIBS_fast := $(LIB_FAST) $(SRAM_LIB_FAST)

define handoff_sdc_rule
$(VIEWS)/$(1)_$(2)_$(3).sdc: constraints/$(TOP)_$(2).sdc $(VIEWS)/$(TOP)_$(3).spef $(VIEWS)/$(TOP).v flow/handoff_sdc.tcl
	CORE_PERIOD_NS=$(GRADE_PERIOD_$(1)) HANDOFF_GRADE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SOURCE=$$< \
		HANDOFF_SDC=$$@ HANDOFF_LIBS="$(CORNER_LIBS_$(3))" HANDOFF_NETLIST=$(VIEWS)/$(TOP).v HANDOFF_SPEF=$(VIEWS)/$(TOP)_$(3).spef \
		sta -no_splash -threads 2 -exit flow/handoff_sdc.tcl > $(VIEWS)/handoff_$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -5 $(VIEWS)/handoff_$(1)_$(2)_$(3).log; exit 1; }
	@grep -E "^REFERENCE|^handoff_sdc" $(VIEWS)/handoff_$(1)_$(2)_$(3).log
endef
$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_sdc_rule,$(grade),$(mode),$(corner))))))

# Each session leaves its corner's parasitics; the slow one also writes the
# abstract and the nominal parasitics.
$(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).abstract.lef: $(VIEWS)/$(TOP)_slow.lib
$(VIEWS)/$(TOP)_fast.spef: $(VIEWS)/$(TOP)_fast.lib

# The abstract gets the antenna areas of the gates and drivers that each pin
# reaches, which the chip's router needs to repair the nets into the block.
LEF_HEADER := LEF abstract of $(TOP): outline, signal pins with antenna areas, supply pins on TopMetal1, \
	obstructions on Metal1 to Metal5.|Generated by 'make views' with flow/views.tcl and flow/abstract_antenna.py \
	from the routed block; do not edit.

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP).abstract.lef flow/abstract_antenna.py
	python3 flow/abstract_antenna.py --def $(BUILD)/final/$(TOP).def --tech-lef $(TECH_LEF) \
		--lef $(CELL_LEF) $(SRAM_LEF) --abstract $< --header "$(LEF_HEADER)" --out $@ > $(VIEWS)/antenna.log
	@cat $(VIEWS)/antenna.log

# Copies for the repository, which sign-off holds equal to the built views.
.PHONY: views-commit

views-commit: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib
	@mkdir -p views
	cp $^ views/

# setup slack by unit and kind of path
# The final layout at the slow corner, with the parasitics that the views
# step extracts, at PICTURE_PERIOD_NS. Reports go to build/slack_picture/.
PICTURE_PERIOD_NS ?= $(CORE_PERIOD_NS)
PICTURE_DIR ?= build/slack_picture/$(PICTURE_PERIOD_NS)
.PHONY: slack-picture

slack-picture: $(VIEWS)/$(TOP)_slow.spef
	@mkdir -p $(PICTURE_DIR)
	CORE_PERIOD_NS=$(PICTURE_PERIOD_NS) PICTURE_LIBS="$(LIB_SLOW) $(SRAM_LIB_SLOW)" PICTURE_NETLIST=$(BUILD)/final/$(TOP).v \
		PICTURE_SPEF=$(VIEWS)/$(TOP)_slow.spef PICTURE_DIR=$(PICTURE_DIR) PICTURE_NEAR_NS=0.5 \
		$(call CHECK_LAYOUT,$(PICTURE_DIR)/slack_picture.log,flow/slack_picture.tcl) \
		|| { tail -5 $(PICTURE_DIR)/slack_picture.log; exit 1; }
	@cat $(PICTURE_DIR)/summary.rpt

# The 125 MHz grade's design file is design.json with the clock's period
# and target set to 8.0 ns. 'make design-125' writes it for the repository,
# and CI fails when the committed copy differs.
.PHONY: design-125 design-125-check
GRADE_DESIGN = python3 -c 'import json, sys; d = json.load(open("design.json")); \
	d["clocks"][0].update(period_ns=8.0, target_ns=8.0); sys.stdout.write(json.dumps(d, indent=2) + "\n")'

design-125:
	$(GRADE_DESIGN) > design_125.json

design-125-check:
	@mkdir -p build
	$(GRADE_DESIGN) > build/design_125.json
	cmp build/design_125.json design_125.json

# checks for every landing
flow-ci: place check-floorplan

check-floorplan: $(BUILD)/3_place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/3_place.def \
		--lef $(CELL_LEF) $(SRAM_LEF)

equiv-ci: $(BUILD)/3_place.odb
	$(call run_equiv,$(BUILD)/equiv,$(BUILD)/3_place.v,$(SYNTH_DIR)/hints)

equiv-final: $(BUILD)/final/$(TOP).def $(BUILD)/3_place.odb
	$(call run_equiv_final,$(BUILD)/equiv_final,$(BUILD)/3_place.v,$(BUILD)/final/$(TOP).v,$(SYNTH_DIR)/hints)

early: $(BUILD)/3_place.odb
	signoff run signoff/brx.toml --early $(BUILD)/3_place.def
	signoff run signoff/brx_125.toml --early $(BUILD)/3_place.def

# layout picture for the README
picture: $(BUILD)/$(TOP).png

$(BUILD)/$(TOP).png: $(BUILD)/final/$(TOP).def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE=$@ openroad -no_splash -exit flow/final_picture.tcl > $(BUILD)/picture.log 2>&1

# placed units in colour, with a table of where each lands
# Highlight groups exist only in the GUI, so this one runs with -gui. The
# GUI reports a failed save as a warning alone, so the file is checked.
.PHONY: units-picture units-picture-commit

units-picture: $(BUILD)/units.png

$(BUILD)/units.png: $(BUILD)/3_place.odb flow/units_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ UNITS_REPORT=$(BUILD)/units.rpt \
		openroad -no_splash -gui -exit flow/units_picture.tcl > $(BUILD)/units_picture.log 2>&1
	@test -s $@ || { tail -20 $(BUILD)/units_picture.log; exit 1; }
	@cat $(BUILD)/units.rpt

units-picture-commit: $(BUILD)/units.png
	cp $< doc/units.png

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

.PHONY: bench bench-fill cases model-test unit-tests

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

# The stale_feedback run once more with the feedback bank overwritten before
# its second burst, as power-up contents would leave it. The overwrite
# reaches into the SRAM model, which the sign-off bench may not do, so it
# is built only here.
FILL_BENCH := build/sim_fill/obj/brx_tb

$(FILL_BENCH): $(RTL_FILES) tb/brx_tb.sv $(SIM_MODELS)
	@mkdir -p build/sim_fill
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DFEEDBACK_FILL \
		--top-module brx_tb --Mdir build/sim_fill/obj -o brx_tb -j $(THREADS) \
		tb/brx_tb.sv $(RTL_FILES) $(SIM_MODELS) > build/sim_fill/build.log 2>&1 || { tail -20 build/sim_fill/build.log; exit 1; }

bench-fill: $(FILL_BENCH)
	$(FILL_BENCH) +test=stale_feedback +period_ns=10 > build/sim_fill/stale_feedback.log 2>&1 || true
	@grep -q "^feedback bank filled" build/sim_fill/stale_feedback.log || { echo "FAIL  stale_feedback: the bank was not filled"; exit 1; }
	@grep "^BENCH" build/sim_fill/stale_feedback.log | tail -1 | grep -qx "BENCH PASS" || { echo "FAIL  stale_feedback with the bank filled"; grep -m5 -E "ERROR|FAIL" build/sim_fill/stale_feedback.log; exit 1; }
	@echo "pass  stale_feedback with the bank filled"

# test cases are generated from the model and committed
cases:
	python3 model/gen_cases.py

model-test:
	python3 tests/model_test.py
	python3 tests/estimator_reach.py

# The detector's own choice at threshold against the nearest bin, on the
# model (about 25 minutes on four processes). It fails on the release 1.0
# model and passes on the ECO's.
.PHONY: bin-study

bin-study:
	python3 tests/bin_study.py
# unit tests
# Each unit's testbench runs against vectors that its script writes from the
# model into build/. UNIT_RTL and UNIT_OBJ point a run at another copy of
# the RTL and another folder for the simulator's objects and results.
UNIT_SIM = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)
UNIT_MODELS := tests/models/sg13g2_slgcp_1.v
UNIT_RTL ?= rtl
UNIT_OBJ ?= build

unit-tests: unit-input unit-detector unit-symbol-path unit-siso unit-loop unit-turbo unit-sram

.PHONY: unit-input unit-detector unit-symbol-path unit-siso unit-loop unit-turbo unit-sram unit-mutants

unit-input:
	python3 tests/units/input_vectors.py --out build/input > build/input.log
	@mkdir -p $(UNIT_OBJ)/input
	$(UNIT_SIM) --Mdir $(UNIT_OBJ)/input/obj_tb --top-module input_tb tests/units/input_tb.v \
		$(UNIT_RTL)/sample_input.v $(UNIT_RTL)/capture_control.v $(UNIT_RTL)/clock_gate.v $(UNIT_MODELS) > $(UNIT_OBJ)/input/build.log 2>&1
	$(UNIT_OBJ)/input/obj_tb/Vinput_tb | grep -E "passed|failed" | tail -1 | tee $(UNIT_OBJ)/input/result.log
	grep -q " 0 failed" $(UNIT_OBJ)/input/result.log

unit-detector:
	python3 tests/units/detector_test.py --lanes $(LANES) --rtl $(UNIT_RTL) --build $(UNIT_OBJ)/detector

unit-symbol-path:
	python3 tests/units/symbol_path_gen.py > build/symbol_path.log
	@mkdir -p $(UNIT_OBJ)/symbol_path
	$(UNIT_SIM) --Mdir $(UNIT_OBJ)/symbol_path/obj --top-module symbol_path_tb tests/units/symbol_path_tb.v \
		$(UNIT_RTL)/channel_estimator.v $(UNIT_RTL)/soft_demapper.v $(UNIT_RTL)/derotation_phase.v $(UNIT_RTL)/sine_table.v \
		$(UNIT_RTL)/cordic_vectoring.v $(UNIT_RTL)/clock_gate.v $(UNIT_MODELS) > $(UNIT_OBJ)/symbol_path/build.log 2>&1
	$(UNIT_OBJ)/symbol_path/obj/Vsymbol_path_tb | grep -E "passed|failed" | tail -1 | tee $(UNIT_OBJ)/symbol_path/result.log
	grep -q " 0 failed" $(UNIT_OBJ)/symbol_path/result.log

unit-siso:
	python3 tests/units/siso_vectors.py 1 > build/siso.log
	@mkdir -p $(UNIT_OBJ)/siso
	$(UNIT_SIM) --Mdir $(UNIT_OBJ)/siso/obj --top-module siso_tb tests/units/siso_tb.v \
		$(UNIT_RTL)/siso_decoder.v $(UNIT_RTL)/siso_state_metric.v $(UNIT_RTL)/siso_branch_buffer.v $(UNIT_RTL)/siso_alpha_buffer.v \
		$(UNIT_RTL)/siso_llr_unit.v $(UNIT_RTL)/clock_gate.v $(UNIT_MODELS) > $(UNIT_OBJ)/siso/build.log 2>&1
	$(UNIT_OBJ)/siso/obj/Vsiso_tb > $(UNIT_OBJ)/siso/run.log || true
	grep -E "^FAIL" $(UNIT_OBJ)/siso/run.log | head -5 || true
	grep -E "passed|failed" $(UNIT_OBJ)/siso/run.log | tail -1 | tee $(UNIT_OBJ)/siso/result.log
	grep -q " 0 failed" $(UNIT_OBJ)/siso/result.log

unit-loop:
	@mkdir -p $(UNIT_OBJ)/loop
	$(UNIT_SIM) --Mdir $(UNIT_OBJ)/loop/obj_loop --top-module loop_tb tests/units/loop_tb.v \
		$(UNIT_RTL)/crc_check.v $(UNIT_RTL)/decoded_output.v $(UNIT_RTL)/clock_gate.v $(UNIT_MODELS) > $(UNIT_OBJ)/loop/build_loop.log 2>&1
	$(UNIT_OBJ)/loop/obj_loop/Vloop_tb | grep -E "passed|failed" | tail -1 | tee $(UNIT_OBJ)/loop/result_loop.log
	grep -q " 0 failed" $(UNIT_OBJ)/loop/result_loop.log

# turbo control with the real SISO behind it
unit-turbo:
	@mkdir -p build/loop $(UNIT_OBJ)/loop
	python3 tests/units/turbo_control_vectors.py --siso build/loop/turbo_vectors_siso.hex > build/loop/vectors.log
	$(UNIT_SIM) -GREAL_SISO=1 --Mdir $(UNIT_OBJ)/loop/obj_turbo --top-module turbo_control_tb tests/units/turbo_control_tb.v \
		$(UNIT_RTL)/turbo_control.v $(UNIT_RTL)/crc_check.v $(UNIT_RTL)/decoded_output.v $(UNIT_RTL)/siso_decoder.v \
		$(UNIT_RTL)/siso_state_metric.v $(UNIT_RTL)/siso_branch_buffer.v $(UNIT_RTL)/siso_alpha_buffer.v \
		$(UNIT_RTL)/siso_llr_unit.v $(UNIT_RTL)/clock_gate.v $(UNIT_MODELS) > $(UNIT_OBJ)/loop/build_turbo.log 2>&1
	$(UNIT_OBJ)/loop/obj_turbo/Vturbo_control_tb > $(UNIT_OBJ)/loop/run_turbo.log || true
	grep -E "^FAIL|^a priori path|^datapath gate" $(UNIT_OBJ)/loop/run_turbo.log | head -8
	grep -E "passed|failed" $(UNIT_OBJ)/loop/run_turbo.log | tail -1 | tee $(UNIT_OBJ)/loop/result_turbo.log
	grep -q " 0 failed" $(UNIT_OBJ)/loop/result_turbo.log

# both SRAM wrappers with the kit's macro models
unit-sram:
	@mkdir -p $(UNIT_OBJ)/units-sram
	$(UNIT_SIM) --Mdir $(UNIT_OBJ)/units-sram/obj --top-module sram_tb tests/units/sram_tb.v \
		$(UNIT_RTL)/sram_1024x16.v $(UNIT_RTL)/sram_1024x32.v $(UNIT_RTL)/clock_gate.v $(UNIT_MODELS) $(SRAM_MODELS) \
		> $(UNIT_OBJ)/units-sram/build.log 2>&1
	$(UNIT_OBJ)/units-sram/obj/Vsram_tb > $(UNIT_OBJ)/units-sram/run.log || true
	grep -E "^FAIL" $(UNIT_OBJ)/units-sram/run.log | head -5 || true
	grep -E "passed|failed" $(UNIT_OBJ)/units-sram/run.log | tail -1 | tee $(UNIT_OBJ)/units-sram/result.log
	grep -q " 0 failed" $(UNIT_OBJ)/units-sram/result.log

# The unit tests once more on copies of the RTL, each with one fault that
# the block testbench missed in a mutant run. Every copy must fail.
UNIT_COPIES ?= build/units-mutants

unit-mutants:
	python3 tests/units/mutant_copies.py --out $(UNIT_COPIES)

# continuous integration
# Every step runs even after one fails; the summary line counts them.
CI_STEPS := model-test unit-tests reset-assert bench-fill design-125-check signoff-ci flow-ci equiv-ci early

.PHONY: ci signoff-ci

# The 125 MHz grade runs the same RTL and bench at its own period.
signoff-ci:
	signoff run signoff/brx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/brx_125.toml --only lock,design,bench --out build/signoff/ci_125

ci:
	@mkdir -p build
	@pass=0; fail=0; for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); else fail=$$((fail+1)); echo "step $$step failed"; fi; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# sign-off
# The whole layout to GDS and views, the sign-off command at each grade,
# one after the other, then the own checks and sign-off's power windows of
# each grade, the bin study and the final equivalence on the same layout,
# three at a time, and the same for an ECO on that layout if eco/ has one.
.PHONY: signoff

signoff: gds views picture
	signoff run signoff/brx.toml
	signoff run signoff/brx_125.toml
	$(MAKE) --no-print-directory -j 3 checks power-signoff bin-study equiv-final GRADE=brx
	$(MAKE) --no-print-directory -j 2 checks power-signoff GRADE=brx_125
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-checks

include checks.mk
include eco.mk
