# SPARE CELLS
# The final database against the spare table and the insertion database,
# which also writes the hand-off spare table. The inputs are hashed here but
# never made from here, so that asking for the check can not start the flow.
SPARE_OUT      = build/spare
SPARE_VIEW     = $(BUILD)/views/megrim_tag_spares.tsv
SPARE_INPUTS   = scripts/spare_check.tcl flow/clock_nets.tcl $(BUILD)/spares.tsv $(BUILD)/spares.odb \
	$(BUILD)/final.odb $(REPORTS)/scan_chains.txt
SPARE_OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 2

.PHONY: spare-check spare-check-selftest

spare-check: $(SPARE_VIEW)

$(SPARE_OUT)/check.sum: FORCE
	@mkdir -p $(SPARE_OUT)
	@sha256sum $(SPARE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The check removes its report and the table before it starts and writes the
# table only when it passes, so a failed run always runs again.
$(SPARE_VIEW): $(SPARE_OUT)/check.sum
	@log=$(SPARE_OUT)/check.log; \
	  $(SPARE_OPENROAD) scripts/spare_check.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) spare-check' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS spare-check' $$log || [ ! -s $@ ]; then \
	    grep -q '^FAIL spare-check' $$log || \
	      echo "FAIL spare-check: openroad stopped with $$status, see $$log"; \
	    exit 1; \
	  fi

# SELF-TEST
# Copies of the final database with a spare gate moved, one resized, one
# output joined to a function net, a tie pin on a net of its own, and a spare
# flop with D on a function net or CLK on a cfg_clk leaf. Each must be refused
# by name, and the final database itself must pass.
spare-check-selftest: $(SPARE_VIEW)
	scripts/spare_selftest.sh $(BUILD)/spares.tsv $(BUILD)/spares.odb $(BUILD)/final.odb \
	  $(REPORTS)/scan_chains.txt $(SPARE_OUT)/selftest 2>&1 \
	  | tee $(SPARE_OUT)/selftest.log; test $${PIPESTATUS[0]} -eq 0
