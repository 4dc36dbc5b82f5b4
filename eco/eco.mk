ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_BENCH_BASE := $(ECO)/bench_on_base
ECO_PATCHES := eco/rtl.patch eco/bench.patch

.PHONY: eco-source eco-bench-base-source

# Release 1.4 is release 1.3's base with a metal-only change. rtl/ and tb/ stay release 1.3's, so that
# make rebuilds the base, and the change is made on a copy by the patches in eco/. The patched bench
# keeps the twelve runs: its registers run also takes the write-clear cases, all but the saturation,
# which eco/bench.mk runs.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	$(PYTHON) flow/backend/patched_design.py designs/message_slice.json $(1) > $(1)/message_slice.json
	$(PYTHON) flow/backend/patched_design.py design.json $(1) > $(1)/design.json.tmp
	mv $(1)/design.json.tmp $(1)/design.json
endef

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json designs/message_slice.json flow/backend/patched_design.py \
		$(wildcard rtl/*.sv tb/*.sv)
	$(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES))

# the new bench cases on release 1.3's RTL, which must fail them
$(ECO_BENCH_BASE)/design.json: eco/bench.patch design.json designs/message_slice.json flow/backend/patched_design.py \
		$(wildcard rtl/*.sv tb/*.sv)
	$(call eco_copy,$(ECO_BENCH_BASE),eco/bench.patch)

eco-source: $(ECO_SOURCE)/design.json
eco-bench-base-source: $(ECO_BENCH_BASE)/design.json

-include eco/bench.mk

# synthesis of the patched copy with each level's own set-up, for sign-off's equivalence check
ECO_ROOT := $(PROJECT_ROOT)/$(ECO)
ECO_THREADS ?= 8
eco_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"]))' $(1)))
eco_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_ROOT)/$(1)/orfs \
	NUM_CORES=$(ECO_THREADS) PROJECT_ROOT=$(PROJECT_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk
ECO_SLICE_SYNTH := $(ECO)/message_slice/orfs/results/asap7/message_slice/base/1_2_yosys.v
ECO_TOP_SYNTH := $(ECO)/clownfish_gs/orfs/results/asap7/clownfish_gs/base/1_2_yosys.v

$(ECO_SLICE_SYNTH): $(ECO_SOURCE)/design.json flow/message_slice/config.mk flow/message_slice/func.sdc flow/common/synth_memories.tcl
	rm -f $(dir $@)1_*
	$(call eco_synth,message_slice) SLICE_VERILOG_FILES="$(call eco_files,$(ECO_SOURCE)/message_slice.json)" $(PROJECT_ROOT)/$@

$(ECO_TOP_SYNTH): $(ECO_SOURCE)/design.json flow/clownfish_gs/config.mk flow/clownfish_gs/func.sdc flow/common/synth_memories.tcl
	rm -f $(dir $@)1_*
	$(call eco_synth,clownfish_gs) TOP_VERILOG_FILES="$(call eco_files,$(ECO_SOURCE)/design.json)" $(PROJECT_ROOT)/$@

eco-synth: $(ECO_SLICE_SYNTH) $(ECO_TOP_SYNTH)

# The metal-only change of each level on a copy of the base that make built, or of ECO_*_BASE. The
# copy has no rule behind it, so that the changed slice's views never start the top's base again. The
# change was written by eco/write_change.py from release 1.3's final netlist, and the stage stops on
# another base.
ECO_SLICE_BASE ?= $(BACKEND_SLICE)
ECO_TOP_BASE ?= $(TOP_BACKEND)
ECO_SLICE_COPY := $(ECO_ROOT)/message_slice/base
ECO_TOP_COPY := $(ECO_ROOT)/clownfish_gs/base
ECO_SLICE_DONE := $(ECO_ROOT)/message_slice/metal_eco
ECO_TOP_DONE := $(ECO_ROOT)/clownfish_gs/metal_eco

.PHONY: eco-synth eco-slice eco-top eco-slice-base eco-top-base eco-signoff-slice eco-signoff-top eco-wrong-base

define eco_base
	test -f $(1)/final.odb
	rm -rf $(2)
	mkdir -p $(2)
	cp $(addprefix $(1)/,final.odb final.v final.gds $(3)) $(2)/
	cp -r $(1)/views $(2)/
endef

eco-slice-base:
	$(call eco_base,$(ECO_SLICE_BASE),$(ECO_SLICE_COPY))

eco-top-base:
	$(call eco_base,$(ECO_TOP_BASE),$(ECO_TOP_COPY),06_htree.log)

# each change's worst slack through every pin that it connected, in both modes at both corners
eco_paths = for mode in func shift; do \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(2) ECO_MODE=$$mode $(3) FLOW_HOME=$(FLOW_HOME) openroad -threads 2 -exit -no_init \
		-log $(2)/eco_paths_$$mode.log flow/backend/eco_paths.tcl > /dev/null || exit 1; \
	grep '^eco paths:' $(2)/eco_paths_$$mode.log; done

# the routing masks that differ from the base's GDS, for the release notes
eco_masks = $(PYTHON_EXE) flow/handoff/changed_masks.py --threads $(ECO_THREADS) $(1)/final.gds $(2)/final.gds \
	> $(2)/masks.txt && cat $(2)/masks.txt

eco-slice: eco-slice-base
	$(MAKE) slice-metal-eco BACKEND_THREADS=$(ECO_THREADS) ECO_CHANGE=eco/message_slice.txt \
		SLICE_ECO_BASE=$(ECO_SLICE_COPY) SLICE_METAL_ECO=$(ECO_SLICE_DONE)
	$(call eco_paths,message_slice,$(ECO_SLICE_DONE))
	$(call eco_masks,$(ECO_SLICE_COPY),$(ECO_SLICE_DONE))

# the top's change on the changed slice's views and layout
eco-top: eco-top-base
	$(MAKE) top-metal-eco TOP_BACKEND_THREADS=$(ECO_THREADS) ECO_CHANGE=eco/clownfish_gs.txt \
		TOP_ECO_BASE=$(ECO_TOP_COPY) TOP_METAL_ECO=$(ECO_TOP_DONE) TOP_SLICE_VIEWS=$(ECO_SLICE_DONE)/views \
		TOP_SLICE_GDS=$(ECO_SLICE_DONE)/final.gds
	$(call eco_paths,clownfish_gs,$(ECO_TOP_DONE),SLICE_RESULTS=$(ECO_SLICE_DONE)/views)
	$(call eco_masks,$(ECO_TOP_COPY),$(ECO_TOP_DONE))

eco-signoff-slice: $(ECO_SOURCE)/design.json $(ECO_SLICE_SYNTH)
	signoff run signoff/message_slice_1_4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-signoff-top: $(ECO_SOURCE)/design.json $(ECO_TOP_SYNTH)
	signoff run signoff/clownfish_gs_1_4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the slice's change on a base whose netlist differs by one line must stop before the stage starts
ECO_WRONG_BASE := $(ECO)/wrong_base
eco-wrong-base:
	rm -rf $(ECO_WRONG_BASE)
	mkdir -p $(ECO_WRONG_BASE)
	test -f $(ECO_SLICE_BASE)/final.odb
	ln -s $(abspath $(ECO_SLICE_BASE))/final.odb $(ECO_WRONG_BASE)/final.odb
	sed '$$a // one more line' $(ECO_SLICE_BASE)/final.v > $(ECO_WRONG_BASE)/final.v
	! $(MAKE) slice-metal-eco ECO_CHANGE=eco/message_slice.txt SLICE_ECO_BASE=$(PROJECT_ROOT)/$(ECO_WRONG_BASE) \
		SLICE_METAL_ECO=$(PROJECT_ROOT)/$(ECO_WRONG_BASE)/metal_eco > $(ECO_WRONG_BASE)/stage.log 2>&1
	grep 'eco_change: eco/message_slice.txt was written for base netlist' $(ECO_WRONG_BASE)/stage.log
	test ! -e $(ECO_WRONG_BASE)/metal_eco

# the hand-off set of the changed levels; the H-tree's printed lines are the base's, which the change keeps
ECO_HANDOFF_VARS = HANDOFF=$(ECO_ROOT)/handoff HANDOFF_SLICE=$(ECO_SLICE_DONE) HANDOFF_TOP=$(ECO_TOP_DONE) \
	HANDOFF_HTREE_LOG=$(ECO_TOP_COPY)/06_htree.log

.PHONY: eco-handoff-slice-files eco-handoff-top-files eco-handoff-update eco-check-handoff eco-check-signoff

# each level's used spares, with their distances, and the spares left in each group, and its base
# comparison, beside the level's hand-off files
eco_spares = $(PYTHON) eco/spare_report.py $(2)/metal_eco.log $(ECO)/handoff/$(1)/$(1)_spare_cells.txt \
	> $(2)/spare_report.txt && cat $(2)/spare_report.txt && \
	cp $(2)/spare_report.txt $(2)/same_base.txt $(2)/masks.txt $(ECO)/handoff/$(1)/

eco-handoff-slice-files:
	$(MAKE) handoff-slice-files $(ECO_HANDOFF_VARS)
	$(call eco_spares,message_slice,$(ECO_SLICE_DONE))

eco-handoff-top-files:
	$(MAKE) handoff-top-files $(ECO_HANDOFF_VARS)
	$(call eco_spares,clownfish_gs,$(ECO_TOP_DONE))

eco-handoff-update:
	$(MAKE) handoff-update $(ECO_HANDOFF_VARS)

eco-check-handoff:
	$(MAKE) check-handoff $(ECO_HANDOFF_VARS)

# the project's own checks on the changed levels: the four-state reset on the patched copy's RTL and
# on both levels' changed netlists, the rest on the changed databases, netlists and parasitics
eco-check-signoff:
	$(MAKE) check-signoff CHECKS_BUILD=$(ECO)/checks FLAT_TOP=$(ECO_TOP_DONE) FLAT_SLICE=$(ECO_SLICE_DONE) \
		SCAN_TOP_NETLISTS="$(ECO_TOP_DONE)/final.v $(ECO_SLICE_DONE)/final.v" \
		SHARES_SLICE_DB=$(ECO_SLICE_DONE)/final.odb SHARES_TOP_DB=$(ECO_TOP_DONE)/final.odb \
		RESET_X_DESIGNS="$(ECO_SOURCE)/design.json $(ECO_SOURCE)/message_slice.json" \
		RESET_X_NETLIST_DESIGN=$(ECO_SOURCE)/message_slice.json RESET_X_NETLIST=$(ECO_SLICE_DONE)/final.v
	$(RESET_X_SIM) --design $(ECO_SOURCE)/design.json --source netlist --netlist $(ECO_TOP_DONE)/final.v \
		--netlist $(ECO_SLICE_DONE)/final.v --work $(ECO)/checks/reset_x/top_netlist

# CI: the release's sign-off configurations on the patched copy, function only
.PHONY: test-function-eco test-function-eco-top test-function-eco-slice

test-function-eco: test-function-eco-top test-function-eco-slice

test-function-eco-top: $(ECO_SOURCE)/design.json
	mkdir -p $(CI_OUT)
	signoff run signoff/clownfish_gs_1_4.toml --only lock,design,bench --out $(CI_OUT)/clownfish_gs_1_4 -j $(SIGNOFF_CORES)

test-function-eco-slice: $(ECO_SOURCE)/design.json
	mkdir -p $(CI_OUT)
	signoff run signoff/message_slice_1_4.toml --only lock,design,bench --out $(CI_OUT)/message_slice_1_4 -j $(SIGNOFF_CORES)

# Release 1.3's base as run 82 built it: each rebuilt layout and parasitics file of the base, with its
# dates set to a second of run 82's (2026-12-27, the level's last stages), has the checksum that
# run 82's record gives for its hand-off copy.
ECO_RUN82_SLICE := 2026-12-27T20:40:00 2026-12-27T21:00:00
ECO_RUN82_TOP := 2026-12-27T21:15:00 2026-12-27T21:40:00
.PHONY: eco-base-as-run82
eco-base-as-run82:
	$(PYTHON) flow/handoff/dated_match.py $(ECO_SLICE_BASE)/final.gds \
		6f9b2caaad46f2948ad1a7c5ed78e7ec4628f33dc15613b38d82e71cd9320ce0 $(ECO_RUN82_SLICE)
	$(PYTHON) flow/handoff/dated_match.py $(ECO_SLICE_BASE)/final.spef \
		0e1d815086e3a7d1d1cffb1d77a80932063f292fd025fb0ebc36f6c164c6b016 $(ECO_RUN82_SLICE)
	$(PYTHON) flow/handoff/dated_match.py $(ECO_TOP_BASE)/final.gds \
		1eb6f1c2194d2c2f1746ca8063e482660a0d6ed2d5209653098eece8e4d4f2dd $(ECO_RUN82_TOP)
	$(PYTHON) flow/handoff/dated_match.py $(ECO_TOP_BASE)/final_slow.spef \
		a969dc23ce661d421f590adf36aff348839089f24dfdefcf050925338bcfef5c $(ECO_RUN82_TOP)
	$(PYTHON) flow/handoff/dated_match.py $(ECO_TOP_BASE)/final_fast.spef \
		264b76975f3f1846e23575d2983d9a111cd9846bd6ab36dd0eb24a21c110b841 $(ECO_RUN82_TOP)
