METAL_TRIAL := build/metal_trial
METAL_TRIAL_ROOT := $(PROJECT_ROOT)/$(METAL_TRIAL)
METAL_TRIAL_THREADS ?= 3
METAL_TRIAL_CHECKS ?= lock,design,bench,rtl,equiv,structure,frozen,placement,routing,antenna,drc,lvs,slack

# the routed bases of the trial, with spare cells; the top's base names the slice views it was built on
METAL_TRIAL_SLICE_BASE ?= build/backend/message_slice
METAL_TRIAL_TOP_BASE ?= build/backend/clownfish_gs
METAL_TRIAL_TOP_SLICE ?= build/backend/message_slice
METAL_TRIAL_REVISION ?= 4

.PHONY: metal-trial metal-trial-slice metal-trial-top metal-trial-slice-sources metal-trial-top-sources \
	metal-trial-slice-synth metal-trial-top-synth metal-trial-slice-base metal-trial-top-base \
	metal-trial-slice-eco metal-trial-top-eco metal-trial-slice-signoff metal-trial-top-signoff

# A metal-only ECO tried at each level before the base is frozen. The RTL change is a patch in
# tests/cases/ that is applied to a copy of rtl/ and tb/ under $(METAL_TRIAL), and the copy is
# synthesized again for sign-off's equivalence check. The netlist change in tests/cases/ is made on a
# copy of the level's routed base by the metal ECO stage, and sign-off's checks that apply to a metal
# change run on the result with its own configuration and out folder.
metal-trial: metal-trial-slice metal-trial-top

metal-trial-slice:
	$(MAKE) metal-trial-slice-base metal-trial-slice-eco metal-trial-slice-signoff

metal-trial-top:
	$(MAKE) metal-trial-top-base metal-trial-top-eco metal-trial-top-signoff

# patched copy of rtl/ and tb/ in folder $(1) by patch $(2), with the design file $(3) moved onto it
define metal_trial_sources
	rm -rf $(1)/rtl $(1)/tb $(1)/design.json
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	patch -s -p1 -d $(1) < $(2)
	$(PYTHON) flow/backend/patched_design.py $(3) $(1) > $(1)/design.json.tmp
	mv $(1)/design.json.tmp $(1)/design.json
endef

$(METAL_TRIAL)/message_slice/design.json: tests/cases/metal_trial_slice.patch designs/message_slice.json flow/backend/patched_design.py \
		$(wildcard rtl/*.sv tb/*.sv)
	$(call metal_trial_sources,$(METAL_TRIAL)/message_slice,$<,designs/message_slice.json)

$(METAL_TRIAL)/clownfish_gs/design.json: tests/cases/metal_trial_top.patch design.json flow/backend/patched_design.py \
		$(wildcard rtl/*.sv tb/*.sv)
	$(call metal_trial_sources,$(METAL_TRIAL)/clownfish_gs,$<,design.json)

metal-trial-slice-sources: $(METAL_TRIAL)/message_slice/design.json
metal-trial-top-sources: $(METAL_TRIAL)/clownfish_gs/design.json

# synthesis of the patched copy with the level's own set-up, in a work folder of its own
metal_trial_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
metal_trial_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(METAL_TRIAL_ROOT)/$(1)/orfs \
	NUM_CORES=$(METAL_TRIAL_THREADS) PROJECT_ROOT=$(PROJECT_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk
METAL_TRIAL_SLICE_SYNTH := $(METAL_TRIAL)/message_slice/orfs/results/asap7/message_slice/base/1_2_yosys.v
METAL_TRIAL_TOP_SYNTH := $(METAL_TRIAL)/clownfish_gs/orfs/results/asap7/clownfish_gs/base/1_2_yosys.v

$(METAL_TRIAL_SLICE_SYNTH): $(METAL_TRIAL)/message_slice/design.json flow/message_slice/config.mk flow/message_slice/func.sdc \
		flow/common/synth_memories.tcl
	rm -f $(dir $@)1_*
	$(call metal_trial_synth,message_slice) \
		SLICE_VERILOG_FILES="$(call metal_trial_files,$(METAL_TRIAL)/message_slice/design.json)" $(PROJECT_ROOT)/$@

$(METAL_TRIAL_TOP_SYNTH): $(METAL_TRIAL)/clownfish_gs/design.json flow/clownfish_gs/config.mk flow/clownfish_gs/func.sdc \
		flow/common/synth_memories.tcl
	rm -f $(dir $@)1_*
	$(call metal_trial_synth,clownfish_gs) \
		TOP_VERILOG_FILES="$(call metal_trial_files,$(METAL_TRIAL)/clownfish_gs/design.json)" $(PROJECT_ROOT)/$@

metal-trial-slice-synth: $(METAL_TRIAL_SLICE_SYNTH)
metal-trial-top-synth: $(METAL_TRIAL_TOP_SYNTH)

# The base is copied once, with its GDS, netlist and views, and a new base needs metal-trial-*-base
# again. No rule builds it here, so that a stale date never starts a route.
metal-trial-slice-base:
	test -f $(METAL_TRIAL_SLICE_BASE)/final.odb
	rm -rf $(METAL_TRIAL)/message_slice/base
	mkdir -p $(METAL_TRIAL)/message_slice/base
	cp $(addprefix $(METAL_TRIAL_SLICE_BASE)/,final.odb final.v final.gds) $(METAL_TRIAL)/message_slice/base/
	cp -r $(METAL_TRIAL_SLICE_BASE)/views $(METAL_TRIAL)/message_slice/base/

metal-trial-top-base:
	test -f $(METAL_TRIAL_TOP_BASE)/final.odb
	rm -rf $(METAL_TRIAL)/clownfish_gs/base $(METAL_TRIAL)/clownfish_gs/slice
	mkdir -p $(METAL_TRIAL)/clownfish_gs/base $(METAL_TRIAL)/clownfish_gs/slice
	cp $(addprefix $(METAL_TRIAL_TOP_BASE)/,final.odb final.v final.gds) $(METAL_TRIAL)/clownfish_gs/base/
	cp -r $(METAL_TRIAL_TOP_BASE)/views $(METAL_TRIAL)/clownfish_gs/base/
	cp -r $(METAL_TRIAL_TOP_SLICE)/views $(METAL_TRIAL_TOP_SLICE)/final.gds $(METAL_TRIAL)/clownfish_gs/slice/

# the metal ECO stage on the copy: database, GDS and views in metal_eco/, the base comparison and, at
# the slice, the abstract against the base's
metal-trial-slice-eco:
	$(MAKE) slice-metal-eco BACKEND_THREADS=$(METAL_TRIAL_THREADS) ECO_CHANGE=tests/cases/metal_trial_slice.txt \
		SLICE_ECO_BASE=$(METAL_TRIAL_ROOT)/message_slice/base SLICE_METAL_ECO=$(METAL_TRIAL_ROOT)/message_slice/metal_eco

# the top's change and the revision field's, written from the base's netlist
METAL_TRIAL_TOP_ECO = $(MAKE) TOP_BACKEND_THREADS=$(METAL_TRIAL_THREADS) TOP_ECO_BASE=$(METAL_TRIAL_ROOT)/clownfish_gs/base \
	TOP_METAL_ECO=$(METAL_TRIAL_ROOT)/clownfish_gs/metal_eco TOP_SLICE_VIEWS=$(METAL_TRIAL_ROOT)/clownfish_gs/slice/views \
	TOP_SLICE_GDS=$(METAL_TRIAL_ROOT)/clownfish_gs/slice/final.gds
metal-trial-top-eco:
	$(METAL_TRIAL_TOP_ECO) top-revision-change REVISION=$(METAL_TRIAL_REVISION) \
		REVISION_LOW='u_spine_registers.u_revision.g_bit[{bit}].u_low' \
		REVISION_HIGH='u_spine_registers.u_revision.g_bit[{bit}].u_high'
	$(METAL_TRIAL_TOP_ECO) top-metal-eco \
		ECO_CHANGE="tests/cases/metal_trial_top.txt $(METAL_TRIAL)/clownfish_gs/base/revision_change.txt"

metal-trial-slice-signoff: $(METAL_TRIAL)/message_slice/design.json $(METAL_TRIAL_SLICE_SYNTH)
	test -f $(METAL_TRIAL)/message_slice/metal_eco/final.gds
	signoff run signoff/message_slice_metal_trial.toml --only $(METAL_TRIAL_CHECKS) \
		--out $(METAL_TRIAL)/message_slice/signoff -j $(SIGNOFF_CORES)

metal-trial-top-signoff: $(METAL_TRIAL)/clownfish_gs/design.json $(METAL_TRIAL_TOP_SYNTH)
	test -f $(METAL_TRIAL)/clownfish_gs/metal_eco/final.gds
	signoff run signoff/clownfish_gs_metal_trial.toml --only $(METAL_TRIAL_CHECKS) \
		--out $(METAL_TRIAL)/clownfish_gs/signoff -j $(SIGNOFF_CORES)
