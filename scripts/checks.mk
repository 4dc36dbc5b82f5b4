PYTHON ?= python3
CHECKS_BUILD := build/checks

# scan shift
SCAN_TOP ?= message_slice
SCAN_DB ?= build/flow/message_slice/05_detail_place.odb
SCAN_REPORT ?= build/flow/message_slice/scan_chains.txt
SCAN_MODELS ?= models/fakeregfile_128x64.v
SCAN_BREAK_CHAIN ?= 3
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py $(addprefix --db ,$(SCAN_DB)) --top $(SCAN_TOP) \
	$(addprefix --model ,$(SCAN_MODELS))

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

# the check must fail on a chain cut at one SI pin, on a flop whose SE pin is tied low and on a
# chain behind a clock gate that ignores scan_en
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
	@echo "check-scan-bad: every broken chain found"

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
