# Tool command lines for the Makefile: synthesis (gatesyn), layout (laypnr)
# and equivalence (eqcheck). Steps elsewhere name these variables only.

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Messages that mean a constraint named nothing: gatesyn's SDC-002, and
# OpenSTA's "not found" and empty exceptions in laypnr.
SYNTH_SDC_MISS := SDC-002
LAYOUT_SDC_MISS := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# synthesis
# $(1): output folder
define run_synth
	@mkdir -p $(1)
	SYNTH_DIR=$(1) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|^worst slack" $(1)/synth.log
	@! grep -E "$(SYNTH_SDC_MISS)" $(1)/synth.log
endef

# Commands of laypnr's own that the routing stages need, as procs
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# one layout stage
# $(1): stage name (log and outputs in $(BUILD)), $(2): script
define run_layout
	@mkdir -p $(BUILD)
	laypnr -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1).log $(2) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
	@! grep -E "$(LAYOUT_SDC_MISS)" $(BUILD)/$(1).log
endef

# equivalence of a netlist with the RTL
# $(1): work folder, $(2): netlist, $(3): synthesis hints folder
define run_equiv
	tools/eqcheck/run.sh $(1) $(2) $(3) $(RTL_FILES)
endef

# equivalence of the final netlist with the RTL, by way of the placed netlist
# A direct proof of the routed netlist ran out of its budget on the
# derotation slope, so the placed netlist is proved against the RTL and the
# final netlist against the placed one, register by register. Only a report
# in which every compare point is proved passes.
# $(1): work folder, $(2): placed netlist, $(3): final netlist,
# $(4): synthesis hints folder
define run_equiv_final
	tools/eqcheck/run.sh $(1)/place $(2) $(4) $(RTL_FILES)
	python3 tools/eqcheck/check_report.py $(1)/place/report.json
	tools/eqcheck/run_netlists.sh $(1)/final $(2) $(3)
	python3 tools/eqcheck/check_report.py $(1)/final/report.json
endef
