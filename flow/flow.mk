PROJECT_ROOT := $(CURDIR)
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
ORFS_WORK := $(FLOW_BUILD)/orfs
NUM_CORES ?= 8
PYTHON ?= python3

# A stage follows its inputs' content, not their dates: each input has a checksum stamp that is
# rewritten only when the checksum changes, and the stages depend on the stamps.
STAMPS := $(FLOW_BUILD)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(patsubst $(PROJECT_ROOT)/%,%,$(1))))
$(STAMPS)/%.sha1: %
	@mkdir -p $(dir $@)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

# the platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

design_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(1)))
SLICE_VERILOG_FILES ?= $(call design_files,designs/message_slice.json)
TOP_VERILOG_FILES ?= $(call design_files,design.json)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	PROJECT_ROOT=$(PROJECT_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE)"
STAGE = FLOW_HOME=$(FLOW_HOME) openroad -threads $(NUM_CORES) -exit -no_init

SLICE_BUILD := $(FLOW_BUILD)/message_slice
SLICE_SYNTH := $(ORFS_WORK)/results/asap7/message_slice/base/1_2_yosys.v
SLICE_ENV = FLOW_LEVEL=message_slice FLOW_RESULTS=$(SLICE_BUILD) FLOW_NETLIST=$(SLICE_SYNTH)

TOP_BUILD := $(FLOW_BUILD)/clownfish_gs
TOP_SYNTH := $(ORFS_WORK)/results/asap7/clownfish_gs/base/1_2_yosys.v
# The slice as the top sees it: the routed slice's views once they exist, else the placed slice's
# abstract. Sign-off compares the slice's LEF in the top's layout with the routed slice's, so a top
# for release is floorplanned on the routed views.
ROUTED_SLICE_VIEWS := $(PROJECT_ROOT)/build/backend/message_slice/views
TOP_SLICE_VIEWS ?= $(if $(wildcard $(ROUTED_SLICE_VIEWS)/message_slice.lef),$(ROUTED_SLICE_VIEWS),$(SLICE_BUILD))
TOP_ENV = FLOW_LEVEL=clownfish_gs FLOW_RESULTS=$(TOP_BUILD) FLOW_NETLIST=$(TOP_SYNTH) SLICE_RESULTS=$(TOP_SLICE_VIEWS)


.PHONY: ci-checks-fail slice-abstract slice-synth slice-floorplan slice-pdn slice-spare-cells slice-scan slice-global-place slice-place slice-flow \
	top-synth top-floorplan top-pdn top-spare-cells top-scan top-global-place top-place top-flow \
	ci-flow check-floorplan check-floorplan-fails flow-early clean-flow

# message_slice

# ORFS follows only the Verilog, libraries and SDC, so its synthesis results go first
$(SLICE_SYNTH): $(call content,$(SLICE_VERILOG_FILES) flow/message_slice/config.mk flow/message_slice/func.sdc flow/common/synth_memories.tcl)
	rm -f $(dir $(SLICE_SYNTH))1_*
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/message_slice/config.mk SLICE_VERILOG_FILES="$(SLICE_VERILOG_FILES)" $(SLICE_SYNTH)

slice-synth: $(SLICE_SYNTH)

$(SLICE_BUILD)/01_floorplan.odb: $(SLICE_SYNTH) $(call content,flow/message_slice/floorplan.tcl flow/message_slice/settings.tcl flow/message_slice/func.sdc)
	mkdir -p $(SLICE_BUILD)
	$(SLICE_ENV) $(STAGE) -log $(SLICE_BUILD)/01_floorplan.log flow/message_slice/floorplan.tcl

$(SLICE_BUILD)/02_pdn.odb: $(SLICE_BUILD)/01_floorplan.odb $(call content,flow/message_slice/pdn.tcl)
	$(SLICE_ENV) $(STAGE) -log $(SLICE_BUILD)/02_pdn.log flow/message_slice/pdn.tcl

$(SLICE_BUILD)/02_spare_cells.odb: $(SLICE_BUILD)/02_pdn.odb $(call content,flow/common/spare_cells.tcl flow/common/spare_settings.tcl flow/message_slice/settings.tcl)
	$(SLICE_ENV) $(STAGE) -log $(SLICE_BUILD)/02_spare_cells.log flow/common/spare_cells.tcl

$(SLICE_BUILD)/03_scan.odb: $(SLICE_BUILD)/02_spare_cells.odb $(call content,flow/common/scan_swap.tcl)
	$(SLICE_ENV) $(STAGE) -log $(SLICE_BUILD)/03_scan.log flow/common/scan_swap.tcl

$(SLICE_BUILD)/04_global_place.odb: $(SLICE_BUILD)/03_scan.odb $(call content,flow/common/global_place.tcl flow/common/scan_stitch.tcl)
	$(SLICE_ENV) $(STAGE) -log $(SLICE_BUILD)/04_global_place.log flow/common/global_place.tcl

$(SLICE_BUILD)/05_detail_place.odb: $(SLICE_BUILD)/04_global_place.odb $(call content,flow/common/detail_place.tcl flow/common/port_buffers.tcl)
	$(SLICE_ENV) $(STAGE) -log $(SLICE_BUILD)/05_detail_place.log flow/common/detail_place.tcl

slice-floorplan: $(SLICE_BUILD)/01_floorplan.odb
slice-pdn: $(SLICE_BUILD)/02_pdn.odb
slice-spare-cells: $(SLICE_BUILD)/02_spare_cells.odb
slice-scan: $(SLICE_BUILD)/03_scan.odb
slice-global-place: $(SLICE_BUILD)/04_global_place.odb
slice-place: $(SLICE_BUILD)/05_detail_place.odb
slice-flow: slice-synth slice-place

# CI: the slice through global placement, held to its constraints, macros, supplies, floorplan and scan targets
ci-flow: slice-global-place
	$(SLICE_ENV) FLOW_STAGE=04_global_place FLOW_MODE=func $(STAGE) -log $(SLICE_BUILD)/ci_func.log flow/common/ci_checks.tcl
	$(SLICE_ENV) FLOW_STAGE=04_global_place FLOW_MODE=shift $(STAGE) -log $(SLICE_BUILD)/ci_shift.log flow/common/ci_checks.tcl
	CHECK_LEVEL=message_slice CHECK_DB=$(SLICE_BUILD)/04_global_place.odb CHECK_UNLEGALIZED=1 openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: slice-place
	CHECK_LEVEL=message_slice CHECK_DB=$(SLICE_BUILD)/05_detail_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# the check must fail on a database with a turned macro, a pin on the wrong edge, a spare cell's input
# off its tie net and a spare cell missing
check-floorplan-fails: slice-global-place
	mkdir -p $(FLOW_BUILD)/cases
	CASE_IN=$(SLICE_BUILD)/04_global_place.odb CASE_OUT=$(FLOW_BUILD)/cases/floorplan_bad.odb \
		openroad -exit -no_init tests/cases/floorplan_bad.tcl
	! CHECK_LEVEL=message_slice CHECK_DB=$(FLOW_BUILD)/cases/floorplan_bad.odb CHECK_UNLEGALIZED=1 openroad -exit -no_init \
		scripts/check_floorplan.tcl > $(FLOW_BUILD)/cases/floorplan_bad.txt 2>&1
	grep 'spare cell pin spare_1_1_nand2_0/A is not on a spare tie net' $(FLOW_BUILD)/cases/floorplan_bad.txt
	grep '191 spare cells, the plan has 192' $(FLOW_BUILD)/cases/floorplan_bad.txt

# abstract of the placed slice for the top: LEF and one timing model a corner, each in its own session
$(SLICE_BUILD)/message_slice.lef: $(SLICE_BUILD)/05_detail_place.odb $(call content,flow/common/abstract.tcl)
	$(SLICE_ENV) FLOW_STAGE=05_detail_place FLOW_CORNER=slow $(STAGE) -log $(SLICE_BUILD)/abstract_slow.log flow/common/abstract.tcl
	$(SLICE_ENV) FLOW_STAGE=05_detail_place FLOW_CORNER=typical $(STAGE) -log $(SLICE_BUILD)/abstract_typical.log flow/common/abstract.tcl
	$(SLICE_ENV) FLOW_STAGE=05_detail_place FLOW_CORNER=fast $(STAGE) -log $(SLICE_BUILD)/abstract_fast.log flow/common/abstract.tcl

slice-abstract: $(SLICE_BUILD)/message_slice.lef

# clownfish_gs, with the slices placed from their abstract

$(TOP_SYNTH): $(call content,$(TOP_VERILOG_FILES) flow/clownfish_gs/config.mk flow/clownfish_gs/func.sdc flow/common/synth_memories.tcl)
	rm -f $(dir $(TOP_SYNTH))1_*
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/clownfish_gs/config.mk TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" $(TOP_SYNTH)

top-synth: $(TOP_SYNTH)

# On the routed slice's views, the floorplan follows their content. The placed slice's abstract is
# made when missing and otherwise taken as it stands, so that a newer abstract does not replace the
# top; slice-abstract renews it.
TOP_SLICE_INPUTS = $(if $(filter $(ROUTED_SLICE_VIEWS),$(TOP_SLICE_VIEWS)), \
	$(call content,$(addprefix $(TOP_SLICE_VIEWS)/message_slice,.lef _slow.lib _typical.lib _fast.lib)), \
	| $(SLICE_BUILD)/message_slice.lef)
$(TOP_BUILD)/01_floorplan.odb: $(TOP_SYNTH) $(call content,flow/clownfish_gs/floorplan.tcl flow/clownfish_gs/settings.tcl flow/clownfish_gs/func.sdc) \
		$(TOP_SLICE_INPUTS)
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(STAGE) -log $(TOP_BUILD)/01_floorplan.log flow/clownfish_gs/floorplan.tcl

$(TOP_BUILD)/02_pdn.odb: $(TOP_BUILD)/01_floorplan.odb $(call content,flow/clownfish_gs/pdn.tcl)
	$(TOP_ENV) $(STAGE) -log $(TOP_BUILD)/02_pdn.log flow/clownfish_gs/pdn.tcl

$(TOP_BUILD)/02_spare_cells.odb: $(TOP_BUILD)/02_pdn.odb $(call content,flow/common/spare_cells.tcl flow/common/spare_settings.tcl flow/clownfish_gs/settings.tcl)
	$(TOP_ENV) $(STAGE) -log $(TOP_BUILD)/02_spare_cells.log flow/common/spare_cells.tcl

$(TOP_BUILD)/03_scan.odb: $(TOP_BUILD)/02_spare_cells.odb $(call content,flow/common/scan_swap.tcl)
	$(TOP_ENV) $(STAGE) -log $(TOP_BUILD)/03_scan.log flow/common/scan_swap.tcl

$(TOP_BUILD)/04_global_place.odb: $(TOP_BUILD)/03_scan.odb $(call content,flow/common/global_place.tcl flow/common/scan_stitch.tcl)
	$(TOP_ENV) $(STAGE) -log $(TOP_BUILD)/04_global_place.log flow/common/global_place.tcl

$(TOP_BUILD)/05_detail_place.odb: $(TOP_BUILD)/04_global_place.odb $(call content,flow/common/detail_place.tcl flow/common/port_buffers.tcl)
	$(TOP_ENV) $(STAGE) -log $(TOP_BUILD)/05_detail_place.log flow/common/detail_place.tcl

top-floorplan: $(TOP_BUILD)/01_floorplan.odb
top-pdn: $(TOP_BUILD)/02_pdn.odb
top-spare-cells: $(TOP_BUILD)/02_spare_cells.odb
top-scan: $(TOP_BUILD)/03_scan.odb
top-global-place: $(TOP_BUILD)/04_global_place.odb
top-place: $(TOP_BUILD)/05_detail_place.odb
top-flow: top-synth top-place

# the CI checks must fail on an SDC with a pattern that matches nothing and unconstrained inputs
ci-checks-fail: slice-global-place
	! $(SLICE_ENV) FLOW_STAGE=04_global_place FLOW_MODE=func FLOW_SDC=tests/cases/func_unconstrained.sdc \
		$(STAGE) -log $(SLICE_BUILD)/ci_case.log flow/common/ci_checks.tcl

# sign-off's early checks (constraints and taps) on each level's placed database
flow-early: slice-place top-place
	signoff run signoff/message_slice.toml -j $(NUM_CORES) --out build/flow/signoff/message_slice.early --early $(SLICE_BUILD)/05_detail_place.odb
	signoff run signoff/clownfish_gs.toml -j $(NUM_CORES) --out build/flow/signoff/clownfish_gs.early --early $(TOP_BUILD)/05_detail_place.odb

clean-flow:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD) $(FLOW_BUILD)/cases $(FLOW_BUILD)/signoff
