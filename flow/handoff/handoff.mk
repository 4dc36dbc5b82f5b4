HANDOFF ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_SLICE ?= $(BACKEND_SLICE)
HANDOFF_TOP ?= $(TOP_BACKEND_RESULTS)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE)/views
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP)/views
HANDOFF_HTREE_LOG ?= $(HANDOFF_TOP)/06_htree.log
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 1
HANDOFF_STAGE = FLOW_HOME=$(FLOW_HOME) openroad -threads $(HANDOFF_THREADS) -exit -no_init
HANDOFF_CHECK = FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) $(PYTHON_EXE) flow/handoff/check_handoff.py

.PHONY: handoff handoff-files handoff-slice-files handoff-top-files handoff-update check-handoff check-handoff-fails \
	check-same-base-fails

# hand-off to chip integration: both levels built, then their files gathered from the build
handoff: slice-backend top-backend top-views
	$(MAKE) --no-print-directory handoff-files

# the hand-off set from whatever the build holds; the slice's part comes first, since the slice's
# sign-off compares its committed views with it before the top is built
handoff-files:
	$(MAKE) --no-print-directory handoff-slice-files
	$(MAKE) --no-print-directory handoff-top-files

# One level's part of the set: $(1) the level, $(2) its final build, $(3) its views, $(4) what its
# constraints' session needs besides. It copies the layout, netlist and parasitics without dates, the
# abstract and timing models, each marked with the script that wrote it, lists the spare cells, and
# writes the stand-alone constraints by mode and the port budgets, resolved on the final database.
define handoff_level
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	for spef in $(2)/final*.spef; do \
		cp $$spef $(HANDOFF)/$(1)/$$(basename $$spef | sed 's/^final/$(1)/'); done
	$(PYTHON) flow/handoff/no_dates.py $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1)*.spef
	sed '1i # written by flow/backend/views.tcl' $(3)/$(1).lef > $(HANDOFF)/$(1)/$(1).lef
	for corner in slow typical fast; do \
		sed '1i /* written by flow/backend/views.tcl */' $(3)/$(1)_$$corner.lib \
			> $(HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; done
	FLOW_LEVEL=$(1) HANDOFF_RESULTS=$(2) HANDOFF_OUT=$(HANDOFF)/$(1) \
		$(HANDOFF_STAGE) -log $(HANDOFF_WORK)/$(1)_spare_cells.log flow/handoff/spare_cells.tcl
	for mode in func shift; do \
		FLOW_LEVEL=$(1) FLOW_RESULTS=$(HANDOFF_WORK)/$(1) HANDOFF_RESULTS=$(2) $(4) \
			HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/$(1) \
			$(HANDOFF_STAGE) -log $(HANDOFF_WORK)/$(1)_$$mode.log flow/handoff/resolve_sdc.tcl || exit 1; done
endef

handoff-slice-files:
	$(call handoff_level,message_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_VIEWS))

handoff-top-files:
	$(call handoff_level,clownfish_gs,$(HANDOFF_TOP),$(HANDOFF_TOP_VIEWS),SLICE_RESULTS=$(HANDOFF_SLICE_VIEWS))
	mkdir -p $(HANDOFF)/clownfish_gs/htree

# the H-tree scripts, how to run them and what the last run printed
	cp flow/backend_top/htree.tcl flow/backend_top/tree.tcl flow/handoff/htree.rst $(HANDOFF)/clownfish_gs/htree/
	grep '^htree:' $(HANDOFF_HTREE_LOG) > $(HANDOFF)/clownfish_gs/htree/htree_printed.txt

# checksums and sizes of both levels for the release notes
	$(PYTHON) flow/handoff/checksums.py $(HANDOFF) | tee $(HANDOFF)/checksums.txt

# the text views that the release fixes, copied into the repository for commit
handoff-update:
	for level in message_slice clownfish_gs; do \
		mkdir -p handoff/$$level && \
		cp $(HANDOFF)/$$level/*.lef $(HANDOFF)/$$level/*.lib $(HANDOFF)/$$level/*.sdc handoff/$$level/ || exit 1; done

# read-back: every file present, the abstracts and layouts opened, the top linked on the slice's
# views, and every constraint file read against its netlist with nothing unmatched
check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF)

# the read-back must fail on constraints that name a port and a register that do not exist, and on
# a copy of the set with a pin off its edge, a timing model missing, a net without parasitics and
# the slice's cell emptied
check-handoff-fails:
	mkdir -p $(HANDOFF_WORK)
	! $(HANDOFF_CHECK) --sdc message_slice tests/cases/handoff_unmatched.sdc $(HANDOFF) > $(HANDOFF_WORK)/unmatched.txt 2>&1
	grep 'not found' $(HANDOFF_WORK)/unmatched.txt
	$(PYTHON_EXE) tests/cases/handoff_damaged.py $(HANDOFF) $(HANDOFF_WORK)/damaged
	! $(HANDOFF_CHECK) $(HANDOFF_WORK)/damaged > $(HANDOFF_WORK)/damaged.txt 2>&1
	grep 'pin clk is not on the west edge' $(HANDOFF_WORK)/damaged.txt
	grep 'missing message_slice/message_slice_typical.lib' $(HANDOFF_WORK)/damaged.txt
	grep 'loaded drivers have no parasitics' $(HANDOFF_WORK)/damaged.txt
	grep 'message_slice in clownfish_gs.gds is' $(HANDOFF_WORK)/damaged.txt

# The base comparison of a metal ECO (flow/handoff/same_base.py) must fail on a copy of a layout with
# one cell moved by a site and on one with a base shape moved; it runs on the slice's final GDS.
SAME_BASE_GDS ?= $(BACKEND_SLICE)/final.gds
SAME_BASE_BAD = $(BACKEND_BUILD)/same_base_bad
check-same-base-fails: $(SAME_BASE_GDS)
	mkdir -p $(SAME_BASE_BAD)
	$(PYTHON_EXE) tests/cases/same_base_damaged.py $< $(SAME_BASE_BAD)
	! $(PYTHON_EXE) flow/handoff/same_base.py $< $(SAME_BASE_BAD)/moved_cell.gds > $(SAME_BASE_BAD)/moved_cell.txt
	grep 'reference -' $(SAME_BASE_BAD)/moved_cell.txt
	grep 'DIFFER   7/0' $(SAME_BASE_BAD)/moved_cell.txt
	! $(PYTHON_EXE) flow/handoff/same_base.py $< $(SAME_BASE_BAD)/changed_shape.gds > $(SAME_BASE_BAD)/changed_shape.txt
	grep 'DIFFER   19/0' $(SAME_BASE_BAD)/changed_shape.txt
	grep -c '^DIFFER' $(SAME_BASE_BAD)/changed_shape.txt | grep -qx 1
	@echo "check-same-base-fails: the base comparison rejects the moved cell and the moved base shape"
