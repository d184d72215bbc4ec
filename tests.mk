# FUNCTION TESTS
# The bench, coverage and mutants are signoff's. The lane-count checks and the
# model's self-test are the project's own.

SIGNOFF_CONFIG = signoff/megrim_tag.toml
BENCH_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
ICG_MODEL      = tb/cells/icg_asap7.sv

.PHONY: test test-signoff test-model sim-lanes3 lint-lanes4 early ci-flow

test: test-model lint-lanes4 sim-lanes3 test-signoff

test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

test-model:
	python3 model/test_model.py

# Elaboration must stop at four lanes, in both the simulator and synthesis,
# and pass at six.
LINT = verilator --lint-only -Wno-lint -Wno-style --top-module megrim_tag $(RTL) $(ICG_MODEL) tb/models/*.sv

lint-lanes4:
	mkdir -p build/lanes4
	$(LINT) -GLANES=6 > build/lanes4/verilator6.log 2>&1
	! $(LINT) -GLANES=4 > build/lanes4/verilator.log 2>&1
	grep -q "LANES must be 6 or 3" build/lanes4/verilator.log
	yosys -q -p "read_slang -G LANES=6 --top megrim_tag $(RTL) $(ICG_MODEL) tb/models/*.sv" > build/lanes4/yosys6.log 2>&1
	! yosys -p "read_slang -G LANES=4 --top megrim_tag $(RTL) $(ICG_MODEL) tb/models/*.sv" > build/lanes4/yosys.log 2>&1
	grep -q "LANES must be 6 or 3" build/lanes4/yosys.log
	@echo "lint-lanes4: LANES=4 refused by both tools, LANES=6 accepted"

# The same bench at three lanes, against the same vectors.
sim-lanes3:
	mkdir -p build/lanes3sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(NUM_CORES) --top-module megrim_tag_tb -Mdir build/lanes3sim -o sim \
	    -DMEGRIM_LANES=3 $(RTL) $(ICG_MODEL) $(BENCH_FILES) > build/lanes3sim/build.log 2>&1
	for run in "+test=lanes" "+test=workload" "+test=isolated"; do \
	    build/lanes3sim/sim $$run +period_ns=0.891 > build/lanes3sim/run.log 2>&1; \
	    grep "^FIGURE" build/lanes3sim/run.log; \
	    grep -qx "BENCH PASS" build/lanes3sim/run.log || exit 1; \
	    ! grep -q "BENCH FAIL" build/lanes3sim/run.log || exit 1; \
	done

# CI: the flow through global placement and scan stitching, then signoff's
# early checks and the floorplan check on that database.
early: build/flow/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/scan_stitch.odb

ci-flow: build/flow/scan_stitch.odb early
	CHECK_PLACED=build/flow/scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

# SIGN-OFF
# Everything from a clean checkout to the GDS and the hand-off views, then
# signoff's whole run and the project's own checks. It takes hours. The run's
# figures go to runs/signoff.csv. The hand-off read-back, the path reports,
# signoff and the own checks each run even when one before them fails, so that
# every miss is seen.
.PHONY: signoff
signoff: gds views final_picture check_floorplan
	status=0; \
	  $(MAKE) -k handoff paths clock-slew trial lib-compare tree-report tree-picture grid-tracks hold-classes \
	    spare-check data-limits || status=1; \
	  $(MAKE) tree-report TREE_STAGE=cts || status=1; \
	  signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	  $(MAKE) ir-levels || status=1; \
	  $(MAKE) own-checks || status=1; \
	  exit $$status

# Keep the SPEF files that the Liberty views are made from. Only these are
# named, since an empty .SECONDARY makes every target secondary, and make then
# rebuilt the synthesized netlist behind unchanged hashes.
.SECONDARY: build/flow/views/megrim_tag_ss.spef build/flow/views/megrim_tag_ff.spef
