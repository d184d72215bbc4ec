# HOLD BUFFER CLASSES
# Each database is timed at one corner per session: final with the SPEF of
# that corner, cts with placement parasitics, and the tree before hold repair
# when the build has cts_prehold.odb. The inputs are hashed here but never
# made from here, so that asking for the tables can not start the flow.
HOLD_OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 4
HOLD_OUT      = $(REPORTS)/hold
HOLD_PREHOLD  = $(wildcard $(BUILD)/cts_prehold.odb)
HOLD_RUNS     = final_ss final_ff cts_ss cts_ff $(if $(HOLD_PREHOLD),prehold_ss prehold_ff)

hold_corner     = $(lastword $(subst _, ,$1))
hold_stage      = $(firstword $(subst _, ,$1))
hold_odb        = $(BUILD)/$(if $(filter prehold,$(call hold_stage,$1)),cts_prehold,$(call hold_stage,$1)).odb
hold_parasitics = $(if $(filter final,$(call hold_stage,$1)),$(BUILD)/views/megrim_tag_$(call hold_corner,$1).spef,placement)

.PHONY: hold-classes hold-classes-selftest
.PRECIOUS: $(HOLD_OUT)/%.sum

hold-classes: $(REPORTS)/hold_classes.txt

$(HOLD_OUT)/%.sum: FORCE
	@mkdir -p $(HOLD_OUT)
	@sha256sum scripts/hold_classes.tcl $(COMMON) $(call hold_odb,$*) \
	  $(filter-out placement,$(call hold_parasitics,$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HOLD_OUT)/%.endpoints.tsv: $(HOLD_OUT)/%.sum
	HOLD_CORNER=$(call hold_corner,$*) HOLD_ODB=$(call hold_odb,$*) \
	  HOLD_PARASITICS=$(call hold_parasitics,$*) HOLD_OUT=$(HOLD_OUT) HOLD_TAG=$* \
	  HOLD_REPAIRED=$(if $(filter prehold,$(call hold_stage,$*)),no,yes) \
	  $(HOLD_OPENROAD) scripts/hold_classes.tcl 2>&1 | tee $(HOLD_OUT)/$*.log; test $${PIPESTATUS[0]} -eq 0

HOLD_MARGIN_PS = $(shell sed -n 's/^set flow(HOLD_MARGIN) {\([0-9.]*\)}$$/\1/p' $(BUILD)/settings.tcl)

$(REPORTS)/hold_classes.txt: scripts/hold_classes.py $(BUILD)/settings.tcl $(foreach run,$(HOLD_RUNS),$(HOLD_OUT)/$(run).endpoints.tsv)
	test -n "$(HOLD_MARGIN_PS)" || { echo "FAIL hold-classes: no HOLD_MARGIN in $(BUILD)/settings.tcl"; exit 1; }
	$(PYTHON_EXE) scripts/hold_classes.py $(HOLD_OUT) --margin $(HOLD_MARGIN_PS) $(if $(HOLD_PREHOLD),--prehold prehold) > $@.new \
	  || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

# SELF-TEST
# A copy of the tree stage with one hold buffer's output open, a missing SPEF,
# and cut or missing tables. Each must be refused by name.
hold-classes-selftest: $(REPORTS)/hold_classes.txt
	scripts/hold_selftest.sh $(BUILD) $(HOLD_OUT) build/hold_selftest 2>&1 \
	  | tee $(REPORTS)/hold_selftest.log; test $${PIPESTATUS[0]} -eq 0
