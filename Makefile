.PHONY: all test test-function test-function-top test-function-slice test-flow test-early test-checks model signoff signoff-slice signoff-top

all: test

-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk
-include tb/list_checks.mk
-include tb/grant_mutants.mk
-include scripts/checks.mk
-include flow/backend/backend.mk
-include flow/backend_top/backend_top.mk
-include flow/handoff/handoff.mk
-include tb/intake_check.mk

CI_OUT := build/ci
SIGNOFF_CORES ?= 4

# the landing check: function at both levels, the slice through global placement,
# early constraint checks at both levels and the floorplan and scan targets
test: test-function test-flow test-early test-checks

# the two levels' function checks run side by side; coverage counts from the RTL freeze on
test-function: test-function-top test-function-slice

test-function-top:
	mkdir -p $(CI_OUT)
	signoff run signoff/clownfish_gs.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/clownfish_gs -j $(SIGNOFF_CORES)

test-function-slice:
	mkdir -p $(CI_OUT)
	signoff run signoff/message_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/message_slice -j $(SIGNOFF_CORES)

test-flow: ci-flow check-floorplan-fails

# Yosys writes the slice's default parameter on each black-box instance, which OpenSTA's reader
# rejects, so the top's early check reads a copy of the netlist without it.
test-early: slice-global-place top-synth
	signoff run signoff/message_slice.toml --early $(SLICE_BUILD)/04_global_place.odb --out $(CI_OUT)/message_slice.early -j $(SIGNOFF_CORES)
	perl -0pe 's/message_slice\s*#\(\s*\.RANK_DEPTH\([^)]*\)\s*\)/message_slice/g' $(TOP_SYNTH) > $(CI_OUT)/clownfish_gs_synth.v
	signoff run signoff/clownfish_gs.toml --early $(CI_OUT)/clownfish_gs_synth.v --out $(CI_OUT)/clownfish_gs.early -j $(SIGNOFF_CORES)

test-checks: slice-global-place
	$(MAKE) check-reset-x
	$(MAKE) check-intake-promise check-intake-promise-before

# both levels from the RTL to GDS, sign-off at each level, then the project's own checks. The levels
# are built by separate make runs, so that the top reads the slice's views as they now stand. The slice's sign-off runs beside the
# top's back end, which reads only the slice's views. Each level's hand-off views come before its
# sign-off, which compares them with the committed ones. The project's own checks read the flow's
# final files, not sign-off's, so they run beside the top's sign-off.
signoff:
	$(MAKE) slice-backend
	@status=0; \
	$(MAKE) handoff-slice-files || status=1; \
	$(MAKE) -k -j 2 signoff-slice top-backend || status=1; \
	$(MAKE) top-views handoff-top-files || status=1; \
	$(MAKE) -k -j 3 signoff-top check-signoff check-handoff || status=1; \
	exit $$status

# the release build runs with SIGNOFF_FLAGS="--release --record"
SIGNOFF_FLAGS ?=

signoff-slice:
	signoff run signoff/message_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/clownfish_gs.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
