# CLOCK TREE AND HOLD BUFFERS
# One database per run at SS, picked by TREE_STAGE: cts with placement
# parasitics or final with the SS SPEF. The inputs are hashed here but never
# made from here, so that asking for the report can not start the flow.
TREE_STAGE    ?= final
TREE_OPENROAD  = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 4
TREE_SELFTEST  = build/scratch/tree_selftest
TREE_INPUTS    = scripts/tree_report.tcl $(COMMON) $(BUILD)/$(TREE_STAGE).odb \
	$(if $(filter final,$(TREE_STAGE)),$(BUILD)/views/megrim_tag_ss.spef)

.PHONY: tree-report tree-report-selftest

tree-report: $(REPORTS)/tree_$(TREE_STAGE).txt

$(REPORTS)/tree_$(TREE_STAGE).sum: FORCE
	@mkdir -p $(REPORTS)
	@sha256sum $(TREE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REPORTS)/tree_$(TREE_STAGE).txt: $(REPORTS)/tree_$(TREE_STAGE).sum
	TREE_STAGE=$(TREE_STAGE) $(TREE_OPENROAD) scripts/tree_report.tcl 2>&1 \
	  | tee $(REPORTS)/tree_$(TREE_STAGE).log; test $${PIPESTATUS[0]} -eq 0

# SELF-TEST
# Two scratch copies of the tree stage are damaged. The first gets one fault
# of each kind the hold buffer trace, the SRAM count and the wire reader
# refuse, each on hold buffers of its own. The second has no hold<N> names
# and an open cfg_clk port. The report must name every fault, exit non-zero
# and write nothing, as it must for an unknown stage and a missing database or
# SPEF.
define tree_break_tcl
read_db $$::env(TREE_FROM)
set block [ord::get_db_block]
set expected [open $$::env(TREE_EXPECTED) w]
proc plain {name} {
    return [string map {\\ ""} $$name]
}
set holds {}
foreach inst [$$block getInsts] {
    if {[regexp {^hold[0-9]+$$} [lindex [split [$$inst getName] /] end]]} {
        lappend holds [$$inst getName]
    }
}
set holds [lsort -dictionary $$holds]

# NO HOLD BUFFERS, NO CFG_CLK TREE
if {$$::env(TREE_CASE) eq "empty"} {
    foreach name $$holds {
        [$$block findInst $$name] rename [regsub {hold([0-9]+)$$} $$name {held\1}]
    }
    [$$block findBTerm cfg_clk] disconnect
    puts $$expected "no instance named hold<N>"
    puts $$expected "no net on the clock port cfg_clk"
    puts $$expected "no cfg_clk flops"
    close $$expected
    write_db $$::env(TREE_TO)
    exit
}

proc buffer {inst} {
    return [regexp {^(BUF|INV)} [[$$inst getMaster] getName]]
}
proc drivers {net} {
    return [lmap iterm [$$net getITerms] {expr {[$$iterm isOutputSignal] ? $$iterm : [continue]}}]
}
proc loads {net} {
    return [lmap iterm [$$net getITerms] {expr {[$$iterm isInputSignal] ? $$iterm : [continue]}}]
}

# A buffer alone between two other cells, with nets no other fault touches.
set used {}
proc pick {{needs ""}} {
    global block holds used
    foreach name $$holds {
        set inst [$$block findInst $$name]
        set input [[$$inst findITerm A] getNet]
        set output [[$$inst findITerm Y] getNet]
        if {$$input eq "NULL" || $$output eq "NULL"} {
            continue
        }
        if {[dict exists $$used [$$input getName]] || [dict exists $$used [$$output getName]]} {
            continue
        }
        set neighbours [concat [lmap iterm [drivers $$input] {$$iterm getInst}] [lmap iterm [loads $$output] {$$iterm getInst}]]
        if {[llength [lmap other $$neighbours {expr {[buffer $$other] ? 1 : [continue]}}]]} {
            continue
        }
        if {$$needs eq "driven" && ![llength [drivers $$input]]} {
            continue
        }
        if {$$needs eq "no_port" && [llength [$$output getBTerms]]} {
            continue
        }
        dict set used [$$input getName] 1
        dict set used [$$output getName] 1
        return $$inst
    }
    error "no hold buffer left for a fault"
}

# UNCLOCKED END REGISTER
# The chain starts at a candidate input, so that only the capture side needs
# a clock.
set flop ""
foreach name $$holds {
    set inst [$$block findInst $$name]
    set output [[$$inst findITerm Y] getNet]
    set chain [list $$output]
    set source [[$$inst findITerm A] getNet]
    while {1} {
        lappend chain $$source
        set driver [lindex [drivers $$source] 0]
        if {$$driver eq "" || ![buffer [$$driver getInst]]} {
            break
        }
        set source [[[$$driver getInst] findITerm A] getNet]
    }
    set ports [lmap bterm [$$source getBTerms] {$$bterm getName}]
    set ends [loads $$output]
    if {[llength $$ends] == 1 && [[[lindex $$ends 0] getMTerm] getName] eq "D" && [string match cand_* [lindex $$ports 0]]} {
        set flop [[lindex $$ends 0] getInst]
        foreach net $$chain {
            dict set used [$$net getName] 1
        }
        break
    }
}
if {$$flop eq ""} {
    error "no hold buffer from a candidate input drives a single D pin"
}
[$$flop findITerm CLK] disconnect
puts $$expected "hold buffer [plain $$name] not classed: no clock reaches [plain [$$flop getName]]"

# OPEN OUTPUT
set inst [pick]
set junction_net [[$$inst findITerm A] getNet]
[$$inst findITerm Y] disconnect
puts $$expected "hold buffer [plain [$$inst getName]] not classed: output of [plain [$$inst getName]] is not connected"

# OPEN INPUT
set inst [pick]
[$$inst findITerm A] disconnect
puts $$expected "hold buffer [plain [$$inst getName]] not classed: input of [plain [$$inst getName]] is not connected"

# UNDRIVEN INPUT
set inst [pick driven]
set net [[$$inst findITerm A] getNet]
[lindex [drivers $$net] 0] disconnect
puts $$expected "hold buffer [plain [$$inst getName]] not classed: net [plain [$$net getName]] has 0 drivers"

# TWO DRIVERS
set inst [pick driven]
set other [pick]
set net [[$$inst findITerm A] getNet]
[$$other findITerm Y] disconnect
[$$other findITerm Y] connect $$net
puts $$expected "hold buffer [plain [$$inst getName]] not classed: net [plain [$$net getName]] has 2 drivers"

# BUFFER LOOP
set inst [pick]
set loop [odb::dbNet_create $$block tree_selftest_loop]
[$$inst findITerm A] disconnect
[$$inst findITerm Y] disconnect
[$$inst findITerm A] connect $$loop
[$$inst findITerm Y] connect $$loop
puts $$expected "hold buffer [plain [$$inst getName]] not classed: buffer loop through tree_selftest_loop"

# NO LOADS
set inst [pick no_port]
foreach iterm [loads [[$$inst findITerm Y] getNet]] {
    $$iterm disconnect
}
puts $$expected "hold buffer [plain [$$inst getName]] not classed: drives no cell input and no port"

# NOT A BUFFER
set inst [pick]
$$inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
puts $$expected "[plain [$$inst getName]] is a INVx2_ASAP7_75t_R, not a buffer"

# SRAM WITHOUT CLOCK
set macros {}
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] isBlock]} {
        lappend macros [$$inst getName]
    }
}
set macro [$$block findInst [lindex [lsort -dictionary $$macros] 0]]
foreach iterm [$$macro getITerms] {
    if {[[$$iterm getMTerm] getSigType] eq "CLOCK"} {
        $$iterm disconnect
    }
}
puts $$expected "[expr {[llength $$macros] - 1}] SRAM clock pins on core_clk for [llength $$macros] SRAMs"

# JUNCTION
set layer [[[ord::get_db] getTech] findLayer M3]
set wire [odb::dbWire_create $$junction_net]
set encoder [odb::dbWireEncoder]
$$encoder begin $$wire
$$encoder newPath $$layer ROUTED
$$encoder addPoint 1000 1000
set junction [$$encoder addPoint 2000 1000]
$$encoder newPath $$junction ROUTED
$$encoder addPoint 2000 3000
$$encoder end
puts $$expected "wire of net [plain [$$junction_net getName]] has opcode $$odb::dbWireDecoder_JUNCTION"

close $$expected
write_db $$::env(TREE_TO)
endef

tree-report-selftest: export TREE_BREAK_TCL = $(tree_break_tcl)
tree-report-selftest:
	@test -e $(BUILD)/cts.odb || { echo "FAIL tree-report-selftest: no $(BUILD)/cts.odb"; exit 1; }
	@rm -rf $(TREE_SELFTEST) && mkdir -p $(TREE_SELFTEST)
	@printf '%s\n' "$$TREE_BREAK_TCL" > $(TREE_SELFTEST)/break.tcl
	@status=0; \
	  for case in stage database parasitics faults empty; do \
	    dir=$(TREE_SELFTEST)/$$case; mkdir -p $$dir; spef=$(BUILD)/views/megrim_tag_ss.spef; \
	    case $$case in \
	      stage) stage=routed; odb=$(BUILD)/routed.odb; \
	        echo "TREE_STAGE must be cts (placement parasitics) or final (SS SPEF), not routed" > $$dir/expected.txt;; \
	      database) stage=cts; odb=$$dir/missing.odb; echo "no database at $$dir/missing.odb" > $$dir/expected.txt;; \
	      parasitics) stage=final; odb=$(BUILD)/final.odb; spef=$$dir/missing.spef; \
	        echo "no parasitics at $$dir/missing.spef" > $$dir/expected.txt;; \
	      *) stage=cts; odb=$$dir/broken.odb; \
	        TREE_CASE=$$case TREE_FROM=$(BUILD)/cts.odb TREE_TO=$$odb TREE_EXPECTED=$$dir/expected.txt \
	          $(TREE_OPENROAD) $(TREE_SELFTEST)/break.tcl > $$dir/break.log 2>&1 \
	          || { echo "FAIL tree-report-selftest: $$case copy not made, see $$dir/break.log"; status=1; continue; };; \
	    esac; \
	    TREE_STAGE=$$stage TREE_ODB=$$odb TREE_SPEF=$$spef TREE_REPORTS=$$dir \
	      $(TREE_OPENROAD) scripts/tree_report.tcl > $$dir/run.log 2>&1; result=$$?; \
	    total=0; refused=0; \
	    while read -r line; do \
	      total=$$((total + 1)); \
	      if grep -qF -- "$$line" $$dir/run.log; then refused=$$((refused + 1)); echo "  $$case, refused: $$line"; \
	      else echo "  $$case, NOT refused: $$line"; fi; \
	    done < $$dir/expected.txt; \
	    written=$$(find $$dir -name 'tree_*' | wc -l); \
	    echo "  $$case: exit $$result, $$refused of $$total faults named, $$written report files"; \
	    if [ $$result -eq 0 ] || [ $$total -eq 0 ] || [ $$refused -ne $$total ] || [ $$written -ne 0 ]; then status=1; fi; \
	  done; \
	  if [ $$status -eq 0 ]; then \
	    echo "PASS tree-report-selftest: the report refused every damaged input by name and wrote nothing"; \
	  else \
	    echo "FAIL tree-report-selftest: see the logs under $(TREE_SELFTEST)"; exit 1; \
	  fi
