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

# LIBERTY TEXT
# OpenSTA does not list supply pins and does not check the supply attributes,
# so they are read from the text: the header's voltage maps, the pg_pin
# groups and the attributes written directly in each pin and bus group.
proc liberty_groups {text} {
    set groups {}
    set stack {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string index $line end] eq "\{"} {
            lappend stack [regsub -all {\s+} [string range $line 0 end-1] ""]
            dict set groups [join $stack |] {}
        } elseif {$line eq "\}"} {
            set stack [lrange $stack 0 end-1]
        } elseif {$line ne "" && [llength $stack]} {
            dict lappend groups [join $stack |] $line
        }
    }
    return $groups
}

# MODELS
# Each view is read alone, so a message belongs to it.
proc check_model {library corner} {
    global handoff
    set lib $library.lib
    if {![file exists $handoff/$lib]} {
        fail $lib "missing from $handoff"
    }
    # Both views of a corner name their cell megrim_tag, and OpenSTA warns for
    # each arc that the second has and the first lacks. Only that warning is
    # let through.
    set allowed [list "^Warning 1111: cell $library/megrim_tag .* not found in cell megrim_tag_$corner/megrim_tag\\.\$"]
    step $lib {
        read_liberty $handoff/$lib
    } $allowed
    set cell [get_lib_cells -quiet $library/megrim_tag]
    if {[llength $cell] != 1} {
        fail $lib "no cell megrim_tag in library $library"
    }
    set model {}
    foreach pin [get_lib_pins $library/megrim_tag/*] {
        if {![$pin is_bus]} {
            dict set model [get_name $pin] [get_property $pin direction]
        }
    }
    set netlist {}
    foreach port [get_ports *] {
        dict set netlist [get_name $port] [get_property $port direction]
    }
    set extra [lsort [lmap name [dict keys $model] {expr {[dict exists $netlist $name] ? [continue] : $name}}]]
    set missing [lsort [lmap name [dict keys $netlist] {expr {[dict exists $model $name] ? [continue] : $name}}]]
    if {[llength $extra] || [llength $missing]} {
        fail $lib "pins beyond the netlist's: [lrange $extra 0 9], netlist ports missing: [lrange $missing 0 9]"
    }
    foreach {name direction} $netlist {
        if {[dict get $model $name] ne $direction} {
            fail $lib "$name is [dict get $model $name] in the model and $direction in the netlist"
        }
    }
    foreach clock {core_clk cfg_clk} {
        if {![get_property [get_lib_pins $library/megrim_tag/$clock] is_clock]} {
            fail $lib "$clock is not a clock pin"
        }
    }

    # SUPPLIES
    set voltage [dict get {ss 0.63 ff 0.77} $corner]
    set text [exec cat $handoff/$lib]
    set groups [liberty_groups $text]
    set header [dict get $groups "library($library)"]
    if {![regexp {^comment\s*:\s*"[^"]*written by [^"]+";} [lsearch -inline $header comment*]]} {
        fail $lib "the library comment does not name the view's generator"
    }
    foreach {supply value} [list VDD $voltage VSS 0] {
        if {![regexp "voltage_map \\($supply, (\[0-9.\]+)\\);" [lsearch -inline $header "voltage_map ($supply,*"] -> found]
            || abs($found - $value) > 1e-6} {
            fail $lib "no voltage_map for $supply at $value V"
        }
    }
    set cell_path "library($library)|cell(\"megrim_tag\")"
    foreach {supply kind} {VDD primary_power VSS primary_ground} {
        set key "$cell_path|pg_pin(\"$supply\")"
        if {![dict exists $groups $key]
            || "voltage_name : \"$supply\";" ni [dict get $groups $key]
            || "pg_type : $kind;" ni [dict get $groups $key]} {
            fail $lib "no pg_pin $supply with voltage_name $supply and pg_type $kind"
        }
    }
    set signals 0
    set bits 0
    dict for {key attributes} $groups {
        if {![string match "$cell_path|*" $key] || ![regexp {\|(pin|bus)\("([^"]+)"\)$} $key -> kind name]} {
            continue
        }
        incr signals
        if {$kind eq "pin"} {
            incr bits
        }
        if {"related_power_pin : \"VDD\";" ni $attributes || "related_ground_pin : \"VSS\";" ni $attributes} {
            fail $lib "$kind $name lacks related_power_pin VDD or related_ground_pin VSS"
        }
    }
    if {$bits != [dict size $netlist]} {
        fail $lib "$bits pin groups for [dict size $netlist] netlist ports"
    }

    # SCAN ARCS
    # Only the shift view times the scan enable and the chains.
    if {[string match *_shift_* $library]} {
        foreach name [list scan_en {scan_in[0]} {scan_in[7]} {scan_out[0]} {scan_out[7]}] {
            set timed 0
            dict for {key attributes} $groups {
                set suffix "|pin(\"$name\")|timing()"
                if {[string range $key end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
                    set timed 1
                }
            }
            if {!$timed} {
                fail $lib "$name has no timing arc"
            }
        }
    }
    pass $lib "cell megrim_tag, [dict size $netlist] pins as the netlist's ports with their directions, clock pins core_clk and cfg_clk, pg_pins VDD and VSS at $voltage V and 0 V, related supply pins on all $signals pins and buses"
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set spares [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : ""}]
if {$corner eq "" && $mode eq "" && $spares eq ""} {
    fail readback "neither CORNER, MODE nor SPARES given"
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

    # TIMING MODELS
    foreach library [list megrim_tag_$corner megrim_tag_shift_$corner] {
        check_model $library $corner
    }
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

if {$spares ne ""} {
    set view megrim_tag_spares.tsv
    if {![file exists $handoff/$view]} {
        fail $view "missing from $handoff"
    }
    read_netlist WC_NLDM_LIB_FILES

    # SPARE TABLE
    set columns {instance master vt kind domain cluster x_um y_um orient tie_nets clock_leaf chain position}
    set stream [open $handoff/$view]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[split [lindex $lines 0] \t] ne $columns} {
        fail $view "the header is not '$columns'"
    }
    set rows {}
    set wanted {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]
            || ![string is double -strict [lindex $fields 6]] || ![string is double -strict [lindex $fields 7]]} {
            fail $view "line $number not understood: $line"
        }
        set row {}
        foreach key $columns value $fields {
            dict set row $key $value
        }
        lappend rows $row
        dict set wanted [dict get $row instance] 1
    }
    if {![llength $rows]} {
        fail $view "no spare rows"
    }

    # PLACEMENT
    # The spares are read from the COMPONENTS section of final.def, which the
    # layout session compares with the hand-off GDS.
    set def $build/final.def
    if {![file exists $def]} {
        fail $view "no $def"
    }
    set units ""
    set placed {}
    set inside 0
    set stream [open $def]
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s(.*)$} $line -> name master rest] && [dict exists $wanted $name]} {
            if {![regexp {\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
                fail $view "$def: component $name not understood: $line"
            }
            dict set placed $name [list $master $status $x $y $orient]
        }
    }
    close $stream
    if {$units eq "" || !$inside} {
        fail $view "$def has no UNITS or no COMPONENTS section"
    }
    set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

    # ROWS
    proc pin_net {pin} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        return [expr {[llength $net] ? [get_full_name $net] : "-"}]
    }
    set problems {}
    set flops 0
    foreach row $rows {
        set name [dict get $row instance]
        set cell [get_cells -quiet $name]
        if {![llength $cell]} {
            lappend problems "$name is not in megrim_tag.v"
            continue
        }
        if {[get_property $cell ref_name] ne [dict get $row master]} {
            lappend problems "$name is a [get_property $cell ref_name] in megrim_tag.v, the table has [dict get $row master]"
        }
        foreach entry [split [dict get $row tie_nets] ,] {
            lassign [split $entry =] pin net
            if {[pin_net $name/$pin] ne $net} {
                lappend problems "$name/$pin is on [pin_net $name/$pin] in megrim_tag.v, the table has $net"
            }
        }
        if {[dict get $row kind] eq "flop"} {
            incr flops
            lassign [split [dict get $row clock_leaf] ,] net buffer
            set buffer_cell [get_cells -quiet $buffer]
            set output {}
            if {[llength $buffer_cell] == 1} {
                set output [get_pins -quiet -of_objects $buffer_cell -filter "direction == output"]
            }
            if {[pin_net $name/CLK] ne $net || [llength $output] != 1 || [pin_net [get_full_name $output]] ne $net} {
                lappend problems "$name/CLK is on [pin_net $name/CLK] in megrim_tag.v, the table has the leaf [dict get $row clock_leaf]"
            }
        }
        if {![dict exists $placed $name]} {
            lappend problems "$name is not placed in final.def"
            continue
        }
        lassign [dict get $placed $name] master status x y orient
        set expected [expr {[dict exists $def_orient [dict get $row orient]] ? [dict get $def_orient [dict get $row orient]] : "?"}]
        if {$master ne [dict get $row master] || $status ne "FIXED" || $orient ne $expected
            || $x != round([dict get $row x_um] * $units) || $y != round([dict get $row y_um] * $units)} {
            lappend problems [format "%s is %s %s at (%.3f, %.3f) um %s in final.def, the table has %s FIXED at (%s, %s) um %s" \
                $name $master $status [expr {double($x) / $units}] [expr {double($y) / $units}] $orient \
                [dict get $row master] [dict get $row x_um] [dict get $row y_um] $expected]
        }
    }
    if {[llength $problems]} {
        fail $view "[llength $problems] [expr {[llength $problems] == 1 ? "difference" : "differences"}],\
            first: [join [lrange $problems 0 2] {; }]"
    }
    pass $view "[llength $rows] spare cells with their masters and tie nets in megrim_tag.v, $flops flops on their clock leaves, each FIXED in final.def at its listed place and orientation"
}
