BACKEND_THREADS ?= 8
BACKEND_BUILD := $(PROJECT_ROOT)/build/backend
BACKEND_SLICE := $(BACKEND_BUILD)/message_slice
BACKEND_ENV = FLOW_LEVEL=message_slice FLOW_RESULTS=$(BACKEND_SLICE) FLOW_NETLIST=$(SLICE_SYNTH)
BACKEND_STAGE = FLOW_HOME=$(FLOW_HOME) openroad -threads $(BACKEND_THREADS) -exit -no_init
BACKEND_KLAYOUT = $(BACKEND_SLICE)/klayout

.PHONY: slice-cts slice-route slice-final slice-views slice-backend top-views

# message_slice back end, from the placed database of the slice's flow

$(BACKEND_SLICE)/05_detail_place.odb: $(SLICE_BUILD)/05_detail_place.odb
	mkdir -p $(BACKEND_SLICE)
	cp $< $@

$(BACKEND_SLICE)/06_cts_tree.odb: $(BACKEND_SLICE)/05_detail_place.odb $(call content,flow/backend/cts.tcl flow/backend/reports.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/06_cts.log flow/backend/cts.tcl

$(BACKEND_SLICE)/06_cts_func.odb: $(BACKEND_SLICE)/06_cts_tree.odb $(call content,flow/backend/cts_repair.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/06_cts_repair.log flow/backend/cts_repair.tcl

$(BACKEND_SLICE)/06_cts.odb: $(BACKEND_SLICE)/06_cts_func.odb $(call content,flow/backend/cts_repair_shift.tcl flow/message_slice/shift.sdc)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/06_cts_shift.log flow/backend/cts_repair_shift.tcl

$(BACKEND_SLICE)/07_global_route.odb: $(BACKEND_SLICE)/06_cts.odb $(call content,flow/backend/global_route.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/07_global_route.log flow/backend/global_route.tcl

$(BACKEND_SLICE)/08_route.odb: $(BACKEND_SLICE)/07_global_route.odb $(call content,flow/backend/detail_route.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/08_route.log flow/backend/detail_route.tcl

# threshold swaps on the routed database, for the setup that extraction shows
$(BACKEND_SLICE)/08_route_eco.odb: $(BACKEND_SLICE)/08_route.odb $(call content,flow/backend/eco.tcl flow/backend/eco_common.tcl flow/backend/eco_apply.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/eco.log flow/backend/eco.tcl
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/eco_apply.log flow/backend/eco_apply.tcl

# delay cells on the routed database where the shift mode's extracted hold is short, timed with the
# fast corner alone
$(BACKEND_SLICE)/08_route_hold.odb: $(BACKEND_SLICE)/08_route_eco.odb $(call content,flow/backend/hold_eco.tcl flow/backend/eco_library.tcl)
	$(BACKEND_ENV) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(BACKEND_SLICE)/hold_eco.log flow/backend/hold_eco.tcl

# area recovery on the routed database: cells with a wide extracted setup margin to a smaller size
$(BACKEND_SLICE)/08_route_area.odb: $(BACKEND_SLICE)/08_route_hold.odb $(call content,flow/backend/area_eco.tcl)
	$(BACKEND_ENV) AREA_ECO=extract $(BACKEND_STAGE) -log $(BACKEND_SLICE)/area_eco_extract.log flow/backend/area_eco.tcl
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/area_eco.log flow/backend/area_eco.tcl

$(BACKEND_SLICE)/final.odb: $(BACKEND_SLICE)/08_route_area.odb $(call content,flow/backend/final.tcl)
	$(BACKEND_ENV) $(BACKEND_STAGE) -log $(BACKEND_SLICE)/final.log flow/backend/final.tcl

# GDS: the cells' layouts merged into the final DEF, with the LEF paths of the technology file
# counted from the DEF's folder
$(BACKEND_SLICE)/final.gds: $(BACKEND_SLICE)/final.odb
	mkdir -p $(BACKEND_KLAYOUT)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(BACKEND_KLAYOUT)/asap7.lyt \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		--reference-dir $(BACKEND_SLICE)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=message_slice \
		-rd in_def=$(BACKEND_SLICE)/final.def \
		-rd in_files="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(BACKEND_KLAYOUT)/asap7.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_SLICE)/final_gds.log 2>&1 || \
		(tail -20 $(BACKEND_SLICE)/final_gds.log; rm -f $@; false)

# abstract for the top: LEF, and one timing model a corner, each in a session of its own
$(BACKEND_SLICE)/views/message_slice.lef: $(BACKEND_SLICE)/final.odb $(call content,flow/backend/views.tcl)
	$(BACKEND_ENV) FLOW_CORNER=slow $(BACKEND_STAGE) -log $(BACKEND_SLICE)/views_slow.log flow/backend/views.tcl
	$(BACKEND_ENV) FLOW_CORNER=typical $(BACKEND_STAGE) -log $(BACKEND_SLICE)/views_typical.log flow/backend/views.tcl
	$(BACKEND_ENV) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(BACKEND_SLICE)/views_fast.log flow/backend/views.tcl

slice-cts: $(BACKEND_SLICE)/06_cts.odb
slice-route: $(BACKEND_SLICE)/08_route.odb
slice-final: $(BACKEND_SLICE)/final.odb $(BACKEND_SLICE)/final.gds
slice-views: $(BACKEND_SLICE)/views/message_slice.lef
slice-backend: slice-final slice-views

# views of the routed top for integration, written by the same stage as the slice's
TOP_BACKEND_RESULTS := $(PROJECT_ROOT)/build/backend/clownfish_gs
TOP_VIEWS_ENV = FLOW_LEVEL=clownfish_gs FLOW_RESULTS=$(TOP_BACKEND_RESULTS) SLICE_RESULTS=$(BACKEND_SLICE)/views

$(TOP_BACKEND_RESULTS)/views/clownfish_gs.lef: $(TOP_BACKEND_RESULTS)/final.odb $(call content,flow/backend/views.tcl)
	$(TOP_VIEWS_ENV) FLOW_CORNER=slow $(BACKEND_STAGE) -log $(TOP_BACKEND_RESULTS)/views_slow.log flow/backend/views.tcl
	$(TOP_VIEWS_ENV) FLOW_CORNER=typical $(BACKEND_STAGE) -log $(TOP_BACKEND_RESULTS)/views_typical.log flow/backend/views.tcl
	$(TOP_VIEWS_ENV) FLOW_CORNER=fast $(BACKEND_STAGE) -log $(TOP_BACKEND_RESULTS)/views_fast.log flow/backend/views.tcl

top-views: $(TOP_BACKEND_RESULTS)/views/clownfish_gs.lef
