# CLOCK SLEW AT SS AND FF
# Each corner is read in a session of its own, with its own SPEF. The
# reports give figures only, since signoff judges the clock slew.
SLEW_OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 4
SLEW_SELFTEST = build/slew_selftest

.PHONY: clock-slew clock-slew-selftest

clock-slew: $(REPORTS)/clock_slew_ss.txt $(REPORTS)/clock_slew_ff.txt

$(BUILD)/clock_slew.sum: flow/report_clock_slew.tcl $(COMMON) $(BUILD)/final.odb \
	$(BUILD)/views/megrim_tag_ss.spef $(BUILD)/views/megrim_tag_ff.spef

$(REPORTS)/clock_slew_%.txt: $(BUILD)/clock_slew.sum
	CORNER=$* $(SLEW_OPENROAD) flow/report_clock_slew.tcl 2>&1 \
	  | tee $(BUILD)/clock_slew_$*.log; test $${PIPESTATUS[0]} -eq 0

# SELF-TEST
# The SS SPEF is copied without the worst leaf net of release 1.0, and the
# report must then stop with a FAIL line instead of reading that net's pins
# low.
clock-slew-selftest: $(BUILD)/final.odb $(BUILD)/views/megrim_tag_ss.spef
	@rm -rf $(SLEW_SELFTEST) && mkdir -p $(SLEW_SELFTEST)
	@index=$$(awk '$$2 == "clknet_leaf_101_core_clk_regs" {print $$1; exit}' $(BUILD)/views/megrim_tag_ss.spef); \
	  test -n "$$index" || { echo "FAIL clock-slew-selftest: leaf net not in the SPEF name map"; exit 1; }; \
	  awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	    $(BUILD)/views/megrim_tag_ss.spef > $(SLEW_SELFTEST)/missing_leaf.spef
	@CORNER=ss CLOCK_SLEW_SPEF=$(SLEW_SELFTEST)/missing_leaf.spef CLOCK_SLEW_REPORT=$(SLEW_SELFTEST)/clock_slew_ss.txt \
	  $(SLEW_OPENROAD) flow/report_clock_slew.tcl > $(SLEW_SELFTEST)/run.log 2>&1; status=$$?; \
	  grep '^FAIL clock-slew' $(SLEW_SELFTEST)/run.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL clock-slew ss: 1 clock nets without parasitics' $(SLEW_SELFTEST)/run.log \
	    && [ ! -e $(SLEW_SELFTEST)/clock_slew_ss.txt ]; then \
	    echo "PASS clock-slew-selftest: the report refused a SPEF without clknet_leaf_101_core_clk_regs"; \
	  else \
	    echo "FAIL clock-slew-selftest: exit $$status on the damaged SPEF, see $(SLEW_SELFTEST)/run.log"; exit 1; \
	  fi
