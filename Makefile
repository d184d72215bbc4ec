SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Placement and repair repeat exactly only at a fixed thread count, so the
# flow's tools always run with 8 whatever NUM_CORES says.
FLOW_THREADS = 8
PYTHON_EXE ?= python3
export PYTHON_EXE
export TMPDIR = /tmp

BUILD        = build/flow
REPORTS      = $(BUILD)/reports
ORFS_WORK    = build/orfs
FLOW_VARIANT = base
CONFIG       = flow/config.mk
RTL          = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
ORFS_RESULTS = $(abspath $(ORFS_WORK))/results/asap7/megrim_tag/$(FLOW_VARIANT)
ORFS_REPORTS = $(abspath $(ORFS_WORK))/reports/asap7/megrim_tag/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS outright, so only the command line can
# change it. The instantiated ICGs must stay usable, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(ORFS_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

SETTINGS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS \
	WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TAP_CELL_NAME TIELO_CELL_AND_PORT \
	DONT_USE_CELLS PLACE_DONT_USE SDC_FILE FLOW_SDC \
	FLOOR_UTILIZATION FLOOR_UTILIZATION_RANGE FLOOR_ASPECT FLOOR_CORE_MARGIN \
	MACRO_HALO BAND_SOUTH PAIR_CHANNEL FEATURE_CHANNEL PIN_END_MARGIN \
	PIN_LAYER PIN_ORDER_FILE TAP_DISTANCE PLACE_DENSITY PLACE_PAD_SITES \
	PORT_REGION_FILL PLACE_UTILIZATION_MAX SCAN_TIE_GROUP SCAN_CHAINS SCAN_COLUMN \
	CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_SIZE \
	CTS_MACRO_CLUSTER_DIAMETER MACRO_CLOCK_BUFFER CLOCK_SLEW_LIMIT CLOCK_SLEW_TARGET HOLD_MARGIN \
	MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT \
	ROUTE_ITERATIONS FILL_CELLS RCX_RULES KLAYOUT_TECH_FILE GDS_FILES GDS_ALLOW_EMPTY

COMMON = flow/common.tcl $(BUILD)/settings.tcl flow/megrim_tag_flow.sdc \
	constraints/megrim_tag_func.sdc

.PHONY: all synth floorplan pdn scan global_place spares scan_stitch repair detail_place \
	cts global_route detail_route eco recover finish gds views final_picture \
	timing congestion picture check_floorplan handoff views-update paths clean_flow FORCE

all: timing congestion picture check_floorplan

# INPUT HASHES
# A stage reruns only when the content of its inputs changes. Each hash file is
# rewritten only when the sums differ, so its time stamp moves only then.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: $(RTL) $(BUILD)/synth_settings.txt
$(BUILD)/floorplan.sum: flow/floorplan.tcl flow/pin_order.txt $(COMMON) $(BUILD)/synth.odb
$(BUILD)/pdn.sum: flow/pdn.tcl $(COMMON) $(BUILD)/floorplan.odb
$(BUILD)/scan.sum: flow/scan_swap.tcl $(COMMON) $(BUILD)/pdn.odb
$(BUILD)/global_place.sum: flow/global_place.tcl flow/port_buffers.tcl $(COMMON) $(BUILD)/scan.odb
$(BUILD)/spares.sum: flow/spares.tcl $(COMMON) $(BUILD)/global_place.odb
$(BUILD)/scan_stitch.sum: flow/scan_stitch.tcl $(COMMON) $(BUILD)/spares.odb
$(BUILD)/repair.sum: flow/repair.tcl flow/spare_flops.tcl $(COMMON) $(BUILD)/scan_stitch.odb
$(BUILD)/detail_place.sum: flow/detail_place.tcl flow/check_port_buffers.tcl $(COMMON) $(BUILD)/repair.odb
$(BUILD)/cts.sum: flow/cts.tcl flow/clock_nets.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/spare_flops.tcl $(COMMON) $(BUILD)/placed.odb
$(BUILD)/global_route.sum: flow/global_route.tcl flow/spare_flops.tcl $(COMMON) $(BUILD)/cts.odb
$(BUILD)/detail_route.sum: flow/detail_route.tcl $(COMMON) $(BUILD)/grouted.odb
$(BUILD)/eco.sum: flow/eco_find.tcl flow/clock_nets.tcl flow/apply_swaps.tcl $(COMMON) $(BUILD)/routed.odb \
	$(BUILD)/spares.tsv
$(BUILD)/recover.sum: flow/recover_find.tcl flow/apply_swaps.tcl $(COMMON) $(BUILD)/eco.odb $(BUILD)/spares.tsv
$(BUILD)/finish.sum: flow/finish.tcl $(COMMON) $(BUILD)/recovered.odb
$(BUILD)/gds.sum: flow/stream_gds.py $(BUILD)/settings.tcl $(BUILD)/final.odb
$(BUILD)/extract_ss.sum $(BUILD)/extract_ff.sum: flow/extract.tcl $(COMMON) $(BUILD)/final.odb
$(BUILD)/views_ss.sum $(BUILD)/views_ff.sum: flow/views.tcl $(COMMON) $(BUILD)/final.odb
$(BUILD)/abstract.sum: flow/abstract.tcl $(COMMON) $(BUILD)/final.odb
$(BUILD)/final_picture.sum: flow/final_picture.tcl flow/picture.py $(BUILD)/settings.tcl $(BUILD)/final.odb \
	$(BUILD)/spares.tsv
$(BUILD)/timing.sum: flow/report_timing.tcl $(COMMON) $(BUILD)/placed.odb
$(BUILD)/congestion.sum: flow/report_congestion.tcl $(BUILD)/settings.tcl $(BUILD)/placed.odb
$(BUILD)/picture.sum: flow/picture.tcl flow/picture.py $(BUILD)/settings.tcl $(BUILD)/placed.odb

# SETTINGS
# The flow's settings as ORFS resolves them, command-line overrides included.
# The file is rewritten only when a value changes.
$(BUILD)/settings.tcl: $(CONFIG) FORCE
	@mkdir -p $(BUILD)
	@$(ORFS) $(addprefix print-,$(SETTINGS)) \
	  | sed -nE 's/ +$$//; s/^([A-Z0-9_]+): ?(.*)$$/set flow(\1) {\2}/p' > $@.new
	@test $$(grep -c '^set flow' $@.new) -eq $(words $(SETTINGS))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis reruns only for its own settings, not for a change of later stages.
SYNTH_SETTINGS = VERILOG_FILES CORNER ASAP7_USE_VT SYNTH_HDL_FRONTEND \
	SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS ABC_AREA \
	ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE DONT_USE_CELLS LIB_FILES ADDITIONAL_LEFS

$(BUILD)/synth_settings.txt: $(CONFIG) FORCE
	@mkdir -p $(BUILD)
	@$(ORFS) $(addprefix print-,$(SYNTH_SETTINGS)) | grep -E '^[A-Z0-9_]+:' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(BUILD)/synth.odb

$(BUILD)/synth.odb: $(BUILD)/synth.sum
	test -n "$(RTL)"
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	mkdir -p $(REPORTS)
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt

# PHYSICAL STAGES
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
spares: $(BUILD)/spares.odb
scan_stitch: $(BUILD)/scan_stitch.odb
repair: $(BUILD)/repair.odb
detail_place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/grouted.odb
detail_route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
recover: $(BUILD)/recovered.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/megrim_tag_ss.lib $(BUILD)/views/megrim_tag_ff.lib $(BUILD)/views/megrim_tag.lef \
	$(BUILD)/views/megrim_tag_shift_ss.lib $(BUILD)/views/megrim_tag_shift_ff.lib
final_picture: $(REPORTS)/final.png

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/scan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log; test $${PIPESTATUS[0]} -eq 0

# Spare cells and their table, which every later stage reads.
$(BUILD)/spares.odb: $(BUILD)/spares.sum
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(BUILD)/spares.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(BUILD)/spares.tsv

$(BUILD)/spares.tsv: $(BUILD)/spares.odb

$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.sum
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/scan_stitch.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/repair.odb: $(BUILD)/repair.sum
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/repair.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/placed.odb: $(BUILD)/detail_place.sum
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/detail_place.log; test $${PIPESTATUS[0]} -eq 0

# The tree and the chain order are saved, and repair runs in a second session.
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee -a $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/grouted.odb: $(BUILD)/global_route.sum
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/routed.odb: $(BUILD)/detail_route.sum
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/detail_route.log; test $${PIPESTATUS[0]} -eq 0

# The last slew misses are mended on the routed database by same-size swaps.
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(OPENROAD) flow/eco_find.tcl 2>&1 | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	SWAP_LIST=eco_swaps.txt SWAP_FROM=routed.odb SWAP_TO=eco.odb \
	  $(OPENROAD) flow/apply_swaps.tcl 2>&1 | tee -a $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0

# Vt recovery on the closed database: cells step up from SLVT and LVT by
# slack, with same-size swaps only.
$(BUILD)/recovered.odb: $(BUILD)/recover.sum
	$(OPENROAD) flow/recover_find.tcl 2>&1 | tee $(BUILD)/recover.log; test $${PIPESTATUS[0]} -eq 0
	SWAP_LIST=recover_swaps.txt SWAP_FROM=eco.odb SWAP_TO=recovered.odb \
	  $(OPENROAD) flow/apply_swaps.tcl 2>&1 | tee -a $(BUILD)/recover.log; test $${PIPESTATUS[0]} -eq 0

# The DEF, netlist and hand-off SDC come with the final database.
$(BUILD)/final.odb: $(BUILD)/finish.sum
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(BUILD)/final.def && test -s $(BUILD)/final.v && test -s $(BUILD)/views/megrim_tag.sdc

$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD) 2>&1 | tee $(BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0

# HAND-OFF VIEWS
# Each corner is extracted and modelled in sessions of its own.
$(BUILD)/views/megrim_tag_%.spef: $(BUILD)/extract_%.sum
	CORNER=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/views/megrim_tag_%.lib: $(BUILD)/views_%.sum $(BUILD)/views/megrim_tag_%.spef
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/views/megrim_tag.lef: $(BUILD)/abstract.sum
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract.log; test $${PIPESTATUS[0]} -eq 0

# HAND-OFF FOLDER
# The views are copied, not linked, since the flow rewrites its files in
# place and a link would change a view behind its manifest. The read-back
# runs every time.
HANDOFF       = build/handoff
HANDOFF_LOGS  = $(BUILD)/handoff_logs
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/megrim_tag,.gds .lef _ss.lib _ff.lib _shift_ss.lib \
	_shift_ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc _scan.def .chains _spares.tsv)
handoff_copy  = mkdir -p $(HANDOFF) && cp $(1) $@.new && mv $@.new $@

handoff: $(HANDOFF)/MANIFEST.txt
	scripts/handoff_readback.sh $(HANDOFF) $(BUILD) $(HANDOFF_LOGS)

$(HANDOFF)/megrim_tag.gds: $(BUILD)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF)/megrim_tag.v: $(BUILD)/final.odb
	$(call handoff_copy,$(BUILD)/final.v)

$(HANDOFF)/megrim_tag.lef: $(BUILD)/views/megrim_tag.lef
	$(call handoff_copy,$<)

$(addprefix $(HANDOFF)/megrim_tag,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib _ss.spef _ff.spef \
		_scan.def .chains _spares.tsv): $(HANDOFF)/%: $(BUILD)/views/%
	$(call handoff_copy,$<)

$(HANDOFF)/megrim_tag_%.sdc: constraints/megrim_tag_%.sdc flow/handoff_sdc.tcl flow/common.tcl \
		$(BUILD)/final.odb $(BUILD)/views/megrim_tag_ss.spef $(BUILD)/views/megrim_tag_ff.spef
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	MODE_SDC=$< HANDOFF_SDC=$@.new $(OPENROAD) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.sh FORCE
	scripts/handoff_manifest.sh $(HANDOFF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COMMITTED VIEWS
# The abstract and the Liberty views are committed under views/, and signoff's
# rebuilt check compares them with the hand-off folder. After a change that
# moves them, copy them over with make views-update and commit them.
COMMITTED_VIEWS = $(addprefix megrim_tag,.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)

views-update: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	mkdir -p views
	cp $^ views/

$(REPORTS)/final.png: $(BUILD)/final_picture.sum
	$(OPENROAD) flow/final_picture.tcl 2>&1 | tee $(BUILD)/final_picture.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@ && test $$(stat -c %s $@) -lt 300000

# WORST PATHS BY CLASS
# Each mode and corner is timed in a session of its own.
paths: $(REPORTS)/paths_func_ss.txt $(REPORTS)/paths_func_ff.txt \
	$(REPORTS)/paths_shift_ss.txt $(REPORTS)/paths_shift_ff.txt

$(BUILD)/paths.sum: flow/report_paths.tcl $(COMMON) constraints/megrim_tag_shift.sdc \
	$(BUILD)/final.odb $(BUILD)/views/megrim_tag_ss.spef $(BUILD)/views/megrim_tag_ff.spef

$(REPORTS)/paths_%.txt: $(BUILD)/paths.sum
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report_paths.tcl 2>&1 \
	  | tee $(BUILD)/paths_$*.log; test $${PIPESTATUS[0]} -eq 0

# REPORTS
timing: $(REPORTS)/timing_func_ss.txt
congestion: $(REPORTS)/congestion.txt
picture: $(REPORTS)/placed.png

$(REPORTS)/timing_func_ss.txt: $(BUILD)/timing.sum
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(BUILD)/timing.log; test $${PIPESTATUS[0]} -eq 0

$(REPORTS)/congestion.txt: $(BUILD)/congestion.sum
	$(OPENROAD) flow/report_congestion.tcl 2>&1 | tee $(BUILD)/congestion.log; test $${PIPESTATUS[0]} -eq 0

$(REPORTS)/placed.png: $(BUILD)/picture.sum
	$(OPENROAD) flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

check_floorplan: $(BUILD)/placed.odb $(BUILD)/floorplan.odb $(BUILD)/settings.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(BUILD) $(ORFS_WORK)

include tests.mk
include own.mk
include trial.mk liberty.mk scan.mk slew.mk tree.mk picture.mk grid.mk hold.mk data.mk spare.mk
