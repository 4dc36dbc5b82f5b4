PYTHON ?= python3
INTAKE_BUILD := build/tb/intake
INTAKE_BEFORE := build/tb/intake_before
INTAKE_BENCH := tb/message_slice_intake_tb.sv
INTAKE_RUNS := "+case=nack" "+case=done" "+case=mixed" "+case=random +seed=1" "+case=random +seed=2" "+case=random +seed=3"

.PHONY: check-intake-promise check-intake-promise-before

# the slice's files from designs/message_slice.json, taken from the rtl folder $(1)
intake_sources = $(shell $(PYTHON) -c 'import json; \
	print(" ".join(f.replace("rtl/", "$(1)/", 1) for f in json.load(open("designs/message_slice.json"))["files"]))')

intake_build = $(call kit_cell_models,$(2)/clock_gate_cell.v) && \
	verilator --binary --timing -j 4 -Wno-fatal --top-module message_slice_intake_tb -Mdir $(2)/obj \
		$(call intake_sources,$(1)) $(wildcard models/*.v) $(2)/clock_gate_cell.v $(INTAKE_BENCH) \
		> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

# leaves the failed runs' names in $$failed
intake_runs = failed=""; \
	for run in $(INTAKE_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  timeout 60 $(1)/obj/Vmessage_slice_intake_tb $$run +period_ns=1.12 > $(1)/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(1)/$$name.log | tail -1); \
	  grep '^case ' $(1)/$$name.log; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then \
	    echo "PASS $$run"; \
	  else \
	    grep 'BENCH FAIL' $(1)/$$name.log | head -4; \
	    echo "FAIL $$run"; \
	    failed="$$failed $$name"; \
	  fi; \
	done

$(INTAKE_BUILD)/obj/Vmessage_slice_intake_tb: designs/message_slice.json $(wildcard rtl/*.sv) $(wildcard models/*.v) $(INTAKE_BENCH)
	mkdir -p $(INTAKE_BUILD)
	$(call intake_build,rtl,$(INTAKE_BUILD))

check-intake-promise: $(INTAKE_BUILD)/obj/Vmessage_slice_intake_tb
	@$(call intake_runs,$(INTAKE_BUILD)); \
	test -z "$$failed"

# the same runs on a copy of the rtl with intake_ready's threshold set back to 10 free entries,
# where the nack case must fail
check-intake-promise-before: designs/message_slice.json $(wildcard rtl/*.sv) $(wildcard models/*.v) $(INTAKE_BENCH)
	rm -rf $(INTAKE_BEFORE)
	mkdir -p $(INTAKE_BEFORE)
	cp -r rtl $(INTAKE_BEFORE)/
	sed -i 's/^\(  localparam int ReadyFree = \)11;$$/\110;/' $(INTAKE_BEFORE)/rtl/slice_output.sv
	@diff rtl/slice_output.sv $(INTAKE_BEFORE)/rtl/slice_output.sv | grep '^[<>]' > $(INTAKE_BEFORE)/change.txt; \
	printf '< %s\n> %s\n' '  localparam int ReadyFree = 11;' '  localparam int ReadyFree = 10;' | \
	  cmp -s - $(INTAKE_BEFORE)/change.txt || { echo "the sed did not change exactly the ReadyFree line"; exit 1; }
	diff -rq -x slice_output.sv rtl $(INTAKE_BEFORE)/rtl
	$(call intake_build,$(INTAKE_BEFORE)/rtl,$(INTAKE_BEFORE))
	@$(call intake_runs,$(INTAKE_BEFORE)); \
	echo "failed with ReadyFree at 10:$${failed:- none}"; \
	case "$$failed " in \
	  *" case=nack "*) echo "the NACK case catches the defect" ;; \
	  *) echo "the NACK case passes with ReadyFree at 10"; exit 1 ;; \
	esac
