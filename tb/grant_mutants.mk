GRANT_MUTANT_BUILD ?= build/checks/grant_mutants
GRANT_MUTANTS ?= $(basename $(notdir $(wildcard tests/cases/grant_*.patch tests/cases/sweep_*.patch)))
GRANT_MUTANT_THREADS ?= 2
SWEEP_BENCH ?= tb/message_slice_sweep_tb.sv
# The bench's run task compiles to one very large function, which takes the compiler about 20 minutes with
# optimization and one minute without. Unoptimized runs are about five times slower, well inside the timeouts.
GRANT_MUTANT_OPT ?= -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

grant_mutant_sources = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(2)")); \
	print(" ".join(("$(1)/" + f) if f.startswith("rtl/") else f for f in d["files"] + $(3)))')

.PHONY: check-grant-mutants

# Hand-made mutants of the grant check and of the sweep's state write checks: each is applied to a
# copy of the rtl, and every run of the top-level bench and the slice's sweep bench is tried on it.
# A mutant is caught when some run does not end in BENCH PASS.
$(GRANT_MUTANT_BUILD)/%/verdict: tests/cases/%.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	$(call kit_cell_models,$(@D)/clock_gate_cell.v)
	verilator --binary --timing -j $(GRANT_MUTANT_THREADS) -Wno-fatal $(GRANT_MUTANT_OPT) --top-module clownfish_gs_tb -Mdir $(@D)/top \
		$(call grant_mutant_sources,$(@D),design.json,d["bench"]["files"]) $(wildcard models/*.v) $(@D)/clock_gate_cell.v \
		> $(@D)/build.log 2>&1
	verilator --binary --timing -j $(GRANT_MUTANT_THREADS) -Wno-fatal $(GRANT_MUTANT_OPT) --top-module message_slice_sweep_tb -Mdir $(@D)/sweep \
		$(call grant_mutant_sources,$(@D),designs/message_slice.json,[]) $(SWEEP_BENCH) $(wildcard models/*.v) \
		$(@D)/clock_gate_cell.v >> $(@D)/build.log 2>&1
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(@D)/runs
	@verdict=survived; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  timeout 120 $(@D)/top/Vclownfish_gs_tb $$plusargs +period_ns=1.12 > $(@D)/run$$index.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(@D)/run$$index.log | tail -1)" != "BENCH PASS" ]; then verdict="caught by $$plusargs"; break; fi; \
	done < $(@D)/runs; \
	if [ "$$verdict" = survived ]; then \
	  timeout 60 $(@D)/sweep/Vmessage_slice_sweep_tb +period_ns=1.12 > $(@D)/sweep.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(@D)/sweep.log | tail -1)" != "BENCH PASS" ]; then verdict="caught by the sweep bench"; fi; \
	fi; \
	echo "$*: $$verdict" | tee $@

check-grant-mutants: $(foreach mutant,$(GRANT_MUTANTS),$(GRANT_MUTANT_BUILD)/$(mutant)/verdict)
	@cat $^
	@! grep -q ': survived$$' $^
