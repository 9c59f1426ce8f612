# functional ECO on the routed release
# The frozen design's RTL and scripts stay as they are. eco/$(ECO).patch
# changes the RTL, the model and the tests, and make applies it to a copy of
# the project in $(ECO_TREE). The patched RTL is synthesized there, and
# flow/eco_netlist.py turns the changed registers' fan-in cones of that
# netlist into edits of this checkout's routed database, which
# flow/eco_patch.tcl makes, places and routes in the copy's build folder.
# The copy's own targets then write its GDS, views and own checks, and its
# sign-off configuration judges it.
# The ECO is named by its patch in eco/. With no patch there, the ECO
# targets have nothing to do and make signoff runs no ECO configuration.
ECO ?= $(basename $(notdir $(firstword $(wildcard eco/*.patch))))
ECO_TREE := build/$(ECO)/tree
ECO_BUILD := $(ECO_TREE)/build/$(TOP)
# the release layout, as the copy sees it
ECO_START := ../../$(TOP)/final/$(TOP).odb
ECO_IN_TREE = $(MAKE) --no-print-directory -C $(ECO_TREE) FINAL_STAGE=eco_patch THREADS=$(THREADS)

.PHONY: eco-tree eco-layout eco-views eco-checks eco-signoff

ifneq ($(ECO),)

# the patched copy, made again whenever a tracked file or the patch changes
$(ECO_TREE).stamp: FORCE
	$(call stamp,$$(git ls-files) eco/$(ECO).patch,$(ECO))

# The copy is refreshed in place, since its build folder holds the ECO's
# results: every tracked file is copied where its content differs, which
# also undoes the last patch, and the patch is applied again.
$(ECO_TREE)/tree.ready: $(ECO_TREE).stamp
	mkdir -p $(ECO_TREE)
	git ls-files -z | rsync -a --checksum --from0 --files-from=- ./ $(ECO_TREE)/
	patch -p1 -s -d $(ECO_TREE) < eco/$(ECO).patch
	touch $@

eco-tree: $(ECO_TREE)/tree.ready

# edits from the patched synthesis, then the ECO stage on the release database
$(ECO_BUILD)/eco_edits.tcl: $(ECO_TREE)/tree.ready $(NETLIST) $(BUILD)/final/$(TOP).def eco/$(ECO).registers flow/eco_netlist.py
	$(ECO_IN_TREE) synth
	python3 flow/eco_netlist.py --base $(NETLIST) --patched $(ECO_BUILD)/synth/$(TOP).v \
		--layout $(BUILD)/final/$(TOP).v --registers eco/$(ECO).registers --liberty $(LIB_SLOW) \
		--tcl $@ | tee $(ECO_BUILD)/eco_edits.log

$(ECO_BUILD)/eco_patch.odb: $(ECO_BUILD)/eco_edits.tcl flow/eco_patch.tcl
	cd $(ECO_TREE) && ECO_START=$(ECO_START) ECO_EDITS=build/$(TOP)/eco_edits.tcl \
		$(MAKE) --no-print-directory eco-stage THREADS=$(THREADS)

eco-layout: $(ECO_BUILD)/eco_patch.odb
	$(ECO_IN_TREE) gds

# Inside the copy only: the ECO stage itself.
.PHONY: eco-stage

eco-stage:
	$(call run_layout,eco_patch,flow/eco_patch.tcl)
	@cat $(BUILD)/eco_patch.figures

eco-views: eco-layout
	$(ECO_IN_TREE) views picture

# The own checks, sign-off's power windows and the bin study are independent
# and run side by side, three at a time, for each grade.
eco-checks: eco-views
	$(ECO_IN_TREE) -j 3 checks power-signoff bin-study GRADE=brx
	$(ECO_IN_TREE) -j 2 checks power-signoff GRADE=brx_125

# An ECO brings a configuration for each grade, signoff/brx_ECO.toml and
# signoff/brx_125_ECO.toml, and both must pass.
eco-signoff: eco-views
	cd $(ECO_TREE) && for grade in $(GRADES); do \
		test -f signoff/$${grade}_$(ECO).toml || { echo "eco-signoff: no signoff/$${grade}_$(ECO).toml"; exit 1; }; \
		signoff run signoff/$${grade}_$(ECO).toml || exit 1; \
	done

else
eco-tree eco-layout eco-views eco-checks eco-signoff:
	@echo "no ECO patch in eco/"
endif
