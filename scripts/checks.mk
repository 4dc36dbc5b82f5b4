PYTHON ?= python3
CHECKS_BUILD := build/checks

# scan shift
SCAN_TOP ?= message_slice
SCAN_DB ?= build/flow/message_slice/05_detail_place.odb
SCAN_REPORT ?= build/flow/message_slice/scan_chains.txt
SCAN_MODELS ?= models/fakeregfile_128x64.v
SCAN_BREAK_CHAIN ?= 3
# the spare cells' flops stay off the chains (floorplan chapter, spare cells)
SCAN_SPARES = --spare 'spare_*'
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py $(addprefix --db ,$(SCAN_DB)) --top $(SCAN_TOP) \
	$(addprefix --model ,$(SCAN_MODELS)) $(SCAN_SPARES)

# four-state reset
RESET_X_DESIGNS ?= design.json designs/message_slice.json
RESET_X_NETLIST_DESIGN ?= designs/message_slice.json
RESET_X_DB ?=
RESET_X_NETLIST ?=
RESET_X_MODELS ?= models/fakeregfile_128x64.v
RESET_X_SIM = $(PYTHON) scripts/reset_x_sim.py $(addprefix --model ,$(RESET_X_MODELS))

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

check-scan:
	$(SCAN_SIM) --report $(SCAN_REPORT) --work $(CHECKS_BUILD)/scan

# the check must fail on a chain cut at one SI pin, on a flop whose SE pin is tied low, on a
# chain behind a clock gate that ignores scan_en and on a flop named as a spare that is on a chain
check-scan-bad:
	mkdir -p $(CHECKS_BUILD)
	@for pin in si se; do \
	  $(SCAN_SIM) --work $(CHECKS_BUILD)/scan_bad_$$pin --break $$pin --break-chain $(SCAN_BREAK_CHAIN) \
	    > $(CHECKS_BUILD)/scan_bad_$$pin.log 2>&1; status=$$?; \
	  cat $(CHECKS_BUILD)/scan_bad_$$pin.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL chain $(SCAN_BREAK_CHAIN):' $(CHECKS_BUILD)/scan_bad_$$pin.log; then \
	    echo "check-scan-bad: the $$pin break of chain $(SCAN_BREAK_CHAIN) was not found"; exit 1; \
	  fi; \
	done
	@$(PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_gated_clock.v --top scan_case_top \
	  --cycles 50 --work $(CHECKS_BUILD)/scan_bad_gate > $(CHECKS_BUILD)/scan_bad_gate.log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/scan_bad_gate.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL chain 0:' $(CHECKS_BUILD)/scan_bad_gate.log \
	    || ! grep -q '^pass chain 1:' $(CHECKS_BUILD)/scan_bad_gate.log; then \
	  echo "check-scan-bad: the gated clock of chain 0 was not found"; exit 1; \
	fi
	@$(PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_gated_clock.v --top scan_case_top \
	  --cycles 50 --spare 'f1' --work $(CHECKS_BUILD)/scan_bad_spare > $(CHECKS_BUILD)/scan_bad_spare.log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/scan_bad_spare.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL spare flop .*f1 is on a chain' $(CHECKS_BUILD)/scan_bad_spare.log; then \
	  echo "check-scan-bad: the spare flop on a chain was not found"; exit 1; \
	fi
	@echo "check-scan-bad: every broken chain and the spare on a chain found"

check-reset-x:
	@status=0; \
	for design in $(RESET_X_DESIGNS); do \
	  $(RESET_X_SIM) --design $$design --work $(CHECKS_BUILD)/reset_x/$$(basename $$design .json) || status=1; \
	done; \
	if [ -n "$(strip $(RESET_X_DB) $(RESET_X_NETLIST))" ]; then \
	  $(RESET_X_SIM) --design $(RESET_X_NETLIST_DESIGN) --source netlist $(addprefix --db ,$(RESET_X_DB)) \
	    $(addprefix --netlist ,$(RESET_X_NETLIST)) --work $(CHECKS_BUILD)/reset_x/netlist || status=1; \
	fi; \
	exit $$status

# the check must fail on a copy of the RTL in which crd_valid has lost its reset
check-reset-x-bad:
	rm -rf $(CHECKS_BUILD)/reset_x_bad
	mkdir -p $(CHECKS_BUILD)/reset_x_bad
	cp -r rtl $(CHECKS_BUILD)/reset_x_bad/
	patch -s -p1 -d $(CHECKS_BUILD)/reset_x_bad < tests/cases/reset_x_missing_reset.patch
	@$(RESET_X_SIM) --rtl-root $(CHECKS_BUILD)/reset_x_bad --work $(CHECKS_BUILD)/reset_x_bad/work \
	  > $(CHECKS_BUILD)/reset_x_bad/check.log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/reset_x_bad/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL crd_valid is x' $(CHECKS_BUILD)/reset_x_bad/check.log; then \
	  echo "check-reset-x-bad: the missing reset was not found"; exit 1; \
	fi
	@echo "check-reset-x-bad: the missing reset was found"

# flat timing and clock targets: both levels linked, one sta session for each mode and corner
CHECK_THREADS ?= 2
FLAT_TOP ?= build/backend/clownfish_gs
FLAT_SLICE ?= build/backend/message_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE)/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP)/final_slow.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP)/final_fast.spef
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE)/final.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE)/final.spef
FLAT_OUT ?= $(CHECKS_BUILD)/flat
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_SESSION = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_CASE="$(4)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

# A session that stops leaves no log behind, so a later check cannot read a half-written one.
$(FLAT_OUT)/%.log: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) \
		$(FLAT_SLICE_SPEF_slow) $(FLAT_SLICE_SPEF_fast) scripts/flat_timing.tcl \
		flow/clownfish_gs/func.sdc flow/clownfish_gs/shift.sdc
	mkdir -p $(FLAT_OUT)
	rm -f $@
	$(call FLAT_SESSION,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_OUT)/$*) > $@.partial 2>&1 \
	  || (tail -20 $@.partial; false)
	grep -q '^flat session complete' $@.partial
	mv $@.partial $@

# one line per figure, and a miss on any line fails; notes matching the third argument are shown too
FIGURES = (status=0; for log in $(1); do \
	  grep -q '^flat session complete' $$log || { echo "FAIL $$log: the session did not finish"; status=1; }; \
	  grep -E '^(pass|FAIL) +\S+ +\S+ +($(2)) |^note: ($(3))' $$log || { echo "FAIL $$log: no figure"; status=1; }; \
	  ! grep -qE '^FAIL +\S+ +\S+ +($(2)) ' $$log || status=1; \
	done; exit $$status)

.PHONY: check-flat-timing check-flat-timing-bad check-clock-targets check-clock-targets-bad

# sessions side by side, one thread each
FLAT_JOBS ?= 2
FLAT_LOGS = $(addprefix $(FLAT_OUT)/,$(addsuffix .log,$(1)))
FLAT_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) CHECK_THREADS=1 $(1)

check-flat-timing:
	@$(call FLAT_RUN,$(call FLAT_LOGS,$(FLAT_SESSIONS)))
	@$(call FIGURES,$(call FLAT_LOGS,$(FLAT_SESSIONS)),setup_wns|setup_tns|hold_wns|hold_tns|unannotated_loads,worst)

check-clock-targets:
	@$(call FLAT_RUN,$(call FLAT_LOGS,func_slow func_fast))
	@$(call FIGURES,$(call FLAT_LOGS,func_slow func_fast),insertion_delay|skew|tap_spread,[0-9]+ registers|u_slice)

# the check must fail on 1 ns of setup and 0.3 ns of hold uncertainty
check-flat-timing-bad:
	rm -rf $(FLAT_OUT)/bad_timing
	mkdir -p $(FLAT_OUT)/bad_timing
	$(call FLAT_SESSION,func,slow,$(FLAT_OUT)/bad_timing,tests/cases/flat_uncertainty.sdc) \
	  > $(FLAT_OUT)/bad_timing/session.log 2>&1 || (tail -20 $(FLAT_OUT)/bad_timing/session.log; false)
	@if $(call FIGURES,$(FLAT_OUT)/bad_timing/session.log,setup_wns|hold_wns); then \
	  echo "check-flat-timing-bad: the added uncertainty was not found"; exit 1; fi
	@grep -q '^FAIL.* setup_wns ' $(FLAT_OUT)/bad_timing/session.log && grep -q '^FAIL.* hold_wns ' $(FLAT_OUT)/bad_timing/session.log
	@echo "check-flat-timing-bad: setup and hold misses found"

# the check must fail when the buffer that drives one slice's clock pin is three times slower
check-clock-targets-bad:
	rm -rf $(FLAT_OUT)/bad_clock
	mkdir -p $(FLAT_OUT)/bad_clock
	$(call FLAT_SESSION,func,slow,$(FLAT_OUT)/bad_clock,tests/cases/clock_slow_tap.tcl) \
	  > $(FLAT_OUT)/bad_clock/session.log 2>&1 || (tail -20 $(FLAT_OUT)/bad_clock/session.log; false)
	@if $(call FIGURES,$(FLAT_OUT)/bad_clock/session.log,tap_spread); then \
	  echo "check-clock-targets-bad: the slow tap was not found"; exit 1; fi
	@echo "check-clock-targets-bad: the slow tap was found"

# scan shift at the top: both netlists, each chain traced through the slice that it passes
SCAN_TOP_NETLISTS ?= build/backend/clownfish_gs/final.v build/backend/message_slice/final.v
SCAN_TOP_REPORT ?= build/flow/clownfish_gs/scan_chains.txt
SCAN_TOP_BLOCK_REPORTS ?= message_slice=build/flow/message_slice/scan_chains.txt
SCAN_TOP_BREAK_CHAIN ?= 3
SCAN_TOP_SIM = $(PYTHON) scripts/scan_shift_sim.py $(addprefix --netlist ,$(SCAN_TOP_NETLISTS)) --top clownfish_gs \
	$(addprefix --model ,$(SCAN_MODELS)) --report $(SCAN_TOP_REPORT) \
	$(addprefix --block-report ,$(SCAN_TOP_BLOCK_REPORTS)) --jobs $(CHECK_THREADS) $(SCAN_SPARES)

.PHONY: check-scan-top check-scan-top-bad

check-scan-top:
	$(SCAN_TOP_SIM) --work $(CHECKS_BUILD)/scan_top

# SI or SE tied low in the middle of slice chain 3 cuts top chains 3, 11, 19 and 27, one in each slice
check-scan-top-bad:
	mkdir -p $(CHECKS_BUILD)
	@for pin in si se; do \
	  $(SCAN_TOP_SIM) --work $(CHECKS_BUILD)/scan_top_bad_$$pin --break $$pin --break-chain $(SCAN_TOP_BREAK_CHAIN) \
	    > $(CHECKS_BUILD)/scan_top_bad_$$pin.log 2>&1; status=$$?; \
	  grep -v '^pass chain' $(CHECKS_BUILD)/scan_top_bad_$$pin.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL chain $(SCAN_TOP_BREAK_CHAIN):' $(CHECKS_BUILD)/scan_top_bad_$$pin.log; then \
	    echo "check-scan-top-bad: the $$pin break of chain $(SCAN_TOP_BREAK_CHAIN) was not found"; exit 1; \
	  fi; \
	done
	@echo "check-scan-top-bad: both broken chains found"

# hold buffer and SLVT shares, slice utilization and the channels between slices, from each
# level's final database
SHARES_SLICE_DB ?= build/backend/message_slice/final.odb
SHARES_TOP_DB ?= build/backend/clownfish_gs/final.odb
SHARES_SESSION = SHARES_LEVEL=$(1) SHARES_DB=$(2) SHARES_CASE="$(3)" \
	openroad -threads 1 -exit -no_init -no_splash scripts/layout_shares.tcl > $(4) 2>&1
SHARES_LINES = grep -E '^(pass|FAIL|note|shares)' $(1) || tail -5 $(1)

.PHONY: check-shares check-shares-bad

check-shares:
	mkdir -p $(CHECKS_BUILD)/shares
	@status=0; \
	for entry in message_slice:$(SHARES_SLICE_DB) clownfish_gs:$(SHARES_TOP_DB); do \
	  level=$${entry%%:*}; log=$(CHECKS_BUILD)/shares/$$level.log; \
	  $(call SHARES_SESSION,$$level,$${entry#*:},,$$log) || status=1; \
	  $(call SHARES_LINES,$$log); \
	  grep -q "^shares: $$level PASS" $$log || status=1; \
	done; exit $$status

# the check must fail on hold buffers, SLVT cells and channels each over their limit at the top,
# and on the slice's utilization once the same hold buffers fill its core
check-shares-bad:
	mkdir -p $(CHECKS_BUILD)/shares
	@log=$(CHECKS_BUILD)/shares/bad.log; \
	if $(call SHARES_SESSION,clownfish_gs,$(SHARES_TOP_DB),tests/cases/share_overrun.tcl,$$log); then \
	  $(call SHARES_LINES,$$log); echo "check-shares-bad: the overrun passed"; exit 1; fi; \
	$(call SHARES_LINES,$$log); \
	for name in hold_buffer_area slvt_cells channel_east channel_west; do \
	  grep -qE "^FAIL +clownfish_gs +$$name " $$log || { echo "check-shares-bad: $$name was not found over its limit"; exit 1; }; \
	done
	@log=$(CHECKS_BUILD)/shares/bad_slice.log; \
	if $(call SHARES_SESSION,message_slice,$(SHARES_SLICE_DB),tests/cases/share_overrun.tcl,$$log); then \
	  $(call SHARES_LINES,$$log); echo "check-shares-bad: the slice's overrun passed"; exit 1; fi; \
	$(call SHARES_LINES,$$log); \
	grep -qE "^FAIL +message_slice +utilization " $$log || { echo "check-shares-bad: utilization was not found off its target"; exit 1; }
	@echo "check-shares-bad: every overrun found"

# the project's own checks on the final layout, for make signoff: each runs to its end,
# its figure lines are shown, and any miss fails the whole
SIGNOFF_CHECKS ?= check-scan check-scan-top check-reset-x check-flat-timing check-clock-targets check-shares
# the slice's own scan check reads its final database here, not the placed one
SIGNOFF_CHECK_VARS ?= SCAN_DB=$(FLAT_SLICE)/final.odb

.PHONY: check-signoff

check-signoff:
	mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(CHECKS_BUILD)/$$check.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SIGNOFF_CHECK_VARS) $$check > $$log 2>&1; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  grep -E '^(pass|FAIL) ' $$log | grep -v '^pass chain'; \
	  echo "$$result $$check (log $$log)"; \
	done; exit $$status
