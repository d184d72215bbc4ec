# CHIP-LEVEL ROUTING TRIAL
# Two copies of the block over a routing region, every pin driven from a port
# on the south edge. The trial has 40 minutes in all.
TRIAL_LEF     ?= $(BUILD)/views/megrim_tag.lef
TRIAL_OUT     ?= build/trial
TRIAL_LIMIT   ?= 2400
TRIAL_SCRIPTS  = trial/run.sh trial/netlist.py trial/route.tcl trial/check.tcl trial/picture.py

.PHONY: trial trial-selftest

trial: $(TRIAL_OUT)/trial.pass

$(TRIAL_OUT)/trial.sum: $(TRIAL_LEF) $(TRIAL_SCRIPTS) $(BUILD)/settings.tcl FORCE
	@mkdir -p $(TRIAL_OUT)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRIAL_OUT)/trial.pass: $(TRIAL_OUT)/trial.sum
	rm -f $@
	TRIAL_LIMIT=$(TRIAL_LIMIT) trial/run.sh $(TRIAL_LEF) $(TRIAL_OUT) $(BUILD) 2>&1 \
	  | tee $(TRIAL_OUT)/trial.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Each check of the trial and of the abstract read-back fails on a broken input.
trial-selftest:
	trial/selftest.sh $(TRIAL_OUT)
