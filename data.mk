# DATA LIMITS REPORT
# Worst data transition, capacitance and fanout of the final database in each
# mode at SS, TT and FF, with its extracted parasitics and the mode's own
# limits, and the nets over them by class. signoff's electrical check judges
# the limits; this report says where the worst nets lie.
DATA_OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 2
DATA_RUNS     = $(foreach mode,func shift,$(addprefix $(mode)_,ss tt ff))

.PHONY: data-limits

data-limits: $(DATA_RUNS:%=$(REPORTS)/data_limits_%.txt)
	@grep -h '^summary' $^ | tee $(REPORTS)/data_limits.txt

$(REPORTS)/data_limits.sum: scripts/data_limits.tcl flow/common.tcl flow/clock_nets.tcl $(BUILD)/settings.tcl \
	constraints/megrim_tag_func.sdc constraints/megrim_tag_shift.sdc $(BUILD)/final.odb \
	$(BUILD)/views/megrim_tag_ss.spef $(BUILD)/views/megrim_tag_ff.spef

$(REPORTS)/data_limits_%.txt: $(REPORTS)/data_limits.sum
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  spef=$(BUILD)/views/megrim_tag_$$( [ $$corner = ff ] && echo ff || echo ss ).spef; \
	  MODE=$$mode CORNER=$$corner LIMITS_ODB=$(BUILD)/final.odb LIMITS_SPEF=$$spef \
	  LIMITS_SDC=constraints/megrim_tag_$$mode.sdc LIMITS_REPORT=$@.new \
	    $(DATA_OPENROAD) scripts/data_limits.tcl > $(REPORTS)/data_limits_$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^DONE data-limits' $(REPORTS)/data_limits_$*.log; then \
	    grep '^FAIL data-limits' $(REPORTS)/data_limits_$*.log || \
	      echo "FAIL data-limits $*: openroad stopped with $$status, see $(REPORTS)/data_limits_$*.log"; \
	    exit 1; \
	  fi; \
	  mv $@.tsv $(basename $@).tsv; mv $@.new $@
