PYTHON ?= python3
TB_BUILD := build/tb/bench
TB_BINARY := $(TB_BUILD)/Vclownfish_gs_tb
# the run task compiles to one very large function: about 20 minutes with optimization, one minute without
TB_OPT ?= -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

bench_field = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("design.json")); print(" ".join($(1)))')
TB_SOURCES = $(call bench_field,d["files"] + d["bench"]["files"])

.PHONY: bench bench-build

bench-build: $(TB_BINARY)

# The kit cells that the RTL instantiates (the clock gate and the revision's tie cells) need models.
# Sign-off supplies its own, so these are written under build/ only.
kit_cell_models = printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	'  reg enable_latch;' \
	'  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' \
	'  assign GCLK = CLK & enable_latch;' 'endmodule' \
	'module TIEHIx1_ASAP7_75t_L (output H);' '  assign H = 1'"'"'b1;' 'endmodule' \
	'module TIELOx1_ASAP7_75t_L (output L);' '  assign L = 1'"'"'b0;' 'endmodule' > $(1)

TB_CELLS := $(TB_BUILD)/clock_gate_cell.v

$(TB_CELLS):
	mkdir -p $(TB_BUILD)
	$(call kit_cell_models,$@)

$(TB_BINARY): design.json $(TB_CELLS) $(wildcard rtl/*.sv) $(wildcard models/*.v) $(wildcard tb/*.sv)
	verilator --binary --timing -j 4 -Wno-fatal $(TB_OPT) --top-module clownfish_gs_tb -Mdir $(TB_BUILD) \
		$(TB_SOURCES) $(wildcard models/*.v) $(TB_CELLS)

# every run of design.json, each with the core clock period appended
bench: $(TB_BINARY)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
		$(TB_BINARY) $$plusargs +period_ns=1.12 > $(TB_BUILD)/run.log 2>&1; \
		grep -E "^FIGURE|^run " $(TB_BUILD)/run.log; \
		if [ "$$(grep -v '^- ' $(TB_BUILD)/run.log | tail -1)" != "BENCH PASS" ]; then \
			grep "BENCH FAIL" $(TB_BUILD)/run.log | head -5; echo "FAIL $$plusargs"; exit 1; \
		fi; \
		echo "PASS $$plusargs"; \
	done
