RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)

OWN_BUILD    = build/own
FLOW_OUT     = build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: own-checks sim-four-state scan-shift vt-report utilization own-selftest

own-checks: sim-four-state scan-shift vt-report utilization

# FOUR-STATE RESET
sim-four-state:
	@test -n "$(RTL)" || { echo "FAIL sim-four-state: no RTL files from design.json"; exit 1; }
	scripts/sim_four_state.sh $(OWN_BUILD)/four_state $(RTL)

# SCAN SHIFT
# The first of these that is newer than the chain report is simulated, so the
# stitched database stands in until the final netlist is written.
SCAN_NETLIST ?= $(FLOW_OUT)/final.v $(FLOW_OUT)/final.odb $(FLOW_OUT)/placed.odb $(FLOW_OUT)/scan_stitch.odb
SCAN_CHAIN_REPORT ?= $(FLOW_OUT)/reports/scan_chains.txt

scan-shift:
	@command -v python3 >/dev/null || { echo "FAIL scan-shift: python3 not found"; exit 1; }
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_REPORT) \
	  --out $(OWN_BUILD)/scan_shift --platform $(PLATFORM_DIR)

# VT MIX, LEAKAGE AND POWER
# The closed database before recovery and the final one after it, both at TT
# and read the same way, with the same parasitics and the same activity. The
# activity comes from the workload on the RTL over the bench's traffic window.
# One extraction deck serves both corners, so the SS SPEF holds the wires of
# either. Recovery only swaps Vt flavours and adds fill, so the same SPEF also
# fits the database before it.
VT_BEFORE ?= $(FLOW_OUT)/eco.odb
VT_ODB    ?= $(FLOW_OUT)/final.odb
VT_SPEF   ?= $(FLOW_OUT)/views/megrim_tag_ss.spef
VT_SDC    ?= constraints/megrim_tag_func.sdc
# Spare cells are counted apart from the function cells. An empty VT_SPARES
# reads a database from before the spares, and is taken out of the
# environment, since make would pass it on empty.
VT_SPARES ?= $(FLOW_OUT)/spares.tsv
POWER_SOURCES   ?= $(RTL) tb/cells/icg_asap7.sv \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
POWER_PERIOD_NS ?= $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'core_clk'))")
POWER_SCOPE     ?= megrim_tag_tb.dut
# The top Makefile's OPENROAD runs the flow's fixed thread count, so this
# check names its own.
VT_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

vt-report:
	@mkdir -p $(OWN_BUILD)
	@test -n "$(POWER_PERIOD_NS)" || { echo "FAIL vt-report: no core_clk period in design.json"; exit 1; }
	@scripts/power_activity.sh $(OWN_BUILD)/power $(POWER_PERIOD_NS) $(POWER_SCOPE) $(NUM_CORES) $(POWER_SOURCES) \
	  > $(OWN_BUILD)/power.log 2>&1; status=$$?; \
	  tail -n 3 $(OWN_BUILD)/power.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL vt-report' $(OWN_BUILD)/power.log || \
	      echo "FAIL vt-report: activity run stopped with $$status, see $(OWN_BUILD)/power.log"; \
	    exit 1; \
	  fi
	@for stage in before after; do \
	  if [ $$stage = before ]; then odb=$(VT_BEFORE); mix=0; else odb=$(VT_ODB); mix=1; fi; \
	  VT_ODB=$$odb VT_CHECK_MIX=$$mix VT_REPORT=$(OWN_BUILD)/vt_$$stage.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_ACTIVITY=$(OWN_BUILD)/power/activity.tsv VT_SPEF=$(VT_SPEF) VT_SDC=$(VT_SDC) \
	  $(if $(VT_SPARES),VT_SPARES=$(VT_SPARES),env -u VT_SPARES) \
	    $(VT_OPENROAD) scripts/vt_report.tcl > $(OWN_BUILD)/vt_$$stage.log 2>&1; status=$$?; \
	  echo "== $$stage recovery"; \
	  grep -v 'STA-1212' $(OWN_BUILD)/vt_$$stage.log | tail -n 20; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL vt-report' $(OWN_BUILD)/vt_$$stage.log || \
	      echo "FAIL vt-report: openroad stopped with $$status, see $(OWN_BUILD)/vt_$$stage.log"; \
	    exit $$status; \
	  fi; \
	  grep -q '^power at TT' $(OWN_BUILD)/vt_$$stage.txt || \
	    { echo "FAIL vt-report: no power with activity in $(OWN_BUILD)/vt_$$stage.txt"; exit 1; }; \
	done
	@cat $(OWN_BUILD)/vt_before.txt $(OWN_BUILD)/vt_after.txt > $(OWN_BUILD)/vt_report.txt

# UTILIZATION
UTIL_ODBS ?= $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/final.odb

utilization:
	@mkdir -p $(OWN_BUILD)
	@UTIL_ODBS="$(UTIL_ODBS)" UTIL_REPORT=$(OWN_BUILD)/utilization.txt \
	  $(OPENROAD) scripts/utilization.tcl > $(OWN_BUILD)/utilization.log 2>&1; status=$$?; \
	  tail -n 8 $(OWN_BUILD)/utilization.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL utilization' $(OWN_BUILD)/utilization.log; then \
	    echo "FAIL utilization: openroad stopped with $$status, see $(OWN_BUILD)/utilization.log"; fi; \
	  exit $$status

# SELF-TEST
# Runs each check on a broken input and passes only if every one of them fails.
# The hand-off checks have self-tests of their own, which need the views built.
own-selftest:
	status=0; \
	  scripts/own_selftest.sh "$(SCAN_NETLIST)" "$(SCAN_CHAIN_REPORT)" $(RTL) || status=1; \
	  $(MAKE) -k trial-selftest scan-selftest clock-slew-selftest liberty-selftest tree-report-selftest \
	    grid-selftest hold-classes-selftest spare-check-selftest || status=1; \
	  exit $$status
