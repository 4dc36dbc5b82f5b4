PYTHON ?= python3
LIST_BUILD ?= build/checks/list
LIST_THREADS ?= 2
LIST_RUN ?= +test=list +seed=3
LIST_PATCH ?= tests/cases/rank_list_duplicate_slot.patch

# both copies start from random register and memory contents, as the gate-level runs do
LIST_START ?= +verilator+rand+reset+2 +verilator+seed+1

list_sources = $(shell $(PYTHON) -c 'import json; d=json.load(open("design.json")); \
	print(" ".join(("$(1)/" + f) if f.startswith("rtl/") else f for f in d["files"] + d["bench"]["files"]))')

.PHONY: check-list-assertions check-list-assertions-bad

# copy of the rtl, patched when a patch is given, built with the bench into its own folder
define LIST_COPY
rm -rf $(LIST_BUILD)/$(1)
mkdir -p $(LIST_BUILD)/$(1)
cp -r rtl $(LIST_BUILD)/$(1)/
$(if $(2),patch -s -p1 -d $(LIST_BUILD)/$(1) < $(2))
$(call kit_cell_models,$(LIST_BUILD)/$(1)/clock_gate_cell.v)
verilator --binary --timing -j $(LIST_THREADS) -Wno-fatal --x-initial unique --x-assign unique \
	--output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
	--top-module clownfish_gs_tb -Mdir $(LIST_BUILD)/$(1)/obj \
	$(call list_sources,$(LIST_BUILD)/$(1)) $(wildcard models/*.v) $(LIST_BUILD)/$(1)/clock_gate_cell.v \
	> $(LIST_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(LIST_BUILD)/$(1)/build.log; false)
endef

LIST_BENCH = $(LIST_BUILD)/$(1)/obj/Vclownfish_gs_tb $(LIST_RUN) +period_ns=1.12 $(LIST_START) \
	> $(LIST_BUILD)/$(1)/run.log 2>&1

check-list-assertions:
	$(call LIST_COPY,good,)
	@$(call LIST_BENCH,good); status=$$?; \
	grep -E 'Assertion failed|BENCH FAIL|^FIGURE' $(LIST_BUILD)/good/run.log | head -5; \
	if [ $$status -ne 0 ] || grep -q 'Assertion failed' $(LIST_BUILD)/good/run.log \
	    || [ "$$(grep -v '^- ' $(LIST_BUILD)/good/run.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "check-list-assertions: $(LIST_RUN) failed on the unchanged list"; exit 1; \
	fi
	@echo "check-list-assertions: $(LIST_RUN) passed from a random start"

# the duplicate check must stop the run when a reinserted message keeps its old entry
check-list-assertions-bad:
	$(call LIST_COPY,bad,$(LIST_PATCH))
	@line=$$(grep -n 'entry_slot\[i\] != entry_slot\[j\]' $(LIST_BUILD)/bad/rtl/rank_list.sv | cut -d: -f1); \
	$(call LIST_BENCH,bad); status=$$?; \
	grep -E 'Assertion failed|BENCH FAIL' $(LIST_BUILD)/bad/run.log | head -5; \
	if [ -z "$$line" ] || [ $$status -eq 0 ] \
	    || ! grep -qE "rank_list\.sv:$$line: Assertion failed in clownfish_gs_tb\.dut\.u_slice[0-3]\.u_rank_list" \
	      $(LIST_BUILD)/bad/run.log; then \
	  echo "check-list-assertions-bad: the duplicate slot was not found"; exit 1; \
	fi; \
	echo "check-list-assertions-bad: the duplicate slot was found at rank_list.sv:$$line"
