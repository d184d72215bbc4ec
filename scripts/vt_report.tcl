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

# SPARE TABLE
# Without a table every standard cell counts as a function cell, as in the
# databases from before the spare cells.
set spare_groups {}
if {[info exists ::env(VT_SPARES)]} {
    set spare_file $::env(VT_SPARES)
    set columns {instance master vt kind domain cluster x_um y_um orient ties}
    set table_problems {}
    if {![file isfile $spare_file] || ![file readable $spare_file]} {
        lappend table_problems "spare table $spare_file not found or unreadable"
    } else {
        set stream [open $spare_file]
        set table_lines [split [string trim [read $stream] \n] \n]
        close $stream
        if {[lindex $table_lines 0] ne [join $columns \t] || [llength $table_lines] < 2} {
            lappend table_problems "spare table $spare_file has no header or no rows"
            set table_lines {}
        }
        set unreadable {}
        set missing {}
        set changed {}
        foreach line [lrange $table_lines 1 end] {
            set fields [split $line \t]
            lassign $fields name master_name vt kind
            if {[llength $fields] != [llength $columns] || [dict exists $spare_groups $name]
                || $kind ni {inverter buffer nand2 nor2 aoi21 oai21 aoi22 xor2 xnor2 tie flop}} {
                lappend unreadable $line
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend missing $name
                continue
            }
            if {[[$inst getMaster] getName] ne $master_name} {
                lappend changed "$name ([[$inst getMaster] getName])"
            }
            dict set spare_groups $name [expr {$kind in {tie flop} ? $kind : "gate"}]
        }
        if {[llength $unreadable]} {
            lappend table_problems "[llength $unreadable] unreadable or repeated lines in $spare_file, e.g. {[string map {\t " "} [lindex $unreadable 0]]}"
        }
        if {[llength $missing]} {
            lappend table_problems "[llength $missing] spare cells of $spare_file not in $odb, e.g. [lrange $missing 0 4]"
        }
        if {[llength $changed]} {
            lappend table_problems "[llength $changed] spare cells with another master than in $spare_file, e.g. [lrange $changed 0 4]"
        }
    }
    # The report is written with the verdict alone, so that no earlier report
    # is taken for this one.
    if {[llength $table_problems]} {
        set verdict "FAIL vt-report: [join $table_problems {, }]"
        file mkdir [file dirname $report]
        set stream [open $report w]
        puts $stream "database        $odb\n$verdict"
        close $stream
        puts $verdict
        exit 1
    }
}

# CELLS BY VT
# Fill, taps and decaps carry no logic and stay out of the mix, as do the macros.
set flavours {R RVT L LVT SL SLVT}
set counts {R 0 L 0 SL 0}
set other {}
set macros {}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set function_counts {R 0 L 0 SL 0}
set function_other 0
set cell_count {function 0 gate 0 flop 0 tie 0}
set cell_area {function 0.0 gate 0.0 flop 0.0 tie 0.0}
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
    set group function
    if {[dict exists $spare_groups [$inst getName]]} {
        set group [dict get $spare_groups [$inst getName]]
    }
    dict incr cell_count $group
    dict set cell_area $group [expr {[dict get $cell_area $group]
                                     + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        dict incr counts $suffix
        if {$group eq "function"} {
            dict incr function_counts $suffix
        }
    } else {
        dict incr other $name
        if {$group eq "function"} {
            incr function_other
        }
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

# Internal, switching, leakage and total power summed over the given cells.
proc power_sum {cells} {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sums [lmap sum $sums part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
    }
    return $sums
}

# Spares by their database names, which keep the backslashes that get_cells
# would read as escapes.
set spare_cells {}
set spare_flops {}
set spare_ties {}
set spare_full_names {}
if {[dict size $spare_groups]} {
    foreach cell [get_cells *] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $spare_groups $name]} {
            lappend spare_cells $cell
            dict set spare_full_names [get_full_name $cell] 1
            switch [dict get $spare_groups $name] {
                flop {lappend spare_flops $cell}
                tie {lappend spare_ties $cell}
            }
        }
    }
    set spare_leakage [lindex [power_sum $spare_cells] 2]
}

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
        # Spare flops have no RTL register, and their D is tied.
        if {[dict exists $spare_full_names [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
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

    # A tie output has no input to propagate from, so the power engine would
    # give it the default input activity (0.1 per ps in these libraries) and
    # the spare gates would switch. The spare ties are held at their constant
    # instead, after the summary above so that they are not counted as
    # workload sources.
    foreach cell $spare_ties {
        set duty [expr {[string match TIEHI* [get_property [get_property $cell liberty_cell] name]] ? 1.0 : 0.0}]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set_power_activity -pins $pin -density 0.0 -duty $duty
        }
    }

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

# SPARE POWER
# A spare flop's clock power is its own internal power plus its part of the
# clock nets that reach its CLK pin. Each such net's driver power is shared
# out by Liberty pin capacitance, the spare CLK pins' part against every load
# pin of the net. A net driven from a port has no driver power to share.
set spare_power_lines {}
if {$activity_table ne "" && [dict size $spare_groups]} {
    set scene [sta::cmd_scene]
    set spare_power [power_sum $spare_cells]
    set flop_internal [lindex [power_sum $spare_flops] 0]
    set clock_pins {}
    set clock_nets {}
    foreach flop $spare_flops {
        set pin [$flop find_pin CLK]
        set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
        if {$net eq "NULL"} {
            lappend problems "spare flop [get_full_name $flop] has no clock net"
            continue
        }
        dict set clock_pins [get_full_name $pin] 1
        dict set clock_nets [get_full_name $net] $net
    }
    set driver_share 0.0
    set port_driven 0
    dict for {net_name net} $clock_nets {
        set spare_cap 0.0
        set net_cap 0.0
        set driver_power 0.0
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
            incr port_driven
        }
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port]} {
                continue
            } elseif {[$pin is_driver]} {
                set driver_power [expr {$driver_power + [lindex [sta::instance_power [$pin instance] $scene] 3]}]
            } elseif {[$pin is_load] && [$pin liberty_port] ne "NULL"} {
                set cap [[$pin liberty_port] capacitance $scene max]
                set net_cap [expr {$net_cap + $cap}]
                if {[dict exists $clock_pins [get_full_name $pin]]} {
                    set spare_cap [expr {$spare_cap + $cap}]
                }
            }
        }
        if {$net_cap <= 0.0} {
            lappend problems "no pin capacitance on spare clock net $net_name"
            continue
        }
        set driver_share [expr {$driver_share + $driver_power * $spare_cap / $net_cap}]
    }
    set clock_group [lindex $power 15]
    set spare_clock [expr {$flop_internal + $driver_share}]

    lassign $spare_power spare_internal spare_switching spare_leakage_active spare_total_power
    lappend spare_power_lines [format "spare power     %.4f mW: internal %.4f, switching %.4f, leakage %.6f mW, with the %d spare tie outputs held constant" \
        [expr {$spare_total_power * 1e3}] [expr {$spare_internal * 1e3}] [expr {$spare_switching * 1e3}] \
        [expr {$spare_leakage_active * 1e3}] [llength $spare_ties]]
    lappend spare_power_lines [format "spare clock     %.4f mW, %.2f%% of the clock group's %.3f mW: flop internal %.4f mW, clock drivers %.4f mW over %d nets (%d driven by a port)" \
        [expr {$spare_clock * 1e3}] [expr {100.0 * $spare_clock / $clock_group}] [expr {$clock_group * 1e3}] \
        [expr {$flop_internal * 1e3}] [expr {$driver_share * 1e3}] [dict size $clock_nets] $port_driven]
    lappend spare_power_lines "clock method    spare flop internal power, plus for each clock net of a spare CLK pin its driver's power times the spare CLK pins' share of the net's load pin capacitance"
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

# Spare cells apart from the function cells
if {[dict size $spare_groups]} {
    set function_total [dict get $cell_count function]
    foreach {label group} {{function cells} function {spare gates} gate {spare flops} flop {spare tie cells} tie} {
        lappend lines [format "%-15s %6d  %9.2f um2" $label [dict get $cell_count $group] [dict get $cell_area $group]]
    }
    foreach suffix {R L SL} {
        lappend lines [format "%-15s %6d  %5.1f%%" "function [dict get $flavours $suffix]" \
            [dict get $function_counts $suffix] [expr {100.0 * [dict get $function_counts $suffix] / $function_total}]]
    }
    if {$function_other} {
        lappend lines [format "%-15s %6d  (no Vt suffix)" "function other" $function_other]
    }
    set leakage_cells [expr {$leakage_total - $leakage_macro}]
    lappend lines [format "spare leakage   %.6f mW at TT, %.2f%% of the standard cells and %.3f%% of the total" \
        [expr {$spare_leakage * 1e3}] [expr {100.0 * $spare_leakage / $leakage_cells}] \
        [expr {100.0 * $spare_leakage / $leakage_total}]]
    lappend lines {*}$spare_power_lines
    set spare_total [expr {[dict get $cell_count gate] + [dict get $cell_count flop] + [dict get $cell_count tie]}]
    if {$spare_total != [dict size $spare_groups]} {
        lappend problems "[expr {[dict size $spare_groups] - $spare_total}] spare cells counted as fill, tap, decap or macros"
    }
}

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
