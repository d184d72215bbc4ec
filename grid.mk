# POWER GRID REPORTS
# The static drop split by level, with a drop map of each rail, from the
# final database and the instance power of signoff's last run; and the
# signal tracks that the grid takes on M2 to M7.
IR_ODB   ?= $(BUILD)/final.odb
IR_DEF   ?= $(BUILD)/final.def
IR_POWER ?= build/signoff/megrim_tag/power/instances.tsv
IR_OUT   ?= $(REPORTS)/ir
IR_LABEL ?= final database
GRID_ODB ?= $(BUILD)/pdn.odb
MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: ir-levels grid-tracks

ir-levels: flow/ir_levels.tcl scripts/ir_levels.py flow/ir_picture.py
	python3 scripts/ir_levels.py --odb $(IR_ODB) --power $(IR_POWER) --out $(IR_OUT) --label "$(IR_LABEL)"
	$(PYTHON_EXE) flow/ir_picture.py --write-boxes $(IR_DEF) $(MACRO_LEFS) > $(IR_OUT)/macros.txt
	for net in VDD VSS; do \
	  $(PYTHON_EXE) flow/ir_picture.py $(IR_OUT)/$${net}_0.voltage.csv $$net $(IR_OUT)/ir_$$net.png \
	    --boxes $(IR_OUT)/macros.txt --title "$$net static drop, $(IR_LABEL)" || exit 1; \
	done

grid-tracks: $(REPORTS)/grid_tracks.txt

$(REPORTS)/grid_tracks.txt: scripts/grid_tracks.tcl $(GRID_ODB)
	@mkdir -p $(REPORTS)
	GRID_ODB=$(GRID_ODB) GRID_REPORT=$@ openroad -no_init -no_splash -exit -threads 2 scripts/grid_tracks.tcl \
	  2>&1 | tee $(REPORTS)/grid_tracks.log; test $${PIPESTATUS[0]} -eq 0
	cat $@

# SELF-TEST
.PHONY: grid-selftest

grid-selftest:
	scripts/grid_selftest.sh $(BUILD) build/grid_selftest
