TOP_BACKEND_THREADS ?= 8
TOP_BACKEND := $(PROJECT_ROOT)/build/backend/clownfish_gs
ROUTED_SLICE := $(PROJECT_ROOT)/build/backend/message_slice

# the slice as the top sees it (TOP_SLICE_VIEWS) is set in flow/flow.mk
TOP_BACKEND_ENV = FLOW_LEVEL=clownfish_gs FLOW_RESULTS=$(TOP_BACKEND) FLOW_NETLIST=$(TOP_SYNTH) SLICE_RESULTS=$(TOP_SLICE_VIEWS)
TOP_BACKEND_STAGE = FLOW_HOME=$(FLOW_HOME) openroad -threads $(TOP_BACKEND_THREADS) -exit -no_init

# the slice's layout in the top's GDS; without it the slice's cell stays empty
TOP_SLICE_GDS ?= $(wildcard $(ROUTED_SLICE)/final.gds)
TOP_GDS_EMPTY = fake.*$(if $(TOP_SLICE_GDS),,|message_slice)

.PHONY: top-slew-eco-bad top-metal-eco top-metal-eco-bad top-revision-change top-htree top-htree-repeat top-cts top-route top-final top-backend top-slice-tree-views

# clownfish_gs back end, from the placed database of the top's flow

$(TOP_BACKEND)/05_detail_place.odb: $(TOP_BUILD)/05_detail_place.odb
	mkdir -p $(TOP_BACKEND)
	cp $< $@

# H-tree, group trees and their balance
$(TOP_BACKEND)/06_htree.odb: $(TOP_BACKEND)/05_detail_place.odb $(call content,flow/backend_top/htree.tcl flow/backend_top/tree.tcl) \
		$(TOP_SLICE_VIEWS)/message_slice_slow.lib $(TOP_SLICE_VIEWS)/message_slice_fast.lib
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/06_htree.log flow/backend_top/htree.tcl

# hold in the functional mode, then in the shift mode with the case analysis on scan_en lifted
$(TOP_BACKEND)/07_hold_func.odb: $(TOP_BACKEND)/06_htree.odb $(call content,flow/backend_top/hold.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/07_hold.log flow/backend_top/hold.tcl

$(TOP_BACKEND)/07_hold.odb: $(TOP_BACKEND)/07_hold_func.odb $(call content,flow/backend_top/hold_shift.tcl flow/clownfish_gs/shift.sdc)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/07_hold_shift.log flow/backend_top/hold_shift.tcl

$(TOP_BACKEND)/08_global_route.odb: $(TOP_BACKEND)/07_hold.odb $(call content,flow/backend_top/global_route.tcl flow/backend_top/tree.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/08_global_route.log flow/backend_top/global_route.tcl

$(TOP_BACKEND)/09_route.odb: $(TOP_BACKEND)/08_global_route.odb $(call content,flow/backend_top/detail_route.tcl flow/backend_top/tree.tcl flow/backend_top/tree_layers.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/09_route.log flow/backend_top/detail_route.tcl

# hold ECO on the routed database: flavour swaps chosen on extracted timing, then applied to the routed wires
$(TOP_BACKEND)/09_route_eco.odb: $(TOP_BACKEND)/09_route.odb $(call content,flow/backend_top/eco.tcl flow/backend/eco_common.tcl flow/backend/eco_apply.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/eco.log flow/backend_top/eco.tcl
	$(TOP_BACKEND_ENV) ECO_STAGE=09_route $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/eco_apply.log flow/backend/eco_apply.tcl

# Shift-mode hold on the routed top: the slice's stage (flow/backend/hold_eco.tcl), which times the
# shift mode with the case analysis on scan_en lifted and gives each endpoint under 10 ps a delay
# cell. The flow's hold repair never timed the chain heads behind clock gates, since OpenSTA passes
# no edge through a gate whose SE is held at 1 (run 62: scan_in[32] -36.3 ps at SS, -28.1 ps at FF).
# The stage reads and writes the slice's stage names in a folder of its own.
TOP_HOLD_ECO = $(TOP_BACKEND)/hold_eco
$(TOP_BACKEND)/09_route_hold.odb: $(TOP_BACKEND)/09_route_eco.odb $(call content,flow/backend/hold_eco.tcl flow/backend/eco_library.tcl)
	rm -rf $(TOP_HOLD_ECO)
	mkdir -p $(TOP_HOLD_ECO)
	cp $(TOP_BACKEND)/09_route_eco.odb $(TOP_HOLD_ECO)/08_route_eco.odb
	cp $(TOP_BACKEND)/eco_before.spef $(TOP_HOLD_ECO)/eco_before.spef
	$(call eco_attempts,$(TOP_BACKEND_ENV) FLOW_RESULTS=$(TOP_HOLD_ECO) FLOW_CORNER=fast $(TOP_BACKEND_STAGE) \
		-log $(TOP_BACKEND)/hold_eco.log flow/backend/hold_eco.tcl,$(TOP_HOLD_ECO)/hold_eco_access.txt,$<,$(TOP_BACKEND)/hold_eco.log)
	cp $(TOP_HOLD_ECO)/08_route_hold.odb $@

# slew on the routed wires: a buffer halfway to each load pin over its Liberty limit
$(TOP_BACKEND)/09_route_slew.odb: $(TOP_BACKEND)/09_route_hold.odb $(call content,flow/backend_top/slew_eco.tcl flow/backend/eco_library.tcl)
	$(TOP_BACKEND_ENV) SLEW_ECO=find $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/slew_eco_find.log flow/backend_top/slew_eco.tcl
	$(call eco_attempts,$(TOP_BACKEND_ENV) SLEW_ECO=apply $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/slew_eco.log \
		flow/backend_top/slew_eco.tcl,$(TOP_BACKEND)/slew_eco_access.txt,$<,$(TOP_BACKEND)/slew_eco.log)

$(TOP_BACKEND)/final.odb: $(TOP_BACKEND)/09_route_slew.odb $(call content,flow/backend_top/final.tcl flow/backend_top/tree_layers.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/final.log flow/backend_top/final.tcl

# GDS of the final DEF in folder $(1), with the slice's layout merged into it
top_gds = $(call layout_gds,$(1),clownfish_gs,$(TOP_SLICE_VIEWS)/message_slice.lef,$(TOP_SLICE_GDS),$(TOP_GDS_EMPTY))

$(TOP_BACKEND)/final.gds: $(TOP_BACKEND)/final.odb $(TOP_SLICE_GDS)
	$(call top_gds,$(TOP_BACKEND))

# The top's metal ECO: make top-metal-eco ECO_CHANGE="FILE ...", on the final build or on TOP_ECO_BASE. A
# slice with a metal ECO of its own comes in by TOP_SLICE_GDS, and its views, which equal the base's
# abstract, by TOP_SLICE_VIEWS.
TOP_ECO_BASE ?= $(TOP_BACKEND)
TOP_METAL_ECO ?= $(TOP_ECO_BASE)/metal_eco

$(TOP_METAL_ECO)/final.odb: $(TOP_ECO_BASE)/final.odb $(call content,$(ECO_CHANGE) $(METAL_ECO_SCRIPTS) flow/backend_top/final.tcl)
	$(call metal_eco,$(TOP_BACKEND_ENV),$(TOP_METAL_ECO),$<,$(TOP_BACKEND_STAGE),flow/backend_top/final.tcl)

$(TOP_METAL_ECO)/final.gds: $(TOP_METAL_ECO)/final.odb $(TOP_SLICE_GDS)
	$(call top_gds,$(TOP_METAL_ECO))

$(TOP_METAL_ECO)/views/clownfish_gs.lef: $(TOP_METAL_ECO)/final.odb $(call content,flow/backend/views.tcl)
	$(call level_views,FLOW_LEVEL=clownfish_gs SLICE_RESULTS=$(TOP_SLICE_VIEWS),$(TOP_METAL_ECO))

top-metal-eco: $(TOP_METAL_ECO)/final.gds $(TOP_METAL_ECO)/views/clownfish_gs.lef $(TOP_ECO_BASE)/final.gds \
		$(TOP_ECO_BASE)/views/clownfish_gs.lef
	$(PYTHON_EXE) flow/handoff/same_base.py --threads $(TOP_BACKEND_THREADS) $(TOP_ECO_BASE)/final.gds $< \
		> $(TOP_METAL_ECO)/same_base.txt; status=$$?; cat $(TOP_METAL_ECO)/same_base.txt; exit $$status
	diff $(TOP_ECO_BASE)/views/clownfish_gs.lef $(TOP_METAL_ECO)/views/clownfish_gs.lef

# early timing views of the slice from its built tree (placement parasitics), one corner a session,
# for a top that runs before the slice is routed: make TOP_SLICE_VIEWS=$(TOP_BACKEND)/slice_tree_views
$(TOP_BACKEND)/slice_tree_views/message_slice_slow.lib: $(ROUTED_SLICE)/06_cts_tree.odb $(call content,flow/backend_top/slice_tree_views.tcl)
	mkdir -p $(TOP_BACKEND)/slice_tree_views
	cp $< $(TOP_BACKEND)/slice_tree_views/06_cts_tree.odb
	$(foreach corner,slow fast,FLOW_LEVEL=message_slice FLOW_CORNER=$(corner) FLOW_RESULTS=$(TOP_BACKEND)/slice_tree_views \
		SLICE_TREE_DB=$(TOP_BACKEND)/slice_tree_views/06_cts_tree.odb $(TOP_BACKEND_STAGE) \
		-log $(TOP_BACKEND)/slice_tree_views/views_$(corner).log flow/backend_top/slice_tree_views.tcl &&) true
	cp $(SLICE_BUILD)/message_slice.lef $(TOP_BACKEND)/slice_tree_views/

# The tree built a second time from the same placed database, in a folder of its own. Each build stops
# if it misses a target; the two must give the same figures and list the same cells at the same places.
TOP_HTREE_REPEAT := $(TOP_BACKEND)/htree_repeat
top-htree-repeat: $(TOP_BACKEND)/06_htree.odb
	mkdir -p $(TOP_HTREE_REPEAT)
	cp $(TOP_BACKEND)/05_detail_place.odb $(TOP_HTREE_REPEAT)/
	FLOW_LEVEL=clownfish_gs FLOW_RESULTS=$(TOP_HTREE_REPEAT) FLOW_NETLIST=$(TOP_SYNTH) SLICE_RESULTS=$(TOP_SLICE_VIEWS) \
		$(TOP_BACKEND_STAGE) -log $(TOP_HTREE_REPEAT)/06_htree.log flow/backend_top/htree.tcl
	for build in $(TOP_BACKEND) $(TOP_HTREE_REPEAT); do \
		echo "$$build:"; awk '{ printf "  %s at %s: %s ps, limit %s ps\n", $$1, $$2, $$3, $$4 }' $$build/06_htree_figures.txt; done
	diff $(TOP_BACKEND)/06_htree_figures.txt $(TOP_HTREE_REPEAT)/06_htree_figures.txt
	diff $(TOP_BACKEND)/06_htree_cells.txt $(TOP_HTREE_REPEAT)/06_htree_cells.txt
	@echo "top-htree-repeat: both builds place the same $$(wc -l < $(TOP_HTREE_REPEAT)/06_htree_cells.txt) tree cells at the same places"

# the slew ECO's driver check, seen to fail on a buffer that is given a driver's own pin as its load
top-slew-eco-bad: $(TOP_BACKEND)/09_route_hold.odb $(call content,flow/backend/eco_library.tcl)
	mkdir -p $(TOP_BACKEND)/slew_eco_bad
	cp $< $(TOP_BACKEND)/slew_eco_bad/
	FLOW_LEVEL=clownfish_gs FLOW_RESULTS=$(TOP_BACKEND)/slew_eco_bad SLICE_RESULTS=$(TOP_SLICE_VIEWS) \
		$(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/slew_eco_bad/slew_eco_bad.log flow/backend_top/slew_eco_bad.tcl

# The change that sets the revision field of BLOCK_ID to REVISION, written from the base's netlist:
# REVISION_LOW and REVISION_HIGH name each bit's low and high tie cell, with {bit} for the bit.
top-revision-change: $(TOP_ECO_BASE)/final.odb
	test -n "$(REVISION)" && test -n "$(REVISION_LOW)" && test -n "$(REVISION_HIGH)"
	$(PYTHON) flow/backend/eco_change.py revision $(TOP_ECO_BASE)/final.v $(REVISION) \
		--low '$(REVISION_LOW)' --high '$(REVISION_HIGH)' > $(TOP_ECO_BASE)/revision_change.txt
	cat $(TOP_ECO_BASE)/revision_change.txt

# the metal ECO's driver check, seen to fail on a change that gives the credit valid port's net a
# second driver; the stage stops before it routes
TOP_METAL_ECO_BAD = $(TOP_ECO_BASE)/metal_eco_bad
top-metal-eco-bad: $(TOP_ECO_BASE)/final.odb
	rm -rf $(TOP_METAL_ECO_BAD)
	mkdir -p $(TOP_METAL_ECO_BAD)
	cp $< $(TOP_METAL_ECO_BAD)/metal_eco_base.odb
	cp tests/cases/metal_eco_two_drivers.txt $(TOP_METAL_ECO_BAD)/change.txt
	! $(TOP_BACKEND_ENV) FLOW_RESULTS=$(TOP_METAL_ECO_BAD) $(TOP_BACKEND_STAGE) -log $(TOP_METAL_ECO_BAD)/metal_eco.log \
		flow/backend/metal_eco.tcl > $(TOP_METAL_ECO_BAD)/metal_eco.out 2>&1
	grep 'net crd_valid has 2 drivers' $(TOP_METAL_ECO_BAD)/metal_eco.out
	test ! -f $(TOP_METAL_ECO_BAD)/metal_eco.odb

top-slice-tree-views: $(TOP_BACKEND)/slice_tree_views/message_slice_slow.lib
top-htree: $(TOP_BACKEND)/06_htree.odb
top-cts: $(TOP_BACKEND)/07_hold.odb
top-route: $(TOP_BACKEND)/09_route.odb
top-final: $(TOP_BACKEND)/final.odb $(TOP_BACKEND)/final.gds
top-backend: top-final
