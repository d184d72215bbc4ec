# SCAN CHAIN VIEWS
# The scan DEF and the chain file come from the chain report of scan stitching
# and the final database. Both are hashed here but never made from here, so
# that asking for the views can not start the flow.
SCAN_BUILD    = build/scan
SCAN_DEF      = $(BUILD)/views/megrim_tag_scan.def
SCAN_CHAINS   = $(BUILD)/views/megrim_tag.chains
SCAN_INPUTS   = flow/scan_views.tcl flow/common.tcl $(BUILD)/settings.tcl \
	$(REPORTS)/scan_chains.txt $(BUILD)/final.odb
SCAN_VIEW_NETLIST  = $(HANDOFF)/megrim_tag.v
SCAN_OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 4

.PHONY: scan-views scan-readback scan-selftest

scan-views: $(SCAN_DEF) $(SCAN_CHAINS)

$(SCAN_BUILD)/views.sum: FORCE
	@mkdir -p $(SCAN_BUILD)
	@sha256sum $(SCAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_DEF): $(SCAN_BUILD)/views.sum
	$(SCAN_OPENROAD) flow/scan_views.tcl 2>&1 | tee $(SCAN_BUILD)/views.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(SCAN_DEF) && test -s $(SCAN_CHAINS)

$(SCAN_CHAINS): $(SCAN_DEF)
	test -s $@

# READ-BACK
# The views are traced against the hand-off netlist where they are written.
# Once they are in the hand-off folder, the folder alone is the argument.
scan-readback: $(SCAN_DEF) $(SCAN_CHAINS)
	python3 scripts/handoff_scan.py $(BUILD)/views --netlist $(SCAN_VIEW_NETLIST) 2>&1 \
	  | tee $(SCAN_BUILD)/readback.log; test $${PIPESTATUS[0]} -eq 0

# SELF-TEST
# The read-back on broken copies of the views and the netlist, and the
# generator on a broken copy of the chain report. Each of them must fail.
scan-selftest: $(SCAN_DEF) $(SCAN_CHAINS)
	scripts/scan_handoff_selftest.sh $(SCAN_VIEW_NETLIST) $(BUILD)/views $(BUILD) $(SCAN_BUILD)/selftest 2>&1 \
	  | tee $(SCAN_BUILD)/selftest.log; test $${PIPESTATUS[0]} -eq 0
