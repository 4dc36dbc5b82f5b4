ECO_BENCH := $(ECO)/bench
ECO_BASE_BUILD := $(ECO)/bench_base
ECO_BENCH_JOBS ?= 4
ECO_RUN_SECONDS ?= 900

# the cases of the counter_clear run, each of which release 1.3 must fail alone
ECO_CLEAR_CASES := traffic event ring_reset core_reset saturated

eco_bench_sources = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(1))

define eco_bench_build
	rm -rf $(1)
	mkdir -p $(1)
	$(call kit_cell_models,$(1)/clock_gate_cell.v)
	verilator --binary --timing -j 4 -Wno-fatal $(TB_OPT) --top-module clownfish_gs_tb -Mdir $(1) \
		$(2) $(wildcard models/*.v) $(1)/clock_gate_cell.v > $(1)/build.log 2>&1
endef

# Each line of $(1)/runs is run with the core clock period appended, ECO_BENCH_JOBS at a time, into a log
# named after its plusargs.
define eco_bench_runs
	tr -d '\r' < $(1)/runs | xargs -P $(ECO_BENCH_JOBS) -I RUN sh -c \
		'name=$$(echo RUN | tr -d + | tr " " ,); timeout $(ECO_RUN_SECONDS) $(1)/Vclownfish_gs_tb RUN +period_ns=1.12 > $(1)/run.$$name.log 2>&1; true'
endef

.PHONY: eco-bench eco-bench-base

$(ECO_BENCH)/Vclownfish_gs_tb: $(ECO_SOURCE)/design.json
	$(call eco_bench_build,$(ECO_BENCH),$(call eco_bench_sources,$(ECO_SOURCE)/design.json))

$(ECO_BASE_BUILD)/Vclownfish_gs_tb: $(ECO_BENCH_BASE)/design.json
	$(call eco_bench_build,$(ECO_BASE_BUILD),$(call eco_bench_sources,$(ECO_BENCH_BASE)/design.json))

# every run of the patched copy's design file, and the saturation case, must pass
eco-bench: $(ECO_BENCH)/Vclownfish_gs_tb
	@rm -f $(ECO_BENCH)/run.*.log
	@$(PYTHON) -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(ECO_SOURCE)/design.json > $(ECO_BENCH)/runs
	@grep -v '^#' eco/bench_runs.txt | grep . | sed 's/$$/ +case=saturated/' >> $(ECO_BENCH)/runs
	@$(call eco_bench_runs,$(ECO_BENCH))
	@status=0; \
	while read -r plusargs; do \
		log=$(ECO_BENCH)/run.$$(echo $$plusargs | tr -d + | tr " " ,).log; \
		grep -E "^FIGURE|^run " $$log; \
		if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "PASS $$plusargs"; \
		else \
			grep "BENCH FAIL" $$log | head -5; echo "FAIL $$plusargs"; status=1; \
		fi; \
	done < $(ECO_BENCH)/runs; \
	exit $$status

# each case of the new runs alone on release 1.3's RTL, where it must fail
eco-bench-base: $(ECO_BASE_BUILD)/Vclownfish_gs_tb
	@rm -f $(ECO_BASE_BUILD)/run.*.log
	@grep -v '^#' eco/bench_runs.txt | grep . | while read -r plusargs; do \
		for case in $(ECO_CLEAR_CASES); do echo "$$plusargs +case=$$case"; done; \
	done > $(ECO_BASE_BUILD)/runs
	@$(call eco_bench_runs,$(ECO_BASE_BUILD))
	@status=0; \
	while read -r plusargs; do \
		log=$(ECO_BASE_BUILD)/run.$$(echo $$plusargs | tr -d + | tr " " ,).log; \
		if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
			echo "PASSED ON RELEASE 1.3 $$plusargs"; status=1; \
		elif grep -q "BENCH FAIL cycle" $$log; then \
			echo "FAILS ON RELEASE 1.3 $$plusargs"; grep "BENCH FAIL cycle" $$log | head -4; grep -v '^- ' $$log | tail -1; \
		else \
			echo "NO CHECK FAILED $$plusargs"; tail -3 $$log; status=1; \
		fi; \
	done < $(ECO_BASE_BUILD)/runs; \
	exit $$status

# Hand-made mutants of the write-clear logic and the revision, each applied to a copy of the patched
# RTL: the registers run first, then the other runs and the saturation case, until one does not end in
# BENCH PASS. A mutant that every run passes survives, and the target fails.
ECO_MUTANT_BUILD := $(ECO)/mutants
ECO_MUTANTS := $(basename $(notdir $(wildcard eco/mutants/*.patch)))

$(ECO_MUTANT_BUILD)/%/verdict: eco/mutants/%.patch $(ECO_SOURCE)/design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(@D)/
	patch -s -p1 -d $(@D) < $<
	$(PYTHON) flow/backend/patched_design.py design.json $(@D) > $(@D)/design.json
	$(call eco_bench_build,$(@D)/bench,$(subst $(ECO_SOURCE)/,$(@D)/,$(call eco_bench_sources,$(ECO_SOURCE)/design.json)))
	@(echo "+test=registers +seed=9"; \
	  $(PYTHON) -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "registers" not in p]' \
	    $(@D)/design.json; \
	  grep -v '^#' eco/bench_runs.txt | grep . | sed 's/$$/ +case=saturated/') > $(@D)/runs
	@verdict=survived; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  timeout $(ECO_RUN_SECONDS) $(@D)/bench/Vclownfish_gs_tb $$plusargs +period_ns=1.12 > $(@D)/run$$index.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(@D)/run$$index.log | tail -1)" != "BENCH PASS" ]; then \
	    verdict="caught by $$plusargs: $$(grep -m1 'BENCH FAIL' $(@D)/run$$index.log)"; break; fi; \
	done < $(@D)/runs; \
	echo "$*: $$verdict" | tee $@

.PHONY: eco-clear-mutants
eco-clear-mutants: $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_BUILD)/$(mutant)/verdict)
	@cat $^
	@! grep -q ': survived$$' $^
