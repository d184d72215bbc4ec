source [file dirname [info script]]/../flow/common.tcl
package require json
set ::clock_tree_built 1
set session_start [clock milliseconds]

proc progress {message} {
    puts [format "hold-classes %5.0f s: %s" [expr {([clock milliseconds] - $::session_start) / 1000.0}] $message]
}

proc fail {message} {
    puts "FAIL hold-classes: $message"
    exit 1
}

# Faults are collected and the run stops only before any table is written,
# so that a broken database shows all of them at once.
set problems {}
proc problem {message} {
    lappend ::problems $message
    puts "FAIL hold-classes: $message"
}

# RUN SETTINGS
foreach name {HOLD_CORNER HOLD_ODB HOLD_PARASITICS HOLD_OUT HOLD_TAG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(HOLD_CORNER)
set odb $::env(HOLD_ODB)
set parasitics $::env(HOLD_PARASITICS)
set out $::env(HOLD_OUT)
set tag $::env(HOLD_TAG)
# A database saved before hold repair must hold no hold<N> instances.
set repaired [expr {[info exists ::env(HOLD_REPAIRED)] ? $::env(HOLD_REPAIRED) : "yes"}]
if {$repaired ni {yes no}} {
    fail "HOLD_REPAIRED must be yes or no, not $repaired"
}
if {$corner ni {ss ff}} {
    fail "HOLD_CORNER must be ss or ff, not $corner"
}
if {![regexp {^[A-Za-z0-9_.-]+$} $tag]} {
    fail "HOLD_TAG must be letters, digits, dots, dashes or underscores, not $tag"
}
if {![file exists $odb]} {
    fail "no database at $odb"
}
if {$parasitics ne "placement" && ![file exists $parasitics]} {
    fail "no parasitics at $parasitics"
}

# ONE CORNER
# Only this corner's Liberty is read, since with both corners loaded the pin
# arrivals take their late values from SS and their early ones from FF. The
# input delays then sit at a clock arrival of this corner alone, which reads
# port inputs about 2 ps lower at FF than the flow's two-corner sessions.
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no block"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [expr {$corner eq "ss" ? $flow(WC_NLDM_LIB_FILES) : $flow(BC_NLDM_LIB_FILES)}]
foreach lib [concat $libraries $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
    read_constraints
    estimate_parasitics -placement
} else {
    read_spef $parasitics
    read_constraints
}

# The two clocks have no common period. The flow times their crossings for
# hold anyway, and the warning would otherwise land inside the JSON reports.
suppress_message STA 1010
progress "$odb loaded at $corner, parasitics $parasitics"

# CELL KINDS
set kinds {}
proc kind {inst} {
    global kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } elseif {"CLOCK" in [lmap mterm [$master getMTerms] {$mterm getSigType}]} {
        set kind [expr {[string match ICG* $name] ? "gate" : "register"}]
    } else {
        set cell [get_lib_cells -quiet */$name]
        if {![llength $cell]} {
            set kind other
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        }
    }
    dict set kinds $name $kind
    return $kind
}

proc area_um2 {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# INSTANCES BY TIMER NAME
# The database escapes brackets in flattened names and the timer's reports do
# not, so instances are looked up by the name without backslashes.
set instances {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $instances $name]} {
        problem "two instances read as $name"
    }
    dict set instances $name $inst
}

proc instance {name} {
    if {![dict exists $::instances $name]} {
        error "no instance $name in the database"
    }
    return [dict get $::instances $name]
}

proc timer_pin {inst mterm} {
    set pins [get_pins -quiet [$inst getName]/$mterm]
    if {[llength $pins] != 1} {
        error "[llength $pins] timer pins match [plain [$inst getName]]/$mterm"
    }
    return [lindex $pins 0]
}

# CLOCK NETWORK
set clock_nets {}
set sink_clocks {}
foreach clock {core_clk cfg_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        problem "no net on the clock port $clock"
        continue
    }
    set queue [list [$port getNet]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [lindex $queue $next]
        if {[dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] $clock
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [kind $inst]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {$kind in {register macro gate} && $clock_pin} {
                dict lappend sink_clocks [$inst getName] $clock
            }
            if {$kind in {buffer inverter} || ($kind eq "gate" && $clock_pin)} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

# LEAVES
# A leaf is the driver of the net on a sink's clock pin, and its parent the
# driver of the net on the leaf's clock or data input.
proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "[plain [$inst getName]] has no $direction pin"
}

proc net_driver {net} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
    if {[llength $drivers] + [llength $ports] != 1} {
        error "net [plain [$net getName]] has [expr {[llength $drivers] + [llength $ports]}] drivers"
    }
    if {[llength $ports]} {
        return [list port [[lindex $ports 0] getName]]
    }
    return [list inst [[lindex $drivers 0] getInst]]
}

set leaves {}
proc leaf_of {inst mterm} {
    global leaves
    set key [$inst getName]/$mterm
    if {[dict exists $leaves $key]} {
        return [dict get $leaves $key]
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock pin [plain $key] is not connected"
    }
    lassign [net_driver [$iterm getNet]] type leaf
    if {$type eq "port"} {
        set result [list "port $leaf" "-"]
    } else {
        set input ""
        foreach other [$leaf getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getSigType] eq "CLOCK"} {
                set input $other
            }
        }
        if {$input eq ""} {
            set input [signal_iterm $leaf input]
        }
        if {[$input getNet] eq "NULL"} {
            error "input of the leaf [plain [$leaf getName]] is not connected"
        }
        lassign [net_driver [$input getNet]] type parent
        set parent [expr {$type eq "port" ? "port $parent" : [plain [$parent getName]]}]
        set result [list [plain [$leaf getName]] $parent]
    }
    dict set leaves $key $result
    return $result
}

proc relation {launch capture} {
    lassign $launch launch_leaf launch_parent
    lassign $capture capture_leaf capture_parent
    if {$launch_leaf eq "-" || $capture_leaf eq "-"} {
        return port
    }
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf"
    }
    if {$launch_parent eq $capture_parent} {
        return "same parent"
    }
    return "different branches"
}

# TIMED PATHS
# One worst min path per endpoint, in the timer's JSON form, which carries the
# clock paths and the reconvergence credit along with the data path.
set report_index 0
proc min_checks {args} {
    global out tag report_index
    file mkdir $out
    set file $out/$tag.checks_[incr report_index].json
    report_checks -path_delay min -format json -endpoint_path_count 1 -group_path_count 1000000 {*}$args > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
        error "report_checks $args did not give a JSON list of checks"
    }
    set checks [dict get $report checks]
    if {[llength $checks] >= 1000000} {
        error "report_checks $args stopped at its path count of 1000000"
    }
    return $checks
}

proc picoseconds {value} {
    if {![string is double -strict $value]} {
        error "time value $value is not a number"
    }
    return [format %.2f [expr {$value * 1e12}]]
}

proc field {check key} {
    if {![dict exists $check $key]} {
        error "check [expr {[dict exists $check endpoint] ? [dict get $check endpoint] : "?"}] has no $key"
    }
    return [dict get $check $key]
}

proc point_mterm {point} {
    set instance [field $point instance]
    set pin [field $point pin]
    if {$instance eq ""} {
        return ""
    }
    if {[string first $instance/ $pin] != 0} {
        error "pin $pin is not on instance $instance"
    }
    return [string range $pin [string length $instance/] end]
}

# Start, end, clocks and leaves of one check.
proc path_summary {check} {
    set path [field $check source_path]
    set first [lindex $path 0]
    set last [lindex $path end]
    set start [field $check startpoint]
    set end [field $check endpoint]
    set summary [dict create start $start end $end slack [picoseconds [field $check slack]] \
        crpr [picoseconds [field $check crpr]] launch_clock [field $check source_clock] \
        capture_clock [field $check target_clock] launch_arrival - capture_arrival - \
        launch_leaf - capture_leaf - relation port start_port 0 end_port 0 end_mterm "" \
        end_kind "" hold_buffers 0 start_arrival [picoseconds [field [lindex $path 0] arrival]]]
    if {[field $first pin] ne $start || [field $last pin] ne $end} {
        error "data path of $end runs from [field $first pin] to [field $last pin]"
    }

    if {[field $first instance] eq ""} {
        if {[$::block findBTerm $start] eq "NULL"} {
            error "startpoint $start of $end is neither a pin nor a port"
        }
        dict set summary start_port 1
        set launch {- -}
    } else {
        set clock_point [lindex [field $check source_clock_path] end]
        if {[field $clock_point instance] ne [field $first instance]} {
            error "launch clock path of $end ends at [field $clock_point pin], not at [field $first instance]"
        }
        set launch [leaf_of [instance [field $clock_point instance]] [point_mterm $clock_point]]
        dict set summary launch_arrival [picoseconds [field $clock_point arrival]]
    }

    if {[field $last instance] eq ""} {
        if {[$::block findBTerm $end] eq "NULL"} {
            error "endpoint $end is neither a pin nor a port"
        }
        dict set summary end_port 1
        set capture {- -}
    } else {
        set clock_point [lindex [field $check target_clock_path] end]
        if {[field $clock_point instance] ne [field $last instance]} {
            error "capture clock path of $end ends at [field $clock_point pin], not at [field $last instance]"
        }
        set capture [leaf_of [instance [field $clock_point instance]] [point_mterm $clock_point]]
        dict set summary capture_arrival [picoseconds [field $clock_point arrival]]
        dict set summary end_mterm [point_mterm $last]
        dict set summary end_kind [kind [instance [field $last instance]]]
    }
    dict set summary launch_leaf [lindex $launch 0]
    dict set summary capture_leaf [lindex $capture 0]
    dict set summary relation [relation $launch $capture]

    set holds {}
    foreach point $path {
        set instance [field $point instance]
        if {[regexp {^hold[0-9]+$} [lindex [split $instance /] end]]} {
            dict set holds $instance 1
        }
    }
    dict set summary hold_buffers [dict size $holds]
    return $summary
}

proc path_class {summary} {
    dict with summary {
        if {(!$end_port && $end_mterm eq "SI" && $end_kind eq "register")
            || ($end_port && [string match scan_out* $end])
            || ($start_port && [string match scan_in* $start])} {
            return "scan shift"
        }
        if {$launch_clock ne $capture_clock} {
            return "register port crossing"
        }
        if {$start_port} {
            return "port input"
        }
        if {$end_port} {
            return "port output"
        }
        return functional
    }
}

# ENDPOINTS AT MOST 60 PS
set endpoint_rows {}
set endpoint_names {}
if {[catch {min_checks -slack_max 60} checks]} {
    problem $checks
    set checks {}
}
foreach check $checks {
    if {[catch {path_summary $check} summary]} {
        problem $summary
        continue
    }
    set end [dict get $summary end]
    if {[dict exists $endpoint_names $end]} {
        problem "endpoint $end reported twice"
        continue
    }
    if {[dict get $summary slack] > 60.0} {
        problem "endpoint $end has slack [dict get $summary slack] ps, above 60 ps"
    }
    dict set endpoint_names $end 1
    lappend endpoint_rows [join [list $end [dict get $summary slack] [dict get $summary start] [path_class $summary] \
        [dict get $summary launch_clock] [dict get $summary capture_clock] \
        [dict get $summary launch_arrival] [dict get $summary capture_arrival] [dict get $summary crpr] \
        [dict get $summary launch_leaf] [dict get $summary capture_leaf] [dict get $summary relation] \
        [dict get $summary hold_buffers] [dict get $summary start_arrival]] \t]
}
progress "[llength $endpoint_rows] endpoints read"
if {![llength $endpoint_rows]} {
    problem "no endpoint with hold slack of at most 60 ps"
}

# HOLD BUFFERS
# Some carry a hierarchical prefix (u_pool/hold7067), so the leaf name is
# matched. It must be hold and digits only, to leave out registers such as
# u_cdc_handshake/hold_addr[7].
set hold_names {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        lappend hold_names [$inst getName]
        if {[kind $inst] ne "buffer"} {
            problem "[plain [$inst getName]] is a [[$inst getMaster] getName], not a buffer"
        }
    }
}
set hold_names [lsort -dictionary $hold_names]
if {$repaired eq "yes" && ![llength $hold_names]} {
    problem "no instance named hold<N> in $odb"
}
if {$repaired eq "no" && [llength $hold_names]} {
    problem "[llength $hold_names] instances named hold<N> in $odb, which is taken as a database before hold repair"
}

# FORWARD TRACE
proc trace_ends {inst} {
    set ends {}
    set seen {}
    set stack [list $inst]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [[signal_iterm $inst output] getNet]
        if {$net eq "NULL"} {
            error "output of [plain [$inst getName]] is not connected"
        }
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set kind [kind $load]
            if {$kind in {buffer inverter}} {
                lappend stack $load
            } else {
                lappend ends [list pin [$load getName] [[$iterm getMTerm] getName] $kind]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port [$bterm getName]]
            }
        }
    }
    if {![llength $ends]} {
        error "drives no cell input and no port"
    }
    return $ends
}

# BACKWARD TRACE
proc trace_start {inst} {
    set seen {}
    while {1} {
        set net [[signal_iterm $inst input] getNet]
        if {$net eq "NULL"} {
            error "input of [plain [$inst getName]] is not connected"
        }
        if {[dict exists $seen [$net getName]]} {
            error "buffer loop through [plain [$net getName]]"
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            error "net [plain [$net getName]] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set kind [kind $inst]
        if {$kind ni {buffer inverter}} {
            return [list pin [$inst getName] [[$driver getMTerm] getName] $kind]
        }
    }
}

# CLOCK SIDES
# Ports other than reg_* and cfg_rst_n take no side. Otherwise the scan_en
# buffer, which reaches SE pins in both domains, would count as a crossing.
proc port_clocks {name} {
    return [expr {[regexp {^(reg_|cfg_)} $name] ? "cfg_clk" : ""}]
}

proc sink_clock {inst} {
    set name [$inst getName]
    if {![dict exists $::sink_clocks $name]} {
        error "no clock reaches [plain $name]"
    }
    return [dict get $::sink_clocks $name]
}

set cones {fanin {} fanout {}}
proc cone_clocks {net side} {
    global cones
    set key [$net getName]
    if {[dict exists $cones $side $key]} {
        return [dict get $cones $side $key]
    }
    dict set cones $side $key {}
    set clocks {}
    set port_type [expr {$side eq "fanin" ? "INPUT" : "OUTPUT"}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $port_type} {
            lappend clocks {*}[port_clocks [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {($side eq "fanin" && ![$iterm isOutputSignal]) || ($side eq "fanout" && ![$iterm isInputSignal])} {
            continue
        }
        set inst [$iterm getInst]
        set kind [kind $inst]
        if {$kind in {register macro gate}} {
            lappend clocks {*}[sink_clock $inst]
        } elseif {$kind in {buffer inverter logic}} {
            foreach other [$inst getITerms] {
                set onward [expr {$side eq "fanin" ? [$other isInputSignal] : [$other isOutputSignal]}]
                if {$onward && [$other getNet] ne "NULL"} {
                    lappend clocks {*}[cone_clocks [$other getNet] $side]
                }
            }
        }
    }
    set clocks [lsort -unique $clocks]
    dict set cones $side $key $clocks
    return $clocks
}

# Registers, SRAMs and clock gates in the fanout cone of a cell, through
# every combinational cell.
proc capture_ends {inst} {
    set ends {}
    set seen {}
    set stack [list $inst]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set kind [kind $load]
                if {$kind in {register macro gate}} {
                    lappend ends [list pin [$load getName] [[$iterm getMTerm] getName] $kind]
                } elseif {$kind in {buffer inverter logic}} {
                    lappend stack $load
                }
            }
        }
    }
    return $ends
}

# CLASSES
# The first class that fits is taken, so a chain from a reg_* input to
# core_clk logic is a crossing and not a port input.
proc classify {inst} {
    set start [trace_start $inst]
    set ends [trace_ends $inst]
    if {[lindex $start 0] eq "port" && [string match scan_in* [lindex $start 1]]} {
        return [list "scan shift" $start $ends]
    }
    foreach end $ends {
        if {([lindex $end 0] eq "pin" && [lindex $end 2] eq "SI" && [lindex $end 3] eq "register")
            || ([lindex $end 0] eq "port" && [string match scan_out* [lindex $end 1]])} {
            return [list "scan shift" $start [linsert [lsearch -all -inline -not -exact $ends $end] 0 $end]]
        }
    }
    set launch [cone_clocks [[signal_iterm $inst input] getNet] fanin]
    set capture [cone_clocks [[signal_iterm $inst output] getNet] fanout]
    if {("cfg_clk" in $launch && "core_clk" in $capture) || ("core_clk" in $launch && "cfg_clk" in $capture)} {
        return [list "register port crossing" $start $ends]
    }
    if {[lindex $start 0] eq "port"} {
        return [list "port input" $start $ends]
    }
    foreach end $ends {
        if {[lindex $end 0] eq "pin"} {
            return [list functional $start $ends]
        }
    }
    return [list "port output" $start $ends]
}

proc describe {point} {
    if {[lindex $point 0] eq "port"} {
        return [lindex $point 1]
    }
    return [plain [lindex $point 1]]/[lindex $point 2]
}

set classes {}
foreach name $hold_names {
    set inst [$block findInst $name]
    if {[catch {classify $inst} result]} {
        problem "hold buffer [plain $name] not classed: $result"
        # A failed cone walk leaves nets marked empty, so the cones start over.
        set cones {fanin {} fanout {}}
        continue
    }
    dict set classes $name $result
}

progress "[dict size $classes] of [llength $hold_names] hold buffers classed"

# CLOCK ARRIVAL
# Late arrival at the flop clock pins of each clock, the SRAMs left out.
set clock_means {}
foreach clock {core_clk cfg_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $values]} {
        problem "no $clock flops"
        continue
    }
    dict set clock_means $clock [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# SCAN SHIFT PATHS
# The worst min path to each scan hold buffer's SI pin or scan_out port must
# start where the netlist trace starts.
set scan_ends {}
dict for {name result} $classes {
    lassign $result class start ends
    if {$class ne "scan shift"} {
        continue
    }
    set end [lindex $ends 0]
    if {[lindex $end 0] eq "port"} {
        set object [get_ports -quiet [lindex $end 1]]
    } elseif {[catch {timer_pin [$block findInst [lindex $end 1]] [lindex $end 2]} object]} {
        problem "hold buffer [plain $name]: $object"
        continue
    }
    if {[llength $object] != 1} {
        problem "hold buffer [plain $name]: no timer object for [describe $end]"
        continue
    }
    dict set scan_ends [describe $end] $object
}
set scan_paths {}
if {[dict size $scan_ends]} {
    if {[catch {min_checks -to [dict values $scan_ends]} checks]} {
        problem $checks
        set checks {}
    }
    foreach check $checks {
        if {[catch {path_summary $check} summary]} {
            problem $summary
            continue
        }
        dict set scan_paths [dict get $summary end] $summary
    }
}

progress "[dict size $scan_paths] scan shift paths read"

# HOLD BUFFER ROWS
set hold_rows {}
dict for {name result} $classes {
    lassign $result class start ends
    set inst [$block findInst $name]
    set row [dict create hold_buffer [plain $name] cell [[$inst getMaster] getName] \
        area_um2 [format %.4f [area_um2 $inst]] class $class start [describe $start] \
        ends [join [lmap end $ends {describe $end}] " "] end_pin [describe [lindex $ends 0]] launch - capture - \
        launch_leaf - capture_leaf - leaf_relation - launch_arrival_ps - capture_arrival_ps - \
        crpr_ps - capture_minus_launch_ps - path_slack_ps - port - port_register - \
        port_register_leaf - port_register_clock - port_register_arrival_ps - clock_mean_ps - \
        arrival_minus_mean_ps - port_register_count -]

    if {$class eq "scan shift"} {
        set end [describe [lindex $ends 0]]
        if {[lindex $start 0] eq "pin" && [lindex $start 3] ne "register"} {
            problem "scan hold buffer [plain $name] starts at [describe $start], a [lindex $start 3] cell"
            continue
        }
        if {![dict exists $scan_paths $end]} {
            problem "scan hold buffer [plain $name]: no timed min path to $end"
            continue
        }
        set summary [dict get $scan_paths $end]
        if {[dict get $summary start] ne [describe $start]} {
            problem "scan hold buffer [plain $name]: the worst path to $end starts at [dict get $summary start], the trace at [describe $start]"
            continue
        }
        set launch [expr {[lindex $start 0] eq "port" ? [lindex $start 1] : [plain [lindex $start 1]]}]
        set capture [expr {[lindex $ends 0 0] eq "port" ? [lindex $ends 0 1] : [plain [lindex $ends 0 1]]}]
        set difference -
        if {[dict get $summary relation] ne "port"} {
            set difference [format %.2f [expr {[dict get $summary capture_arrival] - [dict get $summary launch_arrival]}]]
        }
        dict set row end_pin $end
        dict set row launch $launch
        dict set row capture $capture
        dict set row launch_leaf [dict get $summary launch_leaf]
        dict set row capture_leaf [dict get $summary capture_leaf]
        dict set row leaf_relation [dict get $summary relation]
        dict set row launch_arrival_ps [dict get $summary launch_arrival]
        dict set row capture_arrival_ps [dict get $summary capture_arrival]
        dict set row crpr_ps [dict get $summary crpr]
        dict set row capture_minus_launch_ps $difference
        dict set row path_slack_ps [dict get $summary slack]
    }

    # The latest register reached sets the need, so it stands for the port.
    if {$class eq "port input"} {
        # An SRAM input or a clock gate's enable captures like a register.
        # The SRAM's LEF does not mark its clock pin, so that comes from
        # Liberty.
        set registers [lmap end $ends {expr {[lindex $end 0] eq "pin" && [lindex $end 3] in {register macro gate} ? $end : [continue]}}]
        if {![llength $registers]} {
            # A hold buffer ahead of a logic cone: the capture points lie
            # beyond it.
            set registers [capture_ends $inst]
        }
        if {![llength $registers]} {
            problem "port input hold buffer [plain $name] reaches no register, SRAM or clock gate"
            continue
        }
        set latest ""
        foreach end $registers {
            set register [$block findInst [lindex $end 1]]
            set clock_mterm ""
            foreach iterm [$register getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set clock_mterm [[$iterm getMTerm] getName]
                }
            }
            if {$clock_mterm eq "" && [[$register getMaster] isBlock]} {
                foreach port [get_lib_pins -quiet */[[$register getMaster] getName]/*] {
                    if {[get_property $port is_clock]} {
                        set clock_mterm [get_name $port]
                    }
                }
            }
            if {[catch {
                set clock [lindex [sink_clock $register] 0]
                set arrival [get_property [timer_pin $register $clock_mterm] arrival_max_rise]
                set leaf [lindex [leaf_of $register $clock_mterm] 0]
            } message]} {
                problem "port input hold buffer [plain $name]: $message"
                set latest ""
                break
            }
            if {$latest eq "" || $arrival > [lindex $latest 1]} {
                set latest [list $end $arrival $leaf $clock]
            }
        }
        if {$latest eq ""} {
            continue
        }
        lassign $latest end arrival leaf clock
        if {![dict exists $clock_means $clock]} {
            problem "port input hold buffer [plain $name]: no mean arrival for $clock"
            continue
        }
        set mean [dict get $clock_means $clock]
        dict set row end_pin [describe $end]
        dict set row port [lindex $start 1]
        dict set row port_register [plain [lindex $end 1]]
        dict set row port_register_leaf $leaf
        dict set row port_register_clock $clock
        dict set row port_register_arrival_ps [format %.2f $arrival]
        dict set row clock_mean_ps [format %.2f $mean]
        dict set row arrival_minus_mean_ps [format %.2f [expr {$arrival - $mean}]]
        dict set row port_register_count [llength $registers]
    }
    lappend hold_rows $row
}

# STOP ON ANY FAULT
if {[llength $problems]} {
    puts "FAIL hold-classes: [llength $problems] faults in $odb at $corner, no table written"
    exit 1
}

# TABLES
file mkdir $out
set endpoint_columns {endpoint slack_ps startpoint class launch_clock capture_clock launch_arrival_ps \
    capture_arrival_ps crpr_ps launch_leaf capture_leaf leaf_relation hold_buffers start_arrival_ps}
set stream [open $out/$tag.endpoints.tsv.new w]
puts $stream "# scripts/hold_classes.tcl: endpoints with hold slack of at most 60 ps, $tag, $corner, [file normalize $odb], parasitics $parasitics"
puts $stream [join $endpoint_columns \t]
puts $stream [join $endpoint_rows \n]
puts $stream "# end of table, [llength $endpoint_rows] rows"
close $stream

set hold_columns {hold_buffer cell area_um2 class start ends end_pin launch capture launch_leaf capture_leaf \
    leaf_relation launch_arrival_ps capture_arrival_ps crpr_ps capture_minus_launch_ps path_slack_ps port \
    port_register port_register_leaf port_register_clock port_register_arrival_ps clock_mean_ps \
    arrival_minus_mean_ps port_register_count}
set stream [open $out/$tag.hold_buffers.tsv.new w]
puts $stream "# scripts/hold_classes.tcl: hold buffers, $tag, $corner, [file normalize $odb], parasitics $parasitics"
puts $stream [join $hold_columns \t]
foreach row $hold_rows {
    puts $stream [join [lmap column $hold_columns {dict get $row $column}] \t]
}
puts $stream "# end of table, [llength $hold_rows] rows"
close $stream

file rename -force $out/$tag.endpoints.tsv.new $out/$tag.endpoints.tsv
file rename -force $out/$tag.hold_buffers.tsv.new $out/$tag.hold_buffers.tsv
puts "PASS hold-classes $tag: [llength $endpoint_rows] endpoints at most 60 ps, [llength $hold_rows] hold buffers classed at $corner"
