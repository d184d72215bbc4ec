.PHONY: views-shift lib-compare liberty-selftest

# SHIFT-MODE VIEWS
# Written like the functional views, from the shift SDC, one corner per
# session.
views-shift: $(BUILD)/views/megrim_tag_shift_ss.lib $(BUILD)/views/megrim_tag_shift_ff.lib

$(BUILD)/views_ss.sum $(BUILD)/views_ff.sum: flow/liberty_view.py
$(BUILD)/views_shift_ss.sum $(BUILD)/views_shift_ff.sum: flow/views.tcl flow/liberty_view.py $(COMMON) \
	constraints/megrim_tag_shift.sdc $(BUILD)/final.odb

$(BUILD)/views/megrim_tag_shift_ss.lib $(BUILD)/views/megrim_tag_shift_ff.lib: $(BUILD)/views/megrim_tag_shift_%.lib: \
		$(BUILD)/views_shift_%.sum $(BUILD)/views/megrim_tag_%.spef
	MODE=shift CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_shift_$*.log; test $${PIPESTATUS[0]} -eq 0

# MODEL AGAINST NETLIST
# Each mode and corner is timed twice, on the netlist with its SPEF and on the
# model alone, in the same context. The tolerance is the 8 ps hold
# uncertainty the block was closed with, so that a model error within it
# stays inside that margin.
LIBERTY_OUT       = build/liberty
LIBERTY_TOLERANCE = 8
LIBERTY_VIEWS     = $(addprefix $(BUILD)/views/megrim_tag_,ss.lib ff.lib shift_ss.lib shift_ff.lib)

lib-compare: $(LIBERTY_VIEWS)
	mkdir -p $(LIBERTY_OUT)
	COMPARE_TOLERANCE=$(LIBERTY_TOLERANCE) scripts/lib_compare.sh $(BUILD) $(LIBERTY_OUT) $(BUILD)/views \
	  func:ss func:ff shift:ss shift:ff 2>&1 | tee $(LIBERTY_OUT)/lib_compare.log; test $${PIPESTATUS[0]} -eq 0

# SELF-TEST
# Passes only if the comparison and the read-back both fail on broken views.
liberty-selftest: $(LIBERTY_VIEWS)
	scripts/liberty_selftest.sh $(BUILD) $(LIBERTY_OUT)/selftest
