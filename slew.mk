# CLOCK-TREE TRANSITION
# Every pin of both clock trees, in each mode at SS, TT and FF, one session
# apiece. A session leaves its stamp only when it passes, so a failing one runs
# again on the next make. Use make -k to see all six at once.
CLOCK_SLEW_LIMIT = 60
SLEW_OPENROAD    = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 4
SLEW_RUNS        = $(foreach mode,func shift,$(addprefix $(mode)_,ss tt ff))
SLEW_SELFTEST    = build/slew_selftest

.PHONY: clock-slew clock-slew-selftest

clock-slew: $(SLEW_RUNS:%=$(REPORTS)/clock_slew_%.pass)

# The limit is kept in a file, so that changing it reruns every session.
$(REPORTS)/clock_slew_limit.txt: FORCE
	@mkdir -p $(REPORTS)
	@echo "CLOCK_SLEW_LIMIT $(CLOCK_SLEW_LIMIT) ps" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REPORTS)/clock_slew.sum: flow/report_clock_slew.tcl $(COMMON) constraints/megrim_tag_shift.sdc \
	$(BUILD)/final.odb $(BUILD)/views/megrim_tag_ss.spef $(BUILD)/views/megrim_tag_ff.spef \
	$(REPORTS)/clock_slew_limit.txt

$(REPORTS)/clock_slew_%.pass: $(REPORTS)/clock_slew.sum
	@rm -f $@
	@log=$(REPORTS)/clock_slew_$*.log; \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(SLEW_OPENROAD) flow/report_clock_slew.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) clock-slew' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS clock-slew' $$log; then \
	    grep -q '^FAIL clock-slew' $$log || \
	      echo "FAIL clock-slew $(subst _, ,$*): openroad stopped with $$status, see $$log"; \
	    exit 1; \
	  fi; \
	  grep '^PASS clock-slew' $$log > $@

# SELF-TEST
# The worst flop of the good database at FF is found first. Its leaf net is
# then cut from the SS SPEF, and in a copy of the database its leaf buffer
# becomes a BUFx2. Each broken input must fail for its own reason.
clock-slew-selftest: $(BUILD)/final.odb $(BUILD)/views/megrim_tag_ss.spef $(BUILD)/views/megrim_tag_ff.spef
	FLOW_BUILD=$(BUILD) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) scripts/clock_slew_selftest.sh $(SLEW_SELFTEST)
