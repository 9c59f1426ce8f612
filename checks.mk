# Own checks: scan shift, four-state simulation, power and gating figures,
# and the hand-off views against the block.

CHECK_THREADS := 4
include tools/checks_tools.mk

# The layout under check: the finished block, with the parasitics that the
# views step extracts from it.
CHECK_NETLIST ?= $(BUILD)/final/brx.v
CHECK_DEF ?= $(BUILD)/final/brx.def
CHECK_SPEF ?= $(BUILD)/views/brx.spef

# The grade under check, brx (100 MHz) or brx_125 (125 MHz), sets the
# functional period of every simulation and timing session here, and the
# sign-off configuration of the power windows. The layout's own period
# (CORE_PERIOD_NS) is left alone, so that no stage is redone.
GRADE ?= brx
CHECK_PERIOD_NS := $(GRADE_PERIOD_$(GRADE))
ifeq ($(CHECK_PERIOD_NS),)
$(error unknown grade '$(GRADE)', expected one of $(GRADES))
endif
CHECK_DIR := build/checks/$(GRADE)

LIB_TYP := $(call kit_view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
SRAM_LIB_TYP := $(foreach m,$(SRAM_MACROS),$(call kit_view,lib,$(m)_typ_1p20V_25C.lib,sg13g2_sram))
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_LAYOUT_ENV = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CORE_PERIOD_NS=$(CHECK_PERIOD_NS)

.PHONY: checks scan-shift reset-x reset-assert power clock-gating clock-tree bus-spacing views-check lef-compare

checks: scan-shift reset-x reset-assert reset-x-netlist power clock-gating clock-tree reset-paths bus-spacing views-check lef-compare

# A simulation passes when it reached $finish and its last line is $(2).
# $(1): run name (log and status file), $(2): verdict line
define check_sim_verdict
	grep -qE '$(CHECK_SIM_FINISHED)' $(1).status
	test "$$(tail -n 1 $(1).log)" = "$(2)"
endef

# scan shift
# Every flop of the netlist but the spare flops (spare_*) must sit on one of
# the eight chains, and each chain must pass a pattern from scan_in to
# scan_out unchanged at 25 MHz.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_CYCLES ?= 3000

scan-shift:
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/shift.status
	flops=$$(grep -E '^ *sg13g2_s?df[a-z0-9_]* ' $(CHECK_NETLIST) | grep -cvE '^ *[a-z0-9_]+ spare_'); \
	echo "scan-shift: $$flops flops to stitch, $$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* spare_' $(CHECK_NETLIST)) spare flops left out"; \
	timeout 900 $(call CHECK_SIM,$(SCAN_DIR)/shift) --top scan_shift_tb tests/scan_shift_tb.sv \
		$(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +flops=$$flops +cycles=$(SCAN_CYCLES) +period_ns=40 \
		> $(SCAN_DIR)/shift.log 2>&1; \
	grep -E '^chain|^FIGURE|^SCAN|ERROR|rror:' $(SCAN_DIR)/shift.log
	$(call check_sim_verdict,$(SCAN_DIR)/shift,SCAN PASS)

# four-state reset
# The RTL runs from unknown registers and memories through a reset and one
# full burst of each constellation.
XCHECK_DIR := $(CHECK_DIR)/reset_x
XCHECK_RUNS := qpsk_max apsk_max

reset-x:
	@mkdir -p $(XCHECK_DIR)
	@for run in $(XCHECK_RUNS); do \
		rm -f $(XCHECK_DIR)/$$run.status; \
		timeout 900 $(call CHECK_SIM,$(XCHECK_DIR)/$$run) --top reset_x_tb tests/reset_x_tb.sv \
			$(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) +test=$$run +period_ns=$(CHECK_PERIOD_NS) \
			> $(XCHECK_DIR)/$$run.log 2>&1; \
		echo "$$run:"; grep -E '^FIGURE|^XCHECK|ERROR|rror:' $(XCHECK_DIR)/$$run.log | sed 's/^/    /'; \
	done
	@for run in $(XCHECK_RUNS); do \
		grep -qE '$(CHECK_SIM_FINISHED)' $(XCHECK_DIR)/$$run.status && \
		test "$$(tail -n 1 $(XCHECK_DIR)/$$run.log)" = "XCHECK PASS" || { echo "reset-x: $$run failed"; exit 1; }; \
	done

# reset in mid-load
# rst_core_n falls 0.3 ns after and 0.2 ns before an edge of a permutation load.
ASSERT_DIR := $(CHECK_DIR)/reset_assert

reset-assert:
	@mkdir -p $(ASSERT_DIR)
	@rm -f $(ASSERT_DIR)/run.status
	timeout 300 $(call CHECK_SIM,$(ASSERT_DIR)/run) --top reset_assert_tb tests/reset_assert_tb.sv \
		$(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) +period_ns=$(CHECK_PERIOD_NS) \
		> $(ASSERT_DIR)/run.log 2>&1; \
	grep -E '^FIGURE|^RESET_ASSERT|ERROR|rror:' $(ASSERT_DIR)/run.log
	$(call check_sim_verdict,$(ASSERT_DIR)/run,RESET_ASSERT PASS)

# four-state reset of the netlist
# The finished netlist runs from unknown flops and memories through a reset
# and the first cycles of two cases, with the scan inputs at their
# functional values. config decodes its first burst within 5,000 cycles, and
# errors sends a status word for each of its malformed packets and short
# slots.
XCHECK_NETLIST_RUNS := config errors
XCHECK_NETLIST_CYCLES ?= 5000

.PHONY: reset-x-netlist

reset-x-netlist:
	@test -f $(CHECK_NETLIST) || { echo "reset-x-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@for run in $(XCHECK_NETLIST_RUNS); do \
		rm -f $(XCHECK_DIR)/netlist_$$run.status; \
		timeout 900 $(call CHECK_SIM,$(XCHECK_DIR)/netlist_$$run) --top reset_x_netlist_tb tests/reset_x_netlist_tb.sv \
			$(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +test=$$run +cycles=$(XCHECK_NETLIST_CYCLES) +period_ns=$(CHECK_PERIOD_NS) \
			> $(XCHECK_DIR)/netlist_$$run.log 2>&1; \
		echo "$$run:"; grep -E '^FIGURE|^XCHECK|ERROR|rror:' $(XCHECK_DIR)/netlist_$$run.log | sed 's/^/    /'; \
	done
	@for run in $(XCHECK_NETLIST_RUNS); do \
		grep -qE '$(CHECK_SIM_FINISHED)' $(XCHECK_DIR)/netlist_$$run.status && \
		test "$$(tail -n 1 $(XCHECK_DIR)/netlist_$$run.log)" = "XCHECK PASS" || { echo "reset-x-netlist: $$run failed"; exit 1; }; \
	done

# power
# The workload runs once on the netlist for its window boundaries, then once
# a window with activity recorded from the window's start to its end. A run
# is redone only when the netlist, the bench or the case changes.
POWER_DIR := $(CHECK_DIR)/power
POWER_WINDOWS := full quarter idle quiet
POWER_BENCH = tb/brx_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS)
POWER_SAIF = $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window).saif)

$(POWER_DIR)/inputs.stamp: FORCE
	@test -f $(CHECK_NETLIST) || { echo "power: no netlist $(CHECK_NETLIST)"; exit 1; }
	$(call stamp,$(CHECK_NETLIST) tb/brx_tb.sv tests/cases/workload.in.hex tests/cases/workload.out.hex,$(CHECK_NETLIST) $(CHECK_PERIOD_NS) $(CHECK_SIM_VERSION))

$(POWER_DIR)/workload.log: $(POWER_DIR)/inputs.stamp
	@rm -f $(POWER_DIR)/workload.status
	timeout 1800 $(call CHECK_SIM,$(POWER_DIR)/workload) --top brx_tb $(POWER_BENCH) +test=workload +period_ns=$(CHECK_PERIOD_NS) \
		> $@.new 2>&1 || true
	@grep -E '^FIGURE|^BENCH|ERROR' $@.new
	grep -qE '$(CHECK_SIM_FINISHED)' $(POWER_DIR)/workload.status
	test "$$(tail -n 1 $@.new)" = "BENCH PASS"
	@mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/workload.log checks/saif_pins.py
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" {print $$3 * 1000}' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" {print $$3 * 1000}' $<); \
	test -n "$$start" -a -n "$$end" || { echo "power: no $* window in the workload log"; exit 1; }; \
	echo "power: $* window from $$start to $$end ps"; \
	rm -f $(POWER_DIR)/$*.status; \
	timeout 3600 $(call CHECK_SIM,$(POWER_DIR)/$*) --top brx_tb $(POWER_BENCH) +test=workload +period_ns=$(CHECK_PERIOD_NS) \
		$(call CHECK_SIM_WINDOW,$(POWER_DIR)/$*.nets.saif,$$start,$$end) > $(POWER_DIR)/$*.log 2>&1; \
	grep -qE "$(call CHECK_SIM_STOPPED,$$end)" $(POWER_DIR)/$*.status || { echo "power: the $* run did not reach $$end ps"; exit 1; }; \
	! grep -E '^ERROR|BENCH FAIL' $(POWER_DIR)/$*.log || exit 1; \
	python3 checks/saif_pins.py --netlist $(CHECK_NETLIST) --scope brx_tb/dut \
		--duration-ps $$((end - start)) $(POWER_DIR)/$*.nets.saif $@.new && mv $@.new $@

# The four windows run side by side on one thread each, which is faster than
# one after another on four.
$(POWER_SAIF): CHECK_THREADS := 1

power:
	@test -f $(CHECK_DEF) || { echo "power: no layout $(CHECK_DEF)"; exit 1; }
	@$(MAKE) --no-print-directory -j 4 $(POWER_SAIF)
	@for window in $(POWER_WINDOWS); do \
		rm -f $(POWER_DIR)/$$window.figures; \
		$(CHECK_LAYOUT_ENV) CHECK_LIBS="$(LIB_TYP) $(SRAM_LIB_TYP)" POWER_DIR=$(POWER_DIR) POWER_WINDOW=$$window \
			POWER_SCOPE=brx_tb/dut $(call CHECK_LAYOUT,$(POWER_DIR)/$$window.power.log,checks/power.tcl) \
			|| { tail -5 $(POWER_DIR)/$$window.power.log; exit 1; }; \
		grep '^FIGURE' $(POWER_DIR)/$$window.power.log; \
	done
	@tclsh checks/power_ratios.tcl $(POWER_DIR) "quarter 40 idle 15 quiet -" > $(POWER_DIR)/ratios.log; \
	status=$$?; cat $(POWER_DIR)/ratios.log; exit $$status

# power by sign-off's method
# Sign-off's power check runs once a window, from a copy of the block's
# configuration that differs only in the window of [power], and the ratios
# come from its figures. Sign-off's power engine adds each flop's default
# clock-pin energy table on top of the state-dependent ones, so its figures
# lie above the layout tool's; the hand-off figures are these. The windows
# run one after another, since each run takes several cores at times.
POWER_SIGNOFF_DIR := $(CHECK_DIR)/power_signoff

# Each grade's power budget from the specification (Power), held by
# sign-off's method: cells in mW per window, ratios in percent. The
# 100 MHz grade keeps release 3.1's budget; the 125 MHz grade has the
# specification's ratios alone.
POWER_BUDGET_brx := full 21.82 quarter 7.30 idle 1.48 quarter_ratio 37.2 idle_ratio 9.0
POWER_BUDGET_brx_125 :=
POWER_BUDGET := $(POWER_BUDGET_$(GRADE))

.PHONY: power-signoff

power-signoff:
	@test -f $(BUILD)/final/$(TOP).def || { echo "power-signoff: no layout $(BUILD)/final/$(TOP).def"; exit 1; }
	@for window in $(POWER_WINDOWS); do \
		config=$(POWER_SIGNOFF_DIR)/$$window/$(GRADE).toml; \
		mkdir -p $(POWER_SIGNOFF_DIR)/$$window; \
		rm -f $(POWER_SIGNOFF_DIR)/$$window.figures; \
		sed -e "s/^from_ns = .*/from_ns = \"$${window}_start_ns\"/" -e "s/^to_ns = .*/to_ns = \"$${window}_end_ns\"/" \
			signoff/$(GRADE).toml > $$config; \
		grep -qx "from_ns = \"$${window}_start_ns\"" $$config && grep -qx "to_ns = \"$${window}_end_ns\"" $$config \
			|| { echo "power-signoff: no [power] window in signoff/$(GRADE).toml"; exit 1; }; \
		echo "power-signoff: $$window window"; \
		signoff run $$config --only power --out $(POWER_SIGNOFF_DIR)/$$window/run \
			> $(POWER_SIGNOFF_DIR)/$$window/signoff.log 2>&1; \
		grep -E '^(PASS|FAIL|ERROR) +power|note:|^figures:' $(POWER_SIGNOFF_DIR)/$$window/signoff.log; \
		grep -qE '^PASS +power' $(POWER_SIGNOFF_DIR)/$$window/signoff.log \
			|| { tail -5 $(POWER_SIGNOFF_DIR)/$$window/signoff.log; exit 1; }; \
	done
	@tclsh checks/power_ratios.tcl -signoff $(POWER_SIGNOFF_DIR) "quarter 40 idle 15 quiet -" "$(POWER_BUDGET)" > $(POWER_SIGNOFF_DIR)/ratios.log; \
	status=$$?; cat $(POWER_SIGNOFF_DIR)/ratios.log; exit $$status

# power by kind and unit
# Each instance of the layout gets a kind from the clock network and its
# name, and a unit. Both methods' instance tables of every window must list
# exactly these instances and add up to the total that their run reported.
# The tables come from the last power and power-signoff runs, which this
# target does not redo.
BREAKDOWN_DIR := $(CHECK_DIR)/power_breakdown

.PHONY: power-breakdown

power-breakdown:
	@test -f $(CHECK_DEF) || { echo "power-breakdown: no layout $(CHECK_DEF)"; exit 1; }
	@for window in $(POWER_WINDOWS); do \
		for table in $(POWER_DIR)/$$window.instances.tsv $(POWER_SIGNOFF_DIR)/$$window/run/power/instances.tsv; do \
			test -f $$table || { echo "power-breakdown: no $$table"; exit 1; }; \
		done; \
	done
	@mkdir -p $(BREAKDOWN_DIR)
	@rm -f $(BREAKDOWN_DIR)/kinds.tsv $(BREAKDOWN_DIR)/breakdown.*
	$(CHECK_LAYOUT_ENV) CHECK_LIBS="$(LIB_TYP) $(SRAM_LIB_TYP)" KINDS_TABLE=$(BREAKDOWN_DIR)/kinds.tsv \
		KINDS_CLOCK_PORT=clk_core KINDS_SPARE='spare_*' \
		$(call CHECK_LAYOUT,$(BREAKDOWN_DIR)/kinds.log,checks/power_kinds.tcl) || { tail -5 $(BREAKDOWN_DIR)/kinds.log; exit 1; }
	@grep '^FIGURE' $(BREAKDOWN_DIR)/kinds.log
	python3 checks/power_breakdown.py $(BREAKDOWN_DIR)/kinds.tsv --windows "$(POWER_WINDOWS)" \
		--own '$(POWER_DIR)/{window}.instances.tsv' --own-figures '$(POWER_DIR)/{window}.figures' \
		--signoff '$(POWER_SIGNOFF_DIR)/{window}/run/power/instances.tsv' \
		--signoff-figures '$(POWER_SIGNOFF_DIR)/{window}.figures' \
		--csv $(BREAKDOWN_DIR)/breakdown.csv --rst $(BREAKDOWN_DIR)/breakdown.rst > $(BREAKDOWN_DIR)/breakdown.txt; \
	status=$$?; cat $(BREAKDOWN_DIR)/breakdown.txt; exit $$status

# clock gating share
# The command pipe's flops (72 data and one valid bit, two stages) stay out
# of the share, and each of them must be clocked from clk_core through
# buffers and inverters alone. The spare flops are given apart, with the
# share that they would bring, and each must have its clock tied off.
GATING_DIR := $(CHECK_DIR)/gating

clock-gating:
	@test -f $(CHECK_DEF) || { echo "clock-gating: no $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(GATING_DIR)
	$(CHECK_LAYOUT_ENV) CHECK_LIBS="$(LIB_SLOW) $(SRAM_LIB_SLOW)" GATING_DIR=$(GATING_DIR) \
		GATING_EXCLUDE='u_command_pipe.*' GATING_EXCLUDE_PORT=clk_core GATING_EXCLUDE_FLOPS=146 GATING_SPARE='spare_*' GATING_TARGET=90 \
		$(call CHECK_LAYOUT,$(GATING_DIR)/clock_gating.log,checks/clock_gating.tcl) || { tail -5 $(GATING_DIR)/clock_gating.log; exit 1; }
	@grep -E '^FIGURE|^clock gating' $(GATING_DIR)/clock_gating.log

# utilization, and the clock tree at the port registers
TREE_DIR := $(CHECK_DIR)/clock_tree

clock-tree:
	@test -f $(CHECK_DEF) || { echo "clock-tree: no $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(TREE_DIR)
	$(CHECK_LAYOUT_ENV) CHECK_LIBS="$(LIB_SLOW) $(SRAM_LIB_SLOW)" TREE_DIR=$(TREE_DIR) TREE_MAX_FANOUT=64 \
		$(call CHECK_LAYOUT,$(TREE_DIR)/clock_tree.log,checks/clock_tree.tcl) || { tail -5 $(TREE_DIR)/clock_tree.log; exit 1; }
	@grep -E '^FIGURE|^clock tree' $(TREE_DIR)/clock_tree.log

# reset assertion paths
# With the timer's clear arcs on, the raw reset may reach only the
# synchronizer, clears must meet the SRAMs' setup and hold, and the port
# flags must stay put while the internal reset is low. One session a corner.
RESET_PATHS_DIR := $(CHECK_DIR)/reset_paths
RESET_PATHS_LIBS_slow := $(LIB_SLOW) $(SRAM_LIB_SLOW)
RESET_PATHS_LIBS_fast := $(LIB_FAST) $(SRAM_LIB_FAST)

.PHONY: reset-paths

reset-paths:
	@test -f $(CHECK_DEF) || { echo "reset-paths: no $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(RESET_PATHS_DIR)
	@for corner in slow fast; do \
		rm -f $(RESET_PATHS_DIR)/$$corner.figures; \
		CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(VIEWS)/$(TOP)_$$corner.spef CORE_PERIOD_NS=$(CHECK_PERIOD_NS) \
			CHECK_LIBS="$$(if [ $$corner = slow ]; then echo '$(RESET_PATHS_LIBS_slow)'; else echo '$(RESET_PATHS_LIBS_fast)'; fi)" \
			CHECK_CORNER=$$corner RESET_PATHS_FIGURES=$(RESET_PATHS_DIR)/$$corner.figures \
			$(call CHECK_LAYOUT,$(RESET_PATHS_DIR)/$$corner.log,checks/reset_paths.tcl); \
		echo "$$corner:"; grep -E '^FIGURE|^reset paths' $(RESET_PATHS_DIR)/$$corner.log | grep -v ' reaches ' | sed 's/^/    /'; \
	done
	@for corner in slow fast; do \
		grep -q '^reset paths: pass' $(RESET_PATHS_DIR)/$$corner.log && test -s $(RESET_PATHS_DIR)/$$corner.figures \
			|| { echo "reset-paths: $$corner failed"; exit 1; }; \
	done

# through-bus spacing rule
# Every net from a first-stage command-pipe flop through its buffers and
# inverters to the second-stage flop of the same bit must be routed with
# bus_spacing, and the rule must give twice the technology's spacing on
# Metal2 to Metal5.
BUS_SPACING_LOG := $(CHECK_DIR)/bus_spacing.log

bus-spacing:
	@test -f $(CHECK_DEF) || { echo "bus-spacing: no $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	python3 checks/bus_spacing.py $(CHECK_DEF) --lef $(TECH_LEF) --rule bus_spacing --layers "Metal2 Metal3 Metal4 Metal5" \
		--flops 73 > $(BUS_SPACING_LOG) 2>&1; status=$$?; cat $(BUS_SPACING_LOG); exit $$status

# hand-off views
# A chip-level wrapper is timed from the Liberty view of each corner, with
# the port budgets as outside delays, and each interface group's worst slack
# is compared with the block's own at the same budgets. With ideal inputs,
# as the views were written, both must agree within 5 ps. With the
# constraints' driving cells the views read 4 to 8 ps off, all in one
# direction, because the chip's driver sees each input net of the view as a
# lumped load where the block sees its resistance; the limit there is 10 ps.
# A view may read up to 15 ps below the block: the timing model's hold
# table of an input, taken at its characterized slews, came 7 ps above the
# block's own path on the sample inputs at the slow corner. Such a view only
# costs margin, and the table marks it "lower".
# The block is also timed from its hand-off files alone (netlist, a corner's
# SPEF and that corner's constraints) in each mode, and must give the slack
# of its own constraints within 1 ps, which leaves room for the rounding of
# the resolved delays only.
VIEWS_CHECK_DIR := $(CHECK_DIR)/views
VIEW_LIB_SLOW ?= $(VIEWS)/$(TOP)_slow.lib
VIEW_LIB_FAST ?= $(VIEWS)/$(TOP)_fast.lib

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	CORE_PERIOD_NS=$(CHECK_PERIOD_NS) python3 checks/views_check.py --netlist $(CHECK_NETLIST) --top $(TOP) \
		--sdc $(SDC_FUNC) --ideal-sdc $(VIEW_MODEL_SDC) --drive sg13g2_buf_4 \
		--shift-sdc $(SDC_SHIFT) --handoff-netlist $(VIEWS)/$(TOP).v --handoff-sdc $(VIEWS)/$(GRADE)_MODE_CORNER.sdc \
		--handoff-tolerance-ps 1 \
		--slow-libs "$(LIB_SLOW) $(SRAM_LIB_SLOW)" --fast-libs "$(LIB_FAST) $(SRAM_LIB_FAST)" \
		--slow-view $(VIEW_LIB_SLOW) --fast-view $(VIEW_LIB_FAST) --spef $(VIEWS)/$(TOP)_CORNER.spef \
		--tolerance-ps 5 --driven-tolerance-ps 10 --pessimism-ps 15 --threads $(CHECK_THREADS) --out $(VIEWS_CHECK_DIR) \
		> $(VIEWS_CHECK_DIR).log 2>&1; status=$$?; cat $(VIEWS_CHECK_DIR).log; exit $$status

# outline and pins against the frozen table and the last release
# The built LEF must have the frozen outline and every signal pin where the
# pin table puts it. Release 3.1 replaces release 3.0 in the chip's
# floorplan, so every pin shape, the supply stripes included, must also be
# release 3.0's, as must each edge's pin order and layers. Antenna figures
# may differ. The reference is read from that release's commit.
LEF_REFERENCE_COMMIT := 0782c59
LEF_CHECK_DIR := $(CHECK_DIR)/lef

lef-compare:
	@mkdir -p $(LEF_CHECK_DIR)
	git show $(LEF_REFERENCE_COMMIT):views/$(TOP).lef > $(LEF_CHECK_DIR)/reference.lef
	python3 checks/lef_compare.py $(VIEWS)/$(TOP).lef --table flow/brx_pins.csv --size 2250.72 1421.28 --same-shapes \
		--reference $(LEF_CHECK_DIR)/reference.lef

