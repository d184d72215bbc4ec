source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built 1

set report $build/reports/paths_${mode}_$corner.txt
file delete $report
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
}

# ONE CORNER
# Each corner has a session of its own, so that no figure mixes corners.
read_db $build/final.odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
read_spef $build/views/megrim_tag_$corner.spef
read_constraints [file dirname [info script]]/../constraints/megrim_tag_$mode.sdc
# In functional mode the two clocks are asynchronous and every crossing has
# its own bound, so the missing common period, warned at each search, is
# expected.
suppress_message STA 1010
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "time unit is not 1 ps"
}

# Setup is judged at ss and hold at ff.
set check [dict get {ss max ff min} $corner]
set check_name [dict get {max setup min hold} $check]

# SELECTION BY INSTANCE NAME
# The netlist is flat, so the patterns match whole instance names such as
# u_conv_array/g_channel[2].g_lane[0].u_mac/acc[5]$_DFF_P_.
set register_cells [all_registers -cells]

proc registers {pattern {except ""}} {
    global register_cells
    set found {}
    foreach cell $register_cells {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

proc pins_of {cells filter} {
    set pins [get_pins -of_objects $cells -filter $filter]
    if {![llength $pins]} {
        error "no pins with $filter on [get_full_name [lindex $cells 0]] and the rest"
    }
    return $pins
}

# PATH CLASSES
# A class is a set of startpoints and a set of endpoints, an empty set
# standing for any. A path takes the first class that holds both its ends.
# Flop endpoints are D pins, so that the scan inputs, which keep their hold
# checks in functional mode, stay out of the functional classes.
set classes {}
proc path_class {name from to {checks {max min}}} {
    global classes
    lappend classes [dict create name $name from $from to $to checks $checks]
}

if {$mode eq "func"} {
    set memories {
        "layer banks"    g_bank*.u_layer_bank/u_macro
        "weight RAM"     u_weight_ram/u_macro
        "feature buffer" u_feature_buf/u_macro
        "dense RAM"      u_dense_ram/u_macro
    }
    foreach {name pattern} $memories {
        path_class "read $name" [registers $pattern] {}
    }
    foreach {name pattern} $memories {
        foreach macro [registers $pattern] {
            set instance [string map {/u_macro ""} [get_full_name $macro]]
            path_class "into $instance" {} [pins_of $macro "direction == input && name =~ *_in*"]
        }
    }

    set operands [concat [registers u_conv_array/*.u_mac/pixel_q*] [registers u_conv_array/*.u_mac/weight_q*]]
    path_class broadcast [registers u_broadcast/*] [pins_of $operands "name == D"]
    path_class multiply $operands [pins_of [registers u_conv_array/*.u_mac/product_q*] "name == D"]
    path_class accumulate {} [pins_of [registers u_conv_array/*.u_mac/acc*] "name == D"]
    # The running max is no class of the timing plan, but its paths rank among
    # the worst.
    path_class pool {} [pins_of [registers u_pool/* u_pool/u_requant/*] "name == D"]
    path_class requantize {} [pins_of [registers u_pool/u_requant/*] "name == D"]
    path_class "dense head" {} [pins_of [registers u_dense/* u_dense/*_word*] "name == D"]
}

# The reset pins are bounded by set_max_delay into their synchronizers.
path_class resets [get_ports {core_rst_n cfg_rst_n}] {} max

# The handshake crossing is bounded by set_max_delay in functional mode, with
# no hold relation. The shift mode clocks both trees as one and times it fully.
set crossing_checks [dict get {func max shift {max min}} $mode]
path_class "port cfg_clk to core_clk" [registers u_cdc_handshake/*] [pins_of [registers u_regs/*] "name == D"] $crossing_checks
path_class "port core_clk to cfg_clk" [registers u_regs/*] [pins_of [registers u_cdc_handshake/*] "name == D"] $crossing_checks

# Chain 7 holds the cfg_clk flops and ends on scan_out[7].
if {$mode eq "func"} {
    set scan_outputs {
        core_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
        cfg_clk  {scan_out[7]}
    }
} else {
    set scan_outputs {
        shift_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    }
    path_class "scan enable" [get_ports scan_en] {}
}
foreach {clock names} $scan_outputs {
    set outputs [get_ports $names]
    if {[llength $outputs] != [llength $names]} {
        error "scan outputs missing among $names"
    }
    set inputs [pins_of [all_registers -clock $clock -cells] "name == SI"]
    path_class "scan $clock" {} [concat $inputs $outputs]
}

proc worst_paths {check count from to args} {
    set options [list -path_delay $check -group_path_count $count -endpoint_path_count 1 {*}$args]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set ranked {}
    foreach path [find_timing_paths {*}$options] {
        lappend ranked [list [get_property $path slack] $path]
    }
    set paths {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend paths [lindex $entry 1]
    }
    return $paths
}

# CLASS OF A PATH
set members {}
foreach class $classes {
    set starts {}
    foreach cell [dict get $class from] {
        dict set starts [get_full_name $cell] 1
    }
    set ends {}
    foreach pin [dict get $class to] {
        dict set ends [get_full_name $pin] 1
    }
    lappend members [list [dict get $class name] $starts $ends]
}

proc class_of {path} {
    global members
    set start [get_property $path startpoint]
    if {[sta::Pin_is_top_level_port $start]} {
        set start_name [get_full_name $start]
    } else {
        set start_name [get_full_name [$start instance]]
    }
    set end_name [get_full_name [get_property $path endpoint]]
    foreach entry $members {
        lassign $entry name starts ends
        if {([dict size $starts] == 0 || [dict exists $starts $start_name])
            && ([dict size $ends] == 0 || [dict exists $ends $end_name])} {
            return $name
        }
    }
    return other
}

proc group_of {path} {
    if {[$path is_path_delay]} {
        return max_delay
    }
    if {[$path is_gated_clock]} {
        return gating
    }
    return [get_name [get_property $path endpoint_clock]]
}

proc ends_of {path} {
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# WORST ENDPOINTS
set count [dict get {max 20 min 10} $check]
set worst [worst_paths $check $count {} {}]
if {[llength $worst] < $count} {
    error "only [llength $worst] $check_name paths found"
}
set endpoint_rows {}
set rank 0
foreach path $worst {
    incr rank
    lappend endpoint_rows [format "%-4d %9.1f  %-10s %-30s %-66s %s" $rank [get_property $path slack] \
        [group_of $path] [class_of $path] {*}[ends_of $path]]
}
# Path objects go stale at the next search, so the worst one is read now.
set path [lindex $worst 0]
set limit [format "Limiting class, %s at %s: %s, %.1f ps" $check_name $corner [class_of $path] [get_property $path slack]]

# WORST PATH OF EACH CLASS
# A class left without a path means that its selection has gone stale, so
# the run stops before the report is written.
set class_rows {}
set empty {}
foreach class $classes {
    set name [dict get $class name]
    if {$check in [dict get $class checks]} {
        set paths [worst_paths $check 1 [dict get $class from] [dict get $class to]]
    } else {
        # Untimed here, so the class is shown as such even when the timer
        # returns no path for it. Its selection is held by the other check.
        set paths [worst_paths $check 1 [dict get $class from] [dict get $class to] -unconstrained]
        if {![llength $paths]} {
            lappend class_rows [format "%-30s %9s  %-10s %-66s %s" $name - "not timed" - -]
            continue
        }
    }
    if {![llength $paths]} {
        lappend empty $name
        continue
    }
    set path [lindex $paths 0]
    if {[$path is_unconstrained]} {
        set row [list $name - "not timed"]
    } else {
        set row [list $name [format %.1f [get_property $path slack]] [group_of $path]]
    }
    lappend class_rows [format "%-30s %9s  %-10s %-66s %s" {*}$row {*}[ends_of $path]]
}
if {[llength $empty]} {
    error "path classes without a $check_name path: [join $empty {, }]"
}

# REPORT
set stream [open $report w]
puts $stream "megrim_tag final database, mode $mode, corner $corner, $check_name (flow/report_paths.tcl)"
puts $stream "\n$count worst $check_name endpoints\n"
puts $stream [format "%-4s %9s  %-10s %-30s %-66s %s" rank slack_ps group class startpoint endpoint]
puts $stream [join $endpoint_rows \n]
puts $stream "\nWorst $check_name path of each class\n"
puts $stream [format "%-30s %9s  %-10s %-66s %s" class slack_ps group startpoint endpoint]
puts $stream [join $class_rows \n]
puts $stream "\n$limit"
close $stream
puts [exec cat $report]
