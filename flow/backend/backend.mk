BACKEND_THREADS ?= 8
BACKEND_BUILD := $(PROJECT_ROOT)/build/backend
BACKEND_SLICE := $(BACKEND_BUILD)/message_slice
BACKEND_ENV = FLOW_LEVEL=message_slice FLOW_RESULTS=$(BACKEND_SLICE) FLOW_NETLIST=$(SLICE_SYNTH)
BACKEND_STAGE = FLOW_HOME=$(FLOW_HOME) openroad -threads $(BACKEND_THREADS) -exit -no_init

.PHONY: slice-cts slice-route slice-final slice-views slice-backend slice-metal-eco top-views

# message_slice back end, from the placed database of the slice's flow

$(BACKEND_SLICE)/05_detail_place.odb: $(SLICE_BUILD)/05_detail_place.odb
	mkdir -p $(BACKEND_SLICE)
	cp $< $@

$(BACKEND_SLICE)/06_cts_tree.odb: $(BACKEND_SLICE)/05_detail_place.odb $(call content,flow/backend/cts.tcl flow/backend/reports.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/06_cts.log flow/backend/cts.tcl

$(BACKEND_SLICE)/06_cts_func.odb: $(BACKEND_SLICE)/06_cts_tree.odb $(call content,flow/backend/cts_repair.tcl flow/backend/area_recovery.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/06_cts_repair.log flow/backend/cts_repair.tcl

# shift-mode hold with the fast corner alone, as the routed hold ECO and sign-off time it
$(BACKEND_SLICE)/06_cts.odb: $(BACKEND_SLICE)/06_cts_func.odb $(call content,flow/backend/cts_repair_shift.tcl flow/message_slice/shift.sdc)
	$(BACKEND_ENV) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(BACKEND_SLICE)/06_cts_shift.log flow/backend/cts_repair_shift.tcl

$(BACKEND_SLICE)/07_global_route_setup.odb: $(BACKEND_SLICE)/06_cts.odb $(call content,flow/backend/global_route.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/07_global_route.log flow/backend/global_route.tcl

# shift-mode hold on the global routes, with the fast corner alone as in the routed hold ECO
$(BACKEND_SLICE)/07_global_route.odb: $(BACKEND_SLICE)/07_global_route_setup.odb $(call content,flow/backend/global_route_hold.tcl)
	$(BACKEND_ENV) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(BACKEND_SLICE)/07_global_route_hold.log flow/backend/global_route_hold.tcl

$(BACKEND_SLICE)/08_route.odb: $(BACKEND_SLICE)/07_global_route.odb $(call content,flow/backend/detail_route.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/08_route.log flow/backend/detail_route.tcl

# An ECO stage $(1) whose route lists the pins that it lost in $(2) (eco_reroute in
# eco_library.tcl), run up to three times while each failed run adds a pin; a list older than the
# stage's input $(3) is from an earlier build. The log $(4) of each failed run is kept.
define eco_attempts
	if [ -f $(2) ] && [ $(2) -ot $(3) ]; then rm $(2); fi; \
	for attempt in 1 2 3; do \
		before=$$(cat $(2) 2>/dev/null | wc -l); \
		if $(1); then exit 0; fi; \
		cp $(4) $(4).failed_$$attempt; \
		after=$$(cat $(2) 2>/dev/null | wc -l); \
		if [ $$after -le $$before ]; then exit 1; fi; \
		echo "eco stage: run $$attempt lost the access to $$(tail -1 $(2)), so it runs again"; \
	done; exit 1
endef

# threshold swaps on the routed database, for the setup that extraction shows
$(BACKEND_SLICE)/08_route_eco.odb: $(BACKEND_SLICE)/08_route.odb $(call content,flow/backend/eco.tcl flow/backend/eco_common.tcl flow/backend/eco_apply.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/eco.log flow/backend/eco.tcl
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/eco_apply.log flow/backend/eco_apply.tcl

# delay cells on the routed database where the shift mode's extracted hold is short, timed with the
# fast corner alone
$(BACKEND_SLICE)/08_route_hold.odb: $(BACKEND_SLICE)/08_route_eco.odb $(call content,flow/backend/hold_eco.tcl flow/backend/eco_library.tcl)
	$(call eco_attempts,$(BACKEND_ENV) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(BACKEND_SLICE)/hold_eco.log flow/backend/hold_eco.tcl,$(BACKEND_SLICE)/hold_eco_access.txt,$<,$(BACKEND_SLICE)/hold_eco.log)

$(BACKEND_SLICE)/final.odb: $(BACKEND_SLICE)/08_route_hold.odb $(call content,flow/backend/final.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/final.log flow/backend/final.tcl

# GDS of the final DEF in folder $(1) for design $(2): the cells' layouts and the GDS files $(4) merged
# into it, with the LEF paths of the technology file, which also reads the LEF files $(3), counted from
# the DEF's folder; cells matching $(5) may stay empty
define layout_gds
	mkdir -p $(1)/klayout
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(1)/klayout/asap7.lyt \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(3) \
		--reference-dir $(1)
	GDS_ALLOW_EMPTY='$(5)' klayout -zz -rd design_name=$(2) \
		-rd in_def=$(1)/final.def \
		-rd in_files="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(4)" \
		-rd seal_file="" \
		-rd out_file=$(1)/final.gds \
		-rd tech_file=$(1)/klayout/asap7.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/final_gds.log 2>&1 || \
		(tail -20 $(1)/final_gds.log; rm -f $(1)/final.gds; false)
endef

slice_gds = $(call layout_gds,$(1),message_slice,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef,,fake.*)

# abstract and one timing model a corner of the final database in folder $(2), each in a session of
# its own; $(1) is the level's environment
define level_views
	$(1) FLOW_RESULTS=$(2) FLOW_CORNER=slow $(BACKEND_STAGE) -log $(2)/views_slow.log flow/backend/views.tcl
	$(1) FLOW_RESULTS=$(2) FLOW_CORNER=typical $(BACKEND_STAGE) -log $(2)/views_typical.log flow/backend/views.tcl
	$(1) FLOW_RESULTS=$(2) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(2)/views_fast.log flow/backend/views.tcl
endef

$(BACKEND_SLICE)/final.gds: $(BACKEND_SLICE)/final.odb
	$(call slice_gds,$(BACKEND_SLICE))

# abstract for the top
$(BACKEND_SLICE)/views/message_slice.lef: $(BACKEND_SLICE)/final.odb $(call content,flow/backend/views.tcl)
	$(call level_views,$(BACKEND_ENV),$(BACKEND_SLICE))

# Metal-only ECO of a level's final database in a folder of its own: $(1) the level's environment,
# $(2) the folder, $(3) the final database, $(4) the OpenROAD command, $(5) the level's final stage,
# which then writes the database, DEF, netlist and parasitics from the ECO's database.
define metal_eco
	test -n "$(ECO_CHANGE)" && ls $(ECO_CHANGE) > /dev/null
	$(PYTHON) flow/backend/eco_change.py base $(dir $(3))final.v $(ECO_CHANGE)
	rm -rf $(2)
	mkdir -p $(2)
	cp $(3) $(2)/metal_eco_base.odb
	cat $(ECO_CHANGE) > $(2)/change.txt
	$(1) FLOW_RESULTS=$(2) $(4) -log $(2)/metal_eco.log flow/backend/metal_eco.tcl
	$(1) FLOW_RESULTS=$(2) FINAL_STAGE=metal_eco $(4) -log $(2)/final.log $(5)
endef

# the slice's metal ECO: make slice-metal-eco ECO_CHANGE="FILE ...", on the final build or on
# SLICE_ECO_BASE; the files of the change are read one after the other
SLICE_ECO_BASE ?= $(BACKEND_SLICE)
SLICE_METAL_ECO ?= $(SLICE_ECO_BASE)/metal_eco
METAL_ECO_SCRIPTS = flow/backend/metal_eco.tcl flow/backend/eco_library.tcl

$(SLICE_METAL_ECO)/final.odb: $(SLICE_ECO_BASE)/final.odb $(call content,$(ECO_CHANGE) $(METAL_ECO_SCRIPTS) flow/backend/final.tcl)
	$(call metal_eco,$(BACKEND_ENV),$(SLICE_METAL_ECO),$<,$(BACKEND_STAGE),flow/backend/final.tcl)

$(SLICE_METAL_ECO)/final.gds: $(SLICE_METAL_ECO)/final.odb
	$(call slice_gds,$(SLICE_METAL_ECO))

$(SLICE_METAL_ECO)/views/message_slice.lef: $(SLICE_METAL_ECO)/final.odb $(call content,flow/backend/views.tcl)
	$(call level_views,$(BACKEND_ENV),$(SLICE_METAL_ECO))

# the base layers and cells in the GDS, and the abstract, must equal the base's
slice-metal-eco: $(SLICE_METAL_ECO)/final.gds $(SLICE_METAL_ECO)/views/message_slice.lef $(SLICE_ECO_BASE)/final.gds \
		$(SLICE_ECO_BASE)/views/message_slice.lef
	$(PYTHON_EXE) flow/handoff/same_base.py --threads $(BACKEND_THREADS) $(SLICE_ECO_BASE)/final.gds $< \
		> $(SLICE_METAL_ECO)/same_base.txt; status=$$?; cat $(SLICE_METAL_ECO)/same_base.txt; exit $$status
	diff $(SLICE_ECO_BASE)/views/message_slice.lef $(SLICE_METAL_ECO)/views/message_slice.lef

slice-cts: $(BACKEND_SLICE)/06_cts.odb
slice-route: $(BACKEND_SLICE)/08_route.odb
slice-final: $(BACKEND_SLICE)/final.odb $(BACKEND_SLICE)/final.gds
slice-views: $(BACKEND_SLICE)/views/message_slice.lef
slice-backend: slice-final slice-views

# views of the routed top for integration, written by the same stage as the slice's
TOP_BACKEND_RESULTS := $(PROJECT_ROOT)/build/backend/clownfish_gs
TOP_VIEWS_ENV = FLOW_LEVEL=clownfish_gs SLICE_RESULTS=$(BACKEND_SLICE)/views

$(TOP_BACKEND_RESULTS)/views/clownfish_gs.lef: $(TOP_BACKEND_RESULTS)/final.odb $(call content,flow/backend/views.tcl)
	$(call level_views,$(TOP_VIEWS_ENV),$(TOP_BACKEND_RESULTS))

top-views: $(TOP_BACKEND_RESULTS)/views/clownfish_gs.lef
