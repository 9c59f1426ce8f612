# brx: burst receiver block, IHP SG13G2

TOP := brx
LANES ?= 4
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
