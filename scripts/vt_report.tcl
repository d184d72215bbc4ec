set odb $::env(VT_ODB)
set report $::env(VT_REPORT)
set platform $::env(PLATFORM_DIR)
# Without an activity table only the Vt mix and the leakage are reported.
set activity_table [expr {[info exists ::env(VT_ACTIVITY)] ? $::env(VT_ACTIVITY) : ""}]
set slvt_max 35.0
set rvt_min 30.0
# The database before recovery is reported only, not held to the mix.
set check_mix [expr {![info exists ::env(VT_CHECK_MIX)] || $::env(VT_CHECK_MIX)}]

if {![file exists $odb]} {
    error "database $odb not found"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$odb holds no block"
}

# CELLS BY VT
# Fill, taps and decaps carry no logic and stay out of the mix, as do the macros.
set flavours {R RVT L LVT SL SLVT}
set counts {R 0 L 0 SL 0}
set other {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict set macros $name 1
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        dict incr counts $suffix
    } else {
        dict incr other $name
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]
                 + [tcl::mathop::+ 0 {*}[dict values $other]]}]
if {$total == 0} {
    error "no standard cells in $odb"
}

# LEAKAGE AT TT
# Leakage needs no activity, so no constraints are read.
source $platform/liberty_suppressions.tcl
foreach suffix {R L SL} {
    if {[dict get $counts $suffix] == 0} {
        continue
    }
    set vt [dict get $flavours $suffix]
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]]
    set libs [lsearch -all -inline -not $libs *FAKE*]
    if {[llength $libs] != 5} {
        error "TT Liberty of $vt incomplete under $platform/lib/NLDM: $libs"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach macro [dict keys $macros] {
    set lib $platform/lib/NLDM/$macro.lib
    if {![file exists $lib]} {
        error "no Liberty for macro $macro"
    }
    read_liberty $lib
}

set unbound {}
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        lappend unbound [get_full_name $inst]
    }
}

# design_power lists internal, switching, leakage and total power for the whole
# design, then for sequential, combinational, clock, macro and pad cells.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
    error "unexpected power result: $power"
}
set leakage_total [lindex $power 2]
set leakage_macro [lindex $power 18]

# WORKLOAD ACTIVITY
# The table holds each simulated RTL signal bit with its transitions and duty
# over the traffic window. read_vcd would match little more than the ports,
# because the flat netlist joins generate scopes with '.' and names each flop
# after its register bit plus a yosys cell suffix. The sources are therefore
# matched by name here, and the rest of the netlist is propagated.
proc rtl_name {name} {
    regsub {\$_[A-Z]+_[A-Z0-9]*_$} [string map {\\ {}} $name] {} name
    return [string map {. /} $name]
}

# Synthesis names an array bit base[word][bit] after memory words, which need
# not be the array's elements, or base[index] after a flat vector. A one-bit
# vector loses its [0].
proc simulated_name {name} {
    global simulated array_widths word_widths
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $name -> base word bit] && [dict exists $array_widths $base]
        && [dict exists $word_widths $base]} {
        set word_width [dict get $word_widths $base]
        if {$word_width != [dict get $array_widths $base] || ![dict exists $simulated $name]} {
            set name [format "%s{%d}" $base [expr {$word * $word_width + $bit}]]
        }
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && [dict exists $array_widths $base]
              && ![dict exists $simulated $name]} {
        set name [format "%s{%d}" $base $bit]
    } elseif {![dict exists $simulated $name] && [dict exists $simulated "$name\[0\]"]} {
        set name "$name\[0\]"
    }
    return [expr {[dict exists $simulated $name] ? $name : ""}]
}

set problems {}
set activity_lines {}
if {$activity_table ne ""} {
    foreach name {VT_SPEF VT_SDC} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            error "$name not given or not found"
        }
    }
    read_spef $::env(VT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VT_SDC)

    if {![file exists $activity_table]} {
        error "activity table $activity_table not found"
    }
    set stream [open $activity_table]
    set simulated {}
    set array_widths {}
    set window {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^# window_ns ([0-9.]+) ([0-9.]+)$} $line -> window_start window_end]} {
            set window [list $window_start $window_end]
        } elseif {[regexp {^# array (\S+) (\d+)$} $line -> base width]} {
            dict set array_widths $base $width
        } elseif {[string index $line 0] ne "#"} {
            lassign [split $line \t] name transitions duty
            dict set simulated $name [list $transitions $duty]
        }
    }
    close $stream
    if {[llength $window] != 2 || [dict size $simulated] == 0} {
        error "activity table $activity_table has no window or no signals"
    }
    set window_seconds [expr {($window_end - $window_start) * 1e-9}]
    set seconds_per_unit [sta::time_ui_sta 1.0]

    # Sources are the input ports, the register and memory outputs and the
    # clock gate outputs. The scan flops only have QN, so their duty is the
    # complement of the register's.
    set sources {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend clock_ports [get_full_name $port]
        }
    }
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend sources [list port $port [get_full_name $port] 0]
        }
    }
    set word_widths {}
    foreach pin [all_registers -output_pins] {
        set port_name [get_property $pin lib_pin_name]
        set cell_name [rtl_name [get_full_name [get_cells -of_objects $pin]]]
        switch -- $port_name {
            QN {lappend sources [list pin $pin $cell_name 1]}
            Q {lappend sources [list pin $pin $cell_name 0]}
            default {lappend sources [list pin $pin $cell_name/$port_name 0]}
        }
        if {[regexp {^(.*)\[\d+\]\[(\d+)\]$} $cell_name -> base bit]
            && (![dict exists $word_widths $base] || [dict get $word_widths $base] <= $bit)} {
            dict set word_widths $base [expr {$bit + 1}]
        }
    }
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        lappend sources [list pin $pin [rtl_name [get_full_name $cell]]/[get_property $pin lib_pin_name] 0]
    }

    set matched 0
    set unmatched {}
    foreach source $sources {
        lassign $source kind object name inverted
        set key [simulated_name $name]
        if {$key eq ""} {
            lappend unmatched $name
            continue
        }
        lassign [dict get $simulated $key] transitions duty
        set density [expr {$transitions / $window_seconds * $seconds_per_unit}]
        if {$inverted} {
            set duty [expr {1.0 - $duty}]
        }
        if {$kind eq "port"} {
            set_power_activity -input_ports $object -density $density -duty $duty
        } else {
            set_power_activity -pins $object -density $density -duty $duty
        }
        incr matched
    }

    # Every pin set above counts as input in the annotation summary.
    set summary_file [file rootname $report]_annotation.txt
    report_activity_annotation > $summary_file
    set stream [open $summary_file]
    set summary [read $stream]
    close $stream
    if {![regexp -line {^input\s+(\d+)$} $summary -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)$} $summary -> unannotated]} {
        error "annotation summary not understood: $summary"
    }
    set pins [expr {$annotated + $unannotated}]
    set source_share [expr {100.0 * $matched / [llength $sources]}]

    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] != 24 || [lsearch -regexp $power {(?i)nan|inf}] >= 0} {
        error "unexpected power result with activity: $power"
    }
    lassign $power power_internal power_switching power_leakage power_total
    set groups {}
    foreach {group offset} {sequential 4 combinational 8 clock 12 macro 16} {
        lappend groups [format "%s %.3f" $group [expr {[lindex $power [expr {$offset + 3}]] * 1e3}]]
    }

    lappend activity_lines [format "workload        traffic window %.0f to %.0f ns at TT, parasitics %s" \
        $window_start $window_end [file tail $::env(VT_SPEF)]]
    lappend activity_lines [format "annotated       %d of %d source pins (%.1f%%: ports, registers, memories, clock gates), %d of %d pins in all (%.1f%%), the rest propagated" \
        $matched [llength $sources] $source_share $annotated $pins [expr {100.0 * $annotated / $pins}]]
    if {[llength $unmatched]} {
        lappend activity_lines "not simulated   [llength $unmatched] source pins, e.g. [lrange $unmatched 0 4]"
    }
    lappend activity_lines [format "power at TT     %.3f mW: internal %.3f, switching %.3f, leakage %.4f mW" \
        [expr {$power_total * 1e3}] [expr {$power_internal * 1e3}] [expr {$power_switching * 1e3}] \
        [expr {$power_leakage * 1e3}]]
    lappend activity_lines "power by group  [join $groups {, }] mW"

    if {$annotated != $matched} {
        lappend problems "$annotated pins annotated, $matched set"
    }
    if {$source_share < 95.0} {
        lappend problems [format "only %.1f%% of the source pins found in the simulation" $source_share]
    }
    if {$power_internal <= 0.0 || $power_switching <= 0.0} {
        lappend problems "no dynamic power with the workload activity"
    }
} else {
    lappend activity_lines "workload        no activity table given, leakage without activity only"
}

# REPORT
set share {}
foreach suffix {R L SL} {
    dict set share $suffix [expr {100.0 * [dict get $counts $suffix] / $total}]
}
set lines {}
lappend lines "database        $odb"
lappend lines "standard cells  $total (fill, tap and decap excluded)"
foreach suffix {R L SL} {
    lappend lines [format "%-15s %6d  %5.1f%%" [dict get $flavours $suffix] [dict get $counts $suffix] \
        [dict get $share $suffix]]
}
dict for {name count} $other {
    lappend lines [format "%-15s %6d  (no Vt suffix)" $name $count]
}
lappend lines [format "leakage at TT   %.4f mW, of which standard cells %.4f mW and macros %.4f mW" \
    [expr {$leakage_total * 1e3}] [expr {($leakage_total - $leakage_macro) * 1e3}] [expr {$leakage_macro * 1e3}]]
if {[llength $unbound]} {
    lappend lines "without Liberty [llength $unbound] instances, e.g. [lrange $unbound 0 4]"
}
lappend lines {*}$activity_lines

if {$check_mix && [dict get $share SL] > $slvt_max} {
    lappend problems [format "SLVT %.1f%% above %.0f%%" [dict get $share SL] $slvt_max]
}
if {$check_mix && [dict get $share R] < $rvt_min} {
    lappend problems [format "RVT %.1f%% below %.0f%%" [dict get $share R] $rvt_min]
}
if {[dict size $other]} {
    lappend problems "[dict size $other] masters without a Vt suffix"
}
if {[llength $unbound]} {
    lappend problems "[llength $unbound] instances without Liberty, leakage incomplete"
}
if {[llength $problems]} {
    lappend lines "FAIL vt-report: [join $problems {, }]"
} else {
    lappend lines "PASS vt-report"
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $problems]} {
    exit 1
}
