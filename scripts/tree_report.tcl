source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1
set session_start [clock milliseconds]

set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "final"}]
set reports [expr {[info exists ::env(TREE_REPORTS)] ? $::env(TREE_REPORTS) : "$build/reports"}]
set report $reports/tree_$stage.txt
set table $reports/tree_$stage.tsv
file delete $report $table

proc fail {message} {
    puts "FAIL tree-report $::stage: $message"
    exit 1
}

# Faults are collected and the run stops only before the report is written,
# so that a broken database shows all of them at once.
set problems {}
proc problem {message} {
    lappend ::problems $message
    puts "FAIL tree-report $::stage: $message"
}

# ONE CORNER
# The placement estimate is repeated once the clocks exist, since clock nets
# take their own wire values.
if {$stage ni {cts final}} {
    fail "TREE_STAGE must be cts (placement parasitics) or final (SS SPEF), not $stage"
}
set odb [expr {[info exists ::env(TREE_ODB)] ? $::env(TREE_ODB) : "$build/$stage.odb"}]
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : "$build/views/megrim_tag_ss.spef"}]
if {![file exists $odb]} {
    fail "no database at $odb"
}
if {$stage eq "final" && ![file exists $spef]} {
    fail "no parasitics at $spef"
}
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $flow(WC_NLDM_LIB_FILES) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
set sdc [file normalize [file dirname [info script]]/../constraints/megrim_tag_func.sdc]
if {$stage eq "cts"} {
    estimate_parasitics -placement
    read_constraints $sdc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $spef
    read_constraints $sdc
    set parasitics "read from [file tail $spef]"
}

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

# CLOCK NETWORK
set clock_nets {}
set sink_clocks {}
set clock_cells {}
set clock_logic {}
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
                dict set clock_cells [$inst getName] [list $inst $clock [expr {$kind eq "gate" ? "gate" : "buffer"}]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {!$clock_pin} {
                dict set clock_logic [$inst getName] 1
            }
        }
    }
}

# HOLD BUFFERS
# Some carry a hierarchical prefix (u_pool/hold7067), so the leaf name is
# matched. It must be hold and digits only, to leave out registers such as
# u_cdc_handshake/hold_addr[7].
set hold_names {}
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        continue
    }
    lappend hold_names [$inst getName]
    set hold_area [expr {$hold_area + [area_um2 $inst]}]
    dict incr hold_masters [[$inst getMaster] getName]
    if {[kind $inst] ne "buffer"} {
        problem "[plain [$inst getName]] is a [[$inst getMaster] getName], not a buffer"
    }
}
set hold_names [lsort -dictionary $hold_names]
if {![llength $hold_names]} {
    problem "no instance named hold<N> in $odb"
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "[plain [$inst getName]] has no $direction pin"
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

# UNITS
# A layer bank is named by its generate index (g_bank[3].u_layer_bank is
# g_bank[3]).
proc unit_of {name} {
    set name [plain $name]
    if {[string first / $name] < 0} {
        return "top level"
    }
    set unit [lindex [split $name /] 0]
    regexp {^([^.]+\[[0-9]+\])\.} $unit -> unit
    return $unit
}

# CLASSES
# The first class that fits is taken, so a chain from a reg_* input to
# core_clk logic is a crossing and not a port input.
set class_names {scan "scan shift" crossing "register port crossing" input "port input" \
    output "port output" functional "functional"}
set class_counts [dict map {class label} $class_names {expr 0}]
set class_examples [dict map {class label} $class_names {list}]
set unit_counts {}
set shared_units 0

proc classify {inst} {
    set start [trace_start $inst]
    set ends [trace_ends $inst]
    if {[lindex $start 0] eq "port" && [string match scan_in* [lindex $start 1]]} {
        return [list scan "" $start $ends]
    }
    foreach end $ends {
        if {([lindex $end 0] eq "pin" && [lindex $end 2] eq "SI" && [lindex $end 3] eq "register")
            || ([lindex $end 0] eq "port" && [string match scan_out* [lindex $end 1]])} {
            return [list scan "" $start [linsert [lsearch -all -inline -not -exact $ends $end] 0 $end]]
        }
    }
    set launch [cone_clocks [[signal_iterm $inst input] getNet] fanin]
    set capture [cone_clocks [[signal_iterm $inst output] getNet] fanout]
    if {("cfg_clk" in $launch && "core_clk" in $capture) || ("core_clk" in $launch && "cfg_clk" in $capture)} {
        return [list crossing "" $start $ends]
    }
    if {[lindex $start 0] eq "port"} {
        return [list input "" $start $ends]
    }

    # unit from the sequential ends, else the logic ends
    set units {}
    foreach end $ends {
        if {[lindex $end 0] eq "pin" && [lindex $end 3] in {register macro gate}} {
            lappend units [unit_of [lindex $end 1]]
        }
    }
    if {![llength $units]} {
        foreach end $ends {
            if {[lindex $end 0] eq "pin"} {
                lappend units [unit_of [lindex $end 1]]
            }
        }
    }
    if {![llength $units]} {
        return [list output "" $start $ends]
    }
    return [list functional [join [lsort -dictionary -unique $units] +] $start $ends]
}

proc describe {point} {
    if {[lindex $point 0] eq "port"} {
        return "port [lindex $point 1]"
    }
    return "[plain [lindex $point 1]]/[lindex $point 2]"
}

foreach name $hold_names {
    set inst [$block findInst $name]
    if {[catch {classify $inst} result]} {
        problem "hold buffer [plain $name] not classed: $result"
        # A failed cone walk leaves nets marked empty, so the cones start over.
        set cones {fanin {} fanout {}}
        continue
    }
    lassign $result class unit start ends
    dict incr class_counts $class
    if {$class eq "functional"} {
        dict incr unit_counts $unit
        if {[string first + $unit] >= 0} {
            incr shared_units
        }
    }
    if {[llength [dict get $class_examples $class]] < 3} {
        set line "[plain $name]: [describe $start] -> [describe [lindex $ends 0]]"
        if {[llength $ends] > 1} {
            append line " and [expr {[llength $ends] - 1}] more"
        }
        if {$unit ne ""} {
            append line " ($unit)"
        }
        dict lappend class_examples $class $line
    }
}

# CLOCK ARRIVAL
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
set groups {}
foreach clock {core_clk cfg_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    dict set groups "$clock flops" $flops
    if {$clock eq "core_clk"} {
        dict set groups "SRAM clock pins" $macros
    }
}
if {$macro_count == 0 || [llength [dict get $groups "SRAM clock pins"]] != $macro_count} {
    problem "[llength [dict get $groups {SRAM clock pins}]] SRAM clock pins on core_clk for $macro_count SRAMs"
}
set arrivals {}
dict for {group pins} $groups {
    if {![llength $pins]} {
        problem "no $group"
        continue
    }
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    dict set arrivals $group [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

# CELLS
lassign [standard_cell_area] cell_count cell_area
set fill_count 0
set fill_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
        set fill_area [expr {$fill_area + [area_um2 $inst]}]
    }
}
set tree {buffer {count 0 area 0.0 masters {} core_clk 0 cfg_clk 0} gate {count 0 area 0.0 masters {} core_clk 0 cfg_clk 0}}
dict for {name entry} $clock_cells {
    lassign $entry inst clock kind
    dict with tree $kind {
        incr count
        set area [expr {$area + [area_um2 $inst]}]
        dict incr masters [[$inst getMaster] getName]
        incr $clock
    }
}

# WIRE LENGTH
# The router writes no junctions, so a wire with one is refused rather than
# read with guessed branch points.
set opcodes [dict create $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_POINT point \
    $odb::dbWireDecoder_POINT_EXT point $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA via \
    $odb::dbWireDecoder_RECT skip $odb::dbWireDecoder_ITERM skip $odb::dbWireDecoder_BTERM skip \
    $odb::dbWireDecoder_RULE skip $odb::dbWireDecoder_END_DECODE end]
set decoder [odb::dbWireDecoder]
set routed_nets 0
set layer_lengths {}
set clock_length 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    incr routed_nets
    set on_clock [dict exists $clock_nets [$net getName]]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        set step [expr {[dict exists $opcodes $opcode] ? [dict get $opcodes $opcode] : "unknown"}]
        if {$step eq "end"} {
            break
        }
        switch $step {
            path {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            point {
                lassign [$decoder getPoint] x y
                if {$last ne ""} {
                    set length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    dict incr layer_lengths $layer $length
                    if {$on_clock} {
                        incr clock_length $length
                    }
                }
                set last [list $x $y]
            }
            via {
                set layer [[$decoder getLayer] getName]
            }
            skip {}
            default {
                problem "wire of net [plain [$net getName]] has opcode $opcode (junction, short or virtual wire), not read"
                break
            }
        }
    }
}

# STOP ON ANY FAULT
if {[llength $problems]} {
    puts "FAIL tree-report $stage: [llength $problems] faults in $odb, no report written"
    exit 1
}

# REPORT
set seconds [expr {([clock milliseconds] - $session_start) / 1000.0}]
set lines {}
set rows {}
proc row {figure value} {
    lappend ::rows "$figure\t$value"
}
lappend lines "megrim_tag clock tree and hold buffers, $stage stage (scripts/tree_report.tcl)"
lappend lines "Database $odb, timed with the SS Liberty only, parasitics $parasitics"
lappend lines "and the functional constraints ([file tail $sdc]) with propagated clocks."
lappend lines ""
row stage $stage
row database $odb
row parasitics $parasitics

lappend lines "CLOCK ARRIVAL, LATE, SS"
lappend lines [format "%-16s %6s %9s %9s %9s %9s" sinks count min_ps max_ps mean_ps spread_ps]
foreach group {"core_clk flops" "SRAM clock pins" "cfg_clk flops"} {
    lassign [dict get $arrivals $group] count low high mean spread
    lappend lines [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" $group $count $low $high $mean $spread]
}
foreach group {"core_clk flops" "SRAM clock pins" "cfg_clk flops"} figure {core_clk_flops sram cfg_clk_flops} {
    lassign [dict get $arrivals $group] count low high mean spread
    row arrival_${figure}_count $count
    row arrival_${figure}_min_ps [format %.1f $low]
    row arrival_${figure}_max_ps [format %.1f $high]
    row arrival_${figure}_mean_ps [format %.1f $mean]
    row arrival_${figure}_spread_ps [format %.1f $spread]
}
lappend lines ""

lappend lines "CLOCK TREE CELLS"
lappend lines "Buffers and inverters driven from a clock net, and the clock gates (ICG*),"
lappend lines "found by walking each tree from its clock port."
lappend lines [format "%-24s %6s %10s %9s %9s" cells count area_um2 core_clk cfg_clk]
foreach kind {buffer gate} label {"buffers and inverters" "clock gates"} figure {clock_buffers clock_gates} {
    dict with tree $kind {
        lappend lines [format "%-24s %6d %10.2f %9d %9d" $label $count $area $core_clk $cfg_clk]
        row ${figure}_count $count
        row ${figure}_area_um2 [format %.2f $area]
    }
}
foreach kind {buffer gate} figure {clock_buffers clock_gates} {
    set masters [dict get $tree $kind masters]
    foreach master [lsort -dictionary [dict keys $masters]] {
        lappend lines [format "  %-22s %6d" $master [dict get $masters $master]]
        row ${figure}_$master [dict get $masters $master]
    }
}
if {[dict size $clock_logic]} {
    set example [plain [lindex [lsort -dictionary [dict keys $clock_logic]] 0]]
    lappend lines "[dict size $clock_logic] other cells take a clock net on a data pin ($example)."
}
row clock_logic_cells [dict size $clock_logic]
lappend lines ""

lappend lines "HOLD BUFFERS"
lappend lines [format "%d hold buffers, %.2f um2. A hold buffer is an instance whose leaf name is" [llength $hold_names] $hold_area]
lappend lines "hold<N>, the name the resizer gives every buffer of hold repair. Its chain of"
lappend lines "buffers and inverters is traced back to the first other driver and forward to"
lappend lines "every other cell input and output port."
row hold_buffers_count [llength $hold_names]
row hold_buffers_area_um2 [format %.2f $hold_area]
foreach master [lsort -dictionary [dict keys $hold_masters]] {
    lappend lines [format "  %-22s %6d" $master [dict get $hold_masters $master]]
    row hold_buffers_$master [dict get $hold_masters $master]
}
lappend lines ""
lappend lines [format "%-24s %6s" class count]
dict for {class label} $class_names {
    lappend lines [format "%-24s %6d" $label [dict get $class_counts $class]]
    row hold_[string map {" " _} $label] [dict get $class_counts $class]
}
lappend lines ""
lappend lines "Functional hold buffers by the top-level unit of the end register, SRAM or"
lappend lines "clock gate, or of the end logic cell when the chain reaches none. $shared_units of them"
lappend lines "have ends in more than one unit and are counted under the units joined by +."
set width [tcl::mathfunc::max 24 {*}[lmap unit [dict keys $unit_counts] {string length $unit}]]
lappend lines [format "%-*s %6s" $width unit count]
foreach unit [lsort -dictionary [dict keys $unit_counts]] {
    lappend lines [format "%-*s %6d" $width $unit [dict get $unit_counts $unit]]
    row hold_functional_[string map {" " _} $unit] [dict get $unit_counts $unit]
}
lappend lines ""
lappend lines "Examples, first by name:"
dict for {class label} $class_names {
    foreach example [dict get $class_examples $class] {
        lappend lines "  $label: $example"
    }
}
lappend lines ""
lappend lines "The classes are tried in the order of the table. A scan shift chain ends at a"
lappend lines "register's SI pin or a scan_out port, or starts at a scan_in port. A register"
lappend lines "port crossing has cfg_clk registers or reg_* ports in the fan-in cone of the"
lappend lines "buffer and core_clk registers or SRAMs in its fan-out cone, or the reverse. A"
lappend lines "port input starts at any other input port (scan_en and test_mode included),"
lappend lines "and a port output reaches output ports only."
lappend lines ""

lappend lines "STANDARD CELLS"
lappend lines [format "%d cells, %.1f um2, counting every cell but the macros and taps." $cell_count $cell_area]
if {$fill_count} {
    lappend lines [format "Fill cells are included, %d of them with %.1f um2." $fill_count $fill_area]
}
row standard_cells_count $cell_count
row standard_cells_area_um2 [format %.1f $cell_area]
row fill_cells_count $fill_count
row fill_cells_area_um2 [format %.1f $fill_area]
lappend lines ""

lappend lines "ROUTED WIRE LENGTH"
if {!$routed_nets} {
    lappend lines "N/A, the database holds no routed wires."
    row wire_length_um NA
    row clock_wire_length_um NA
} else {
    set total 0
    lappend lines [format "%-8s %12s" layer length_um]
    foreach layer [lsort -dictionary [dict keys $layer_lengths]] {
        set length [dict get $layer_lengths $layer]
        incr total $length
        lappend lines [format "%-8s %12.1f" $layer [expr {$length / $micron}]]
        row wire_${layer}_um [format %.1f [expr {$length / $micron}]]
    }
    lappend lines [format "%-8s %12.1f" total [expr {$total / $micron}]]
    lappend lines [format "Centre lines of %d routed signal nets, vias and patches not counted." $routed_nets]
    lappend lines [format "The clock nets take %.1f um of the total." [expr {$clock_length / $micron}]]
    row wire_length_um [format %.1f [expr {$total / $micron}]]
    row clock_wire_length_um [format %.1f [expr {$clock_length / $micron}]]
}
row routed_nets $routed_nets
lappend lines ""
lappend lines [format "session time %.0f s" $seconds]
row session_time_s [format %.0f $seconds]

file mkdir $reports
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
set stream [open $table w]
puts $stream "figure\tvalue"
puts $stream [join $rows \n]
close $stream
puts [join $lines \n]
puts "PASS tree-report $stage: [llength $hold_names] hold buffers classed, report in $report"
