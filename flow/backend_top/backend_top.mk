TOP_BACKEND_THREADS ?= 8
TOP_BACKEND := $(PROJECT_ROOT)/build/backend/clownfish_gs
ROUTED_SLICE := $(PROJECT_ROOT)/build/backend/message_slice

# the slice as the top sees it (TOP_SLICE_VIEWS) is set in flow/flow.mk
TOP_BACKEND_ENV = FLOW_LEVEL=clownfish_gs FLOW_RESULTS=$(TOP_BACKEND) FLOW_NETLIST=$(TOP_SYNTH) SLICE_RESULTS=$(TOP_SLICE_VIEWS)
TOP_BACKEND_STAGE = FLOW_HOME=$(FLOW_HOME) openroad -threads $(TOP_BACKEND_THREADS) -exit -no_init
TOP_KLAYOUT = $(TOP_BACKEND)/klayout

# the slice's layout in the top's GDS; without it the slice's cell stays empty
TOP_SLICE_GDS ?= $(wildcard $(ROUTED_SLICE)/final.gds)
TOP_GDS_EMPTY = fake.*$(if $(TOP_SLICE_GDS),,|message_slice)

.PHONY: top-slew-eco-bad top-htree top-htree-repeat top-cts top-route top-final top-backend top-slice-tree-views

# clownfish_gs back end, from the placed database of the top's flow

$(TOP_BACKEND)/05_detail_place.odb: $(TOP_BUILD)/05_detail_place.odb
	mkdir -p $(TOP_BACKEND)
	cp $< $@

# H-tree, group trees and their balance
$(TOP_BACKEND)/06_htree.odb: $(TOP_BACKEND)/05_detail_place.odb $(call content,flow/backend_top/htree.tcl flow/backend_top/tree.tcl) \
		$(TOP_SLICE_VIEWS)/message_slice_slow.lib $(TOP_SLICE_VIEWS)/message_slice_fast.lib
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/06_htree.log flow/backend_top/htree.tcl

$(TOP_BACKEND)/07_hold.odb: $(TOP_BACKEND)/06_htree.odb $(call content,flow/backend_top/hold.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/07_hold.log flow/backend_top/hold.tcl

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
	$(TOP_BACKEND_ENV) FLOW_RESULTS=$(TOP_HOLD_ECO) FLOW_CORNER=fast $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/hold_eco.log \
		flow/backend/hold_eco.tcl
	cp $(TOP_HOLD_ECO)/08_route_hold.odb $@

# slew on the routed wires: a buffer halfway to each load pin over its Liberty limit
$(TOP_BACKEND)/09_route_slew.odb: $(TOP_BACKEND)/09_route_hold.odb $(call content,flow/backend_top/slew_eco.tcl flow/backend/eco_library.tcl)
	$(TOP_BACKEND_ENV) SLEW_ECO=find $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/slew_eco_find.log flow/backend_top/slew_eco.tcl
	$(TOP_BACKEND_ENV) SLEW_ECO=apply $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/slew_eco.log flow/backend_top/slew_eco.tcl

$(TOP_BACKEND)/final.odb: $(TOP_BACKEND)/09_route_slew.odb $(call content,flow/backend_top/final.tcl flow/backend_top/tree_layers.tcl)
	$(TOP_BACKEND_ENV) $(TOP_BACKEND_STAGE) -log $(TOP_BACKEND)/final.log flow/backend_top/final.tcl

# GDS: the cells' and the slice's layouts merged into the final DEF, with the LEF paths of the
# technology file counted from the DEF's folder
$(TOP_BACKEND)/final.gds: $(TOP_BACKEND)/final.odb $(TOP_SLICE_GDS)
	mkdir -p $(TOP_KLAYOUT)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP_KLAYOUT)/asap7.lyt \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(TOP_SLICE_VIEWS)/message_slice.lef \
		--reference-dir $(TOP_BACKEND)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=clownfish_gs \
		-rd in_def=$(TOP_BACKEND)/final.def \
		-rd in_files="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(TOP_KLAYOUT)/asap7.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BACKEND)/final_gds.log 2>&1 || \
		(tail -20 $(TOP_BACKEND)/final_gds.log; rm -f $@; false)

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

top-slice-tree-views: $(TOP_BACKEND)/slice_tree_views/message_slice_slow.lib
top-htree: $(TOP_BACKEND)/06_htree.odb
top-cts: $(TOP_BACKEND)/07_hold.odb
top-route: $(TOP_BACKEND)/09_route.odb
top-final: $(TOP_BACKEND)/final.odb $(TOP_BACKEND)/final.gds
top-backend: top-final
