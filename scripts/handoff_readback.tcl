set handoff $::env(HANDOFF)
set build $::env(FLOW_BUILD)
source $build/settings.tcl
suppress_msg 1212

# Each step's own messages are kept apart, so that a warning fails the view it
# came from. OpenSTA warns and goes on where a reader of the view would want a
# stop.
proc step {view script {allowed {}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set findings {}
    foreach line [split $text \n] {
        if {![regexp {^(Warning|Error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            lappend findings $line
        }
    }
    if {$failed} {
        fail $view $message
    }
    if {[llength $findings]} {
        fail $view "[llength $findings] messages, first: [lindex $findings 0]"
    }
    return $text
}

proc fail {view message} {
    puts "FAIL handoff: $view: [string trim $message]"
    exit 1
}

proc pass {view message} {
    puts "PASS $view: $message"
}

# NETLIST
# Fillers and taps have no timing view, so they link as black boxes.
set physical_only {Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) not found}

proc read_netlist {libraries} {
    global handoff flow physical_only
    step libraries {
        foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
            read_liberty $lib
        }
    }
    set log [step megrim_tag.v {
        read_verilog $handoff/megrim_tag.v
        link_design megrim_tag
    } [list $physical_only]]
    set blackboxes [regexp -all -line $physical_only $log]
    return [list [llength [get_ports *]] $blackboxes]
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$corner eq "" && $mode eq ""} {
    fail readback "neither CORNER nor MODE given"
}

if {$corner ne ""} {
    lassign [read_netlist [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]] ports blackboxes
    pass megrim_tag.v "linked with the $corner libraries, $ports ports, physical-only cell types without timing: $blackboxes"

    # PARASITICS
    # A driver without parasitics passes only when its net has no load.
    set spef megrim_tag_$corner.spef
    step $spef {
        read_spef $handoff/$spef
    }
    set report [step $spef {
        report_parasitic_annotation -report_unannotated
    }]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail $spef "annotation report not understood"
    }
    if {$partial} {
        fail $spef "$partial partially annotated drivers"
    }
    set listed 0
    set loaded {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        incr listed
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
            lappend loaded $name
        }
    }
    if {$listed != $unannotated} {
        fail $spef "$unannotated unannotated drivers counted, $listed listed"
    }
    if {[llength $loaded]} {
        fail $spef "[llength $loaded] unannotated drivers with loads, first [lindex $loaded 0]"
    }
    pass $spef "read on the netlist without messages, every loaded net annotated, unannotated drivers of nets without load: $unannotated"

    # TIMING MODEL
    # The model carries VDD and VSS as plain pins, which the netlist lacks.
    set lib megrim_tag_$corner.lib
    step $lib {
        read_liberty $handoff/$lib
    }
    set cell [get_lib_cells -quiet megrim_tag_$corner/megrim_tag]
    if {[llength $cell] != 1} {
        fail $lib "no cell megrim_tag in library megrim_tag_$corner"
    }
    set model {}
    foreach pin [get_lib_pins megrim_tag_$corner/megrim_tag/*] {
        if {![$pin is_bus]} {
            dict set model [get_name $pin] [get_property $pin direction]
        }
    }
    set netlist {}
    foreach port [get_ports *] {
        dict set netlist [get_name $port] [get_property $port direction]
    }
    set extra {}
    foreach name [dict keys $model] {
        if {![dict exists $netlist $name]} {
            lappend extra $name
        }
    }
    set missing {}
    foreach name [dict keys $netlist] {
        if {![dict exists $model $name]} {
            lappend missing $name
        }
    }
    set extra [lsort $extra]
    if {$extra ne {VDD VSS} || [llength $missing]} {
        fail $lib "pins beyond the netlist's: [lrange $extra 0 9], netlist ports missing: [lrange $missing 0 9]"
    }
    foreach {name direction} $netlist {
        if {[dict get $model $name] ne $direction} {
            fail $lib "$name is [dict get $model $name] in the model and $direction in the netlist"
        }
    }
    foreach clock {core_clk cfg_clk} {
        if {![get_property [get_lib_pins megrim_tag_$corner/megrim_tag/$clock] is_clock]} {
            fail $lib "$clock is not a clock pin"
        }
    }
    pass $lib "cell megrim_tag, [dict size $netlist] pins as the netlist's ports with their directions, plus VDD and VSS, clock pins core_clk and cfg_clk"
}

if {$mode ne ""} {
    read_netlist WC_NLDM_LIB_FILES

    # CONSTRAINTS
    # The SDC must stand alone and every query in it must find its object.
    set sdc megrim_tag_$mode.sdc
    set text [exec cat $handoff/$sdc]
    if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*} $text line]} {
        fail $sdc "needs another file or procedure: $line"
    }
    # The query runs through eval, since OpenSTA reads the calling command as a
    # list when it warns, and '{*}$args' is none.
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set command [linsert $args 0 ::strict_QUERY]
            set found [eval $command]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    step $sdc {
        read_sdc $handoff/$sdc
    }
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    set report $::env(READBACK_LOGS)/check_setup_$mode.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -no_input_delay -no_output_delay -loops -generated_clocks > $report
    set findings [lmap line [split [string trim [exec cat $report]] \n] {string trim $line}]

    # MEMORY OUTPUTS IN SHIFT
    # Test mode stops every memory clock, so registers that take read data
    # have no launching clock while the chains shift. An endpoint whose fan-in
    # reaches memory outputs only, through gates, is counted. Any other
    # finding fails.
    set memory_fed 0
    if {$mode eq "shift" && [regexp {^Warning: There are (\d+) unconstrained endpoints\.$} [lindex $findings 0] -> count]
        && [llength $findings] == $count + 1} {
        # The timer finds no paths once check_setup has run, so each fan-in
        # is traced through the netlist to its registers, memories and ports.
        set registers {}
        foreach cell [all_registers -cells] {
            dict set registers [get_full_name $cell] 1
        }
        set others {}
        foreach name [lrange $findings 1 end] {
            set queue [list [get_pins $name]]
            set seen {}
            set memory 0
            while {[llength $queue] && [dict size $seen] < 200} {
                set pin [lindex $queue 0]
                set queue [lrange $queue 1 end]
                set net [get_nets -of_objects $pin]
                if {[llength [get_ports -quiet -of_objects $net]]} {
                    set memory 0
                    break
                }
                foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                    set cell [get_cells -of_objects $driver]
                    set cell_name [get_full_name $cell]
                    if {[dict exists $seen $cell_name]} {
                        continue
                    }
                    dict set seen $cell_name 1
                    if {[string match fake* [get_property $cell ref_name]]} {
                        set memory 1
                    } elseif {[dict exists $registers $cell_name]
                              || ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
                        set memory 0
                        set queue {}
                        break
                    } else {
                        lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
                    }
                }
            }
            if {!$memory || [llength $queue]} {
                lappend others $name
            }
        }
        if {![llength $others]} {
            set memory_fed $count
            set findings {}
        } else {
            set findings [concat [list "unconstrained endpoints not fed by memories only:"] $others]
        }
    }
    if {[llength $findings]} {
        fail $sdc "check_setup: [join [lrange $findings 0 2] { }] ..., see $report"
    }
    set clocks [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]
    set clean "check_setup clean"
    if {$memory_fed} {
        set clean "check_setup clean but for $memory_fed endpoints fed only by memory outputs, whose clocks test mode stops"
    }
    pass $sdc "read alone on the netlist without messages, $clean, clocks [join $clocks {, }]"
}
