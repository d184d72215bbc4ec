set scripts [file dirname [info script]]
source $scripts/../flow/clock_nets.tcl

# INPUTS
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set table_file [input SPARE_TABLE $build/spares.tsv]
set insertion_file [input SPARE_INSERTION_ODB $build/spares.odb]
set final_file [input SPARE_FINAL_ODB $build/final.odb]
set chain_file [input SPARE_CHAINS $build/reports/scan_chains.txt]
set report_file [input SPARE_REPORT $build/reports/spare_check.txt]
set handoff_file [input SPARE_HANDOFF_TABLE $build/views/megrim_tag_spares.tsv]

set gate_rule 20.0
set flop_rule 40.0
set share_rule 2.0
set gate_kinds {inverter buffer nand2 nor2 aoi21 oai21 aoi22 xor2 xnor2}
set clock_of {core core_clk cfg cfg_clk}

# A failed check leaves neither report nor hand-off table behind, so that no
# later copy can pick up the result of an earlier run.
file delete -force $report_file $handoff_file

proc fatal {message} {
    puts "FAIL spare-check: $message"
    exit 1
}

set failures {}
proc failure {check message} {
    global failures
    lappend failures "FAIL $check $message"
    puts "FAIL $check $message"
}

foreach file [list $table_file $insertion_file $final_file $chain_file] {
    if {![file readable $file]} {
        fatal "no $file"
    }
}

# SPARE TABLE
set columns {instance master vt kind domain cluster x_um y_um orient ties}
set stream [open $table_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[split [lindex $lines 0] \t] ne $columns} {
    fatal "$table_file: the header is not '$columns'"
}
set rows {}
set spare_of {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        fatal "$table_file:$number: unparsed line: $line"
    }
    set row {}
    foreach key $columns value $fields {
        dict set row $key $value
    }
    set ties {}
    foreach entry [split [dict get $row ties] ,] {
        if {![regexp {^([^=]+)=(.+)$} $entry -> pin net]} {
            fatal "$table_file:$number: unparsed tie '$entry'"
        }
        dict set ties $pin $net
    }
    dict set row tie_pins $ties
    set kind [dict get $row kind]
    if {$kind ni [concat $gate_kinds tie flop] || [dict get $row domain] ni {core cfg}
        || ![string is double -strict [dict get $row x_um]] || ![string is double -strict [dict get $row y_um]]
        || ![dict size $ties] || ($kind eq "tie" && [dict keys $ties] ne "L")
        || ($kind eq "flop" && "D" ni [dict keys $ties])} {
        fatal "$table_file:$number: unparsed line: $line"
    }
    if {[dict exists $spare_of [dict get $row instance]]} {
        fatal "$table_file:$number: [dict get $row instance] is listed twice"
    }
    dict set spare_of [dict get $row instance] $kind
    lappend rows $row
}
if {![llength $rows]} {
    fatal "$table_file has no spare rows"
}

# CHAIN REPORT
set stream [open $chain_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {chain position flop clock load_inverted unload_inverted}} {
    fatal "$chain_file: the header is not 'chain position flop clock load_inverted unload_inverted'"
}
set chains {}
set chain_place {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(yes|no)\s+(yes|no)$} $line -> chain position flop clock]} {
        fatal "$chain_file:$number: unparsed line: $line"
    }
    dict lappend chains $chain $flop
    if {[llength [dict get $chains $chain]] != $position} {
        fatal "$chain_file:$number: position $position out of order"
    }
    dict set chain_place $flop [list $chain $position $clock]
}

# DATABASES
# The insertion database goes into a database of its own, so that both stay
# open side by side.
set insertion_db [odb::dbDatabase_create]
odb::read_db $insertion_db $insertion_file
set insertion [[$insertion_db getChip] getBlock]
read_db $final_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc net_name {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "-"
    }
    return [[$iterm getNet] getName]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return [lsort $pins]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc describe {iterm} {
    if {$iterm eq "NULL"} {
        return "no cell"
    }
    return "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
}

proc check_place {row inst} {
    global micron
    set name [dict get $row instance]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $row master]} {
        failure master "$name: is a $master, the table has [dict get $row master]"
    }
    set box [$inst getBBox]
    if {[$box xMin] != round([dict get $row x_um] * $micron) || [$box yMin] != round([dict get $row y_um] * $micron)
        || [$inst getOrient] ne [dict get $row orient]} {
        failure place [format "%s: at (%.3f, %.3f) %s, the table has (%s, %s) %s" $name \
            [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [$inst getOrient] \
            [dict get $row x_um] [dict get $row y_um] [dict get $row orient]]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        failure status "$name: is [$inst getPlacementStatus], not FIRM"
    }
    set group [$inst getGroup]
    set domain [expr {$group ne "NULL" && [$group getName] eq "register_port" ? "cfg" : "core"}]
    if {$domain ne [dict get $row domain]} {
        failure domain "$name: lies in the $domain domain by its group, the table has [dict get $row domain]"
    }
}

# GATES AND TIE CELLS
# Inputs and tie outputs stay on the nets of the insertion database. A gate
# output may have gained a net of its own, but no other pin on it.
set flop_scan_inputs {}
foreach row $rows {
    if {[dict get $row kind] eq "flop"} {
        lappend flop_scan_inputs "[dict get $row instance]/SI"
    }
}
set gate_count 0
foreach row $rows {
    set name [dict get $row instance]
    set kind [dict get $row kind]
    if {$kind eq "flop"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        failure missing "$name: not in the final database"
        continue
    }
    set before [$insertion findInst $name]
    if {$before eq "NULL"} {
        failure insertion "$name: not in the insertion database"
        continue
    }
    incr gate_count
    check_place $row $inst
    if {![$inst isDoNotTouch]} {
        failure dont_touch "$name: is not don't-touch"
    }
    set ties [dict get $row tie_pins]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [net_name $iterm]
        if {$kind ne "tie" && [$iterm isOutputSignal]} {
            if {$net ne "-" && [llength [net_pins [$iterm getNet]]] > 1} {
                set others [lsearch -all -inline -not -exact [net_pins [$iterm getNet]] $name/$pin]
                failure output "$name/$pin: on $net with [llength $others] other pins, first [lindex $others 0]"
            }
            continue
        }
        set old [net_name [$before findITerm $pin]]
        if {$net ne $old} {
            failure pin "$name/$pin: on $net, at insertion on $old"
        }
        if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
            if {![dict exists $ties $pin]} {
                failure tie "$name/$pin: the table lists no tie net for it"
            } elseif {[dict get $ties $pin] ne $net} {
                failure tie "$name/$pin: on $net, the table ties it to [dict get $ties $pin]"
            }
        }
    }
}

# TIE NETS
# Each keeps the pins it had at insertion, less the scan input of a spare
# flop, which scan stitching moves into its chain.
set tie_net_count 0
foreach row $rows {
    if {[dict get $row kind] ne "tie"} {
        continue
    }
    set net_name [dict get $row tie_pins L]
    set net [$block findNet $net_name]
    set before [$insertion findNet $net_name]
    if {$net eq "NULL" || $before eq "NULL"} {
        failure tie_net "$net_name: not in the [expr {$net eq "NULL" ? "final" : "insertion"}] database"
        continue
    }
    incr tie_net_count
    set expected {}
    foreach pin [net_pins $before] {
        if {$pin ni $flop_scan_inputs} {
            lappend expected $pin
        }
    }
    set found [net_pins $net]
    set added [lmap pin $found {expr {$pin in $expected ? [continue] : $pin}}]
    set removed [lmap pin $expected {expr {$pin in $found ? [continue] : $pin}}]
    if {[llength $added] || [llength $removed]} {
        failure tie_net "$net_name: pins added: [expr {[llength $added] ? $added : "none"}],\
            removed: [expr {[llength $removed] ? $removed : "none"}]"
    } elseif {![$net isDoNotTouch]} {
        failure tie_net "$net_name: is not don't-touch"
    }
}

# CLOCK TREES
# Each domain's tree is walked from its own port, as clock_tree_nets walks
# both. A net is a leaf of the domain when the walk reaches it below the port.
set tree_of {}
foreach domain {core cfg} {
    set port [$block findBTerm [dict get $clock_of $domain]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fatal "no [dict get $clock_of $domain] port net in $final_file"
    }
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        set name [$net getName]
        if {[dict exists $tree_of $domain $name]} {
            continue
        }
        dict set tree_of $domain $name $depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![clock_cell [[$iterm getInst] getMaster]]
                || [[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
}

# SCAN PATHS
# Back from a scan input through buffers and inverters to a scan input port
# or a flop's QN, and on from a QN to every scan input, scan output port or
# other load that it reaches.
proc port_on {net pattern} {
    foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    return ""
}

proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "nothing"
        }
        set port [port_on $net {scan_in\[*\]}]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "nothing"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return "[$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "nothing within 64 cells"
}

proc scan_stops {net} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 64} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set port [port_on $net {scan_out\[*\]}]
        if {$port ne ""} {
            lappend stops $port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend stops [$inst getName]
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend stops "[$inst getName]/$pin ($master)"
            }
        }
    }
    if {[llength $queue]} {
        lappend stops "more than 64 nets"
    }
    return $stops
}

# The scan enable is followed back through buffers to the scan_en port, with
# an even count of inverters.
proc enable_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "nothing"
        }
        if {[port_on $net scan_en] ne ""} {
            return [expr {$inversions % 2 ? "scan_en inverted" : "scan_en"}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "nothing"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return "[$inst getName] ($master)"
        }
        incr inversions [string match INV* $master]
        set net [[$inst findITerm A] getNet]
    }
    return "nothing within 64 cells"
}

# SPARE FLOPS
set flop_lines {}
set flop_count 0
foreach row $rows {
    if {[dict get $row kind] ne "flop"} {
        continue
    }
    set name [dict get $row instance]
    set domain [dict get $row domain]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        failure missing "$name: not in the final database"
        continue
    }
    incr flop_count
    check_place $row $inst

    # Tied inputs
    set tie_net [dict get $row tie_pins D]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {SI SE CLK}} {
            continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        if {![dict exists $spare_of $driver_name] || [dict get $spare_of $driver_name] ne "tie"} {
            failure flop_tie "$name/$pin: on [net_name $iterm], driven by [describe $driver], not by a spare tie cell"
        } elseif {$pin eq "D" && [$net getName] ne $tie_net} {
            failure flop_tie "$name/D: on [$net getName], the table ties it to $tie_net"
        }
    }

    # Clock leaf
    set clock [dict get $clock_of $domain]
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf "-"
    if {$clock_net eq "NULL"} {
        failure flop_clock "$name: CLK is not connected"
    } else {
        set net_name [$clock_net getName]
        set other [expr {$domain eq "core" ? "cfg" : "core"}]
        set driver [driver_of $clock_net]
        if {![dict exists $tree_of $domain $net_name]} {
            set where [expr {[dict exists $tree_of $other $net_name] ? "the [dict get $clock_of $other] tree" : "no clock tree"}]
            failure flop_clock "$name: CLK on $net_name of $where, not of the $clock tree"
        } elseif {[dict get $tree_of $domain $net_name] == 0 || $driver eq "NULL"
                  || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            failure flop_clock "$name: CLK on $net_name of the $clock tree, driven by [describe $driver], not by a clock buffer"
        } else {
            set leaf "$net_name,[[$driver getInst] getName]"
        }
    }

    # Scan enable
    set source [enable_source [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
        failure flop_enable "$name: SE on [net_name [$inst findITerm SE]], reached from $source, not from scan_en through buffers"
    }

    # Chain
    if {![dict exists $chain_place $name]} {
        failure flop_chain "$name: not in the chain report"
        lappend flop_lines [list $name $domain $leaf - -]
        continue
    }
    lassign [dict get $chain_place $name] chain position chain_clock
    lappend flop_lines [list $name $domain $leaf $chain $position]
    if {$chain_clock ne $clock} {
        failure flop_chain "$name: on $chain_clock in the chain report, its domain is clocked by $clock"
    }
    set members [dict get $chains $chain]
    set previous [expr {$position > 1 ? [lindex $members [expr {$position - 2}]] : "scan_in\[$chain\]"}]
    set next [expr {$position < [llength $members] ? [lindex $members $position] : "scan_out\[$chain\]"}]
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source ne $previous} {
        failure flop_scan_in "$name: SI reached from $source, chain $chain position $position follows $previous"
    }
    set stops [scan_stops [[$inst findITerm QN] getNet]]
    if {[llength $stops] != 1 || [lindex $stops 0] ne $next} {
        failure flop_scan_out "$name: QN reaches [expr {[llength $stops] ? [join $stops {, }] : "nothing"}],\
            chain $chain position $position is followed by $next"
    }
}

# FUNCTION CELLS
proc centre {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc master_area {master} {
    global micron
    return [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
}

set function_cells {core {} cfg {}}
set function_count {core 0 cfg 0}
set function_area {core 0.0 cfg 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Tie cells count with the function cells, as in the flow's cell area;
    # taps and fill do not.
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
        || [dict exists $spare_of [$inst getName]]} {
        continue
    }
    set group [$inst getGroup]
    set domain [expr {$group ne "NULL" && [$group getName] eq "register_port" ? "cfg" : "core"}]
    dict lappend function_cells $domain [centre $inst]
    dict incr function_count $domain
    dict set function_area $domain [expr {[dict get $function_area $domain] + [master_area $master]}]
}

# REACH
# Spare centres are kept in square bins, and the bins are searched in rings
# around a cell until no unsearched bin can hold a nearer spare.
set bin 20.0
proc nearest {x y bins} {
    global bin
    set i [expr {int(floor($x / $bin))}]
    set j [expr {int(floor($y / $bin))}]
    set best Inf
    for {set ring 0} {$ring < 1000} {incr ring} {
        for {set di -$ring} {$di <= $ring} {incr di} {
            set step [expr {abs($di) == $ring ? 1 : 2 * $ring}]
            for {set dj -$ring} {$dj <= $ring} {incr dj $step} {
                if {![dict exists $bins [list [expr {$i + $di}] [expr {$j + $dj}]]]} {
                    continue
                }
                foreach {sx sy} [dict get $bins [list [expr {$i + $di}] [expr {$j + $dj}]]] {
                    set d [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$d < $best} {
                        set best $d
                    }
                }
            }
        }
        if {$best <= $ring * $bin} {
            return $best
        }
    }
    return $best
}

set reach_lines {}
foreach domain {core cfg} {
    set cells [dict get $function_cells $domain]
    if {![llength $cells]} {
        failure reach "$domain: no function cells"
        continue
    }
    foreach kind [concat $gate_kinds flop] {
        set bins {}
        set count 0
        foreach row $rows {
            set inst [$block findInst [dict get $row instance]]
            if {[dict get $row domain] ne $domain || [dict get $row kind] ne $kind || $inst eq "NULL"} {
                continue
            }
            lassign [centre $inst] x y
            dict lappend bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $x $y
            incr count
        }
        set rule [expr {$kind eq "flop" ? $flop_rule : $gate_rule}]
        if {!$count} {
            failure reach "$domain $kind: no spare of this kind in the domain"
            lappend reach_lines [format "%-6s %-9s %5d %8s %8s %6.0f" $domain $kind 0 - - $rule]
            continue
        }
        set distances [lsort -real [lmap cell $cells {nearest {*}$cell $bins}]]
        set largest [lindex $distances end]
        set p95 [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
        lappend reach_lines [format "%-6s %-9s %5d %8.1f %8.1f %6.0f" $domain $kind $count $p95 $largest $rule]
        if {$largest > $rule} {
            failure reach [format "%s %s: a function cell lies %.1f um from the nearest spare, over the %.0f um rule" \
                $domain $kind $largest $rule]
        }
    }
}

# COUNTS AND AREA
set kind_count {}
set kind_area {}
set spare_area 0.0
foreach row $rows {
    set master [[ord::get_db] findMaster [dict get $row master]]
    if {$master eq "NULL"} {
        fatal "[dict get $row master] of [dict get $row instance] is not in the libraries"
    }
    set kind [dict get $row kind]
    dict incr kind_count $kind
    if {![dict exists $kind_area $kind]} {
        dict set kind_area $kind 0.0
    }
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + [master_area $master]}]
    set spare_area [expr {$spare_area + [master_area $master]}]
}
set total_count [expr {[dict get $function_count core] + [dict get $function_count cfg]}]
set total_area [expr {[dict get $function_area core] + [dict get $function_area cfg]}]
set share [expr {$total_area > 0 ? 100.0 * $spare_area / $total_area : Inf}]
if {$share > $share_rule} {
    failure area [format "spares take %.2f %% of the function cell area, over the %.0f %% rule" $share $share_rule]
}

# REPORT
set report {}
lappend report "Spare cells of $final_file against $table_file and $insertion_file"
lappend report ""
lappend report "SPARES BY KIND"
lappend report [format "%-9s %6s %10s" kind count area_um2]
foreach kind [concat $gate_kinds flop tie] {
    set count [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    set area [expr {[dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0}]
    lappend report [format "%-9s %6d %10.2f" $kind $count $area]
}
lappend report [format "%-9s %6d %10.2f" all [llength $rows] $spare_area]
lappend report ""
lappend report "FUNCTION CELLS"
lappend report [format "%-9s %6s %10s" domain count area_um2]
foreach domain {core cfg} {
    lappend report [format "%-9s %6d %10.2f" $domain [dict get $function_count $domain] [dict get $function_area $domain]]
}
lappend report [format "%-9s %6d %10.2f" all $total_count $total_area]
lappend report [format "spare share of the function cell area %.2f %% (rule %.0f %%)" $share $share_rule]
lappend report ""
lappend report "CHECKED"
lappend report "gates and tie cells  $gate_count, tie nets $tie_net_count, flops $flop_count"
lappend report ""
lappend report "SPARE FLOPS"
lappend report [format "%-28s %-6s %-5s %-8s %s" flop domain chain position clock_leaf]
foreach line $flop_lines {
    lassign $line name domain leaf chain position
    lappend report [format "%-28s %-6s %-5s %-8s %s" $name $domain $chain $position $leaf]
}
lappend report ""
lappend report "REACH, um, from each function cell's centre to the nearest spare of the kind in its domain"
lappend report [format "%-6s %-9s %5s %8s %8s %6s" domain kind count p95 largest rule]
set report [concat $report $reach_lines]
lappend report ""
puts [join $report \n]
if {[llength $failures]} {
    set checks {}
    foreach line $failures {
        dict incr checks [lindex $line 1]
    }
    set noun [expr {[llength $failures] == 1 ? "failure" : "failures"}]
    set result "FAIL spare-check: [llength $failures] $noun ([join [lmap {check count} $checks {list $check $count}] {, }])"
    set report [concat $report [list FAILURES] $failures [list ""]]
} else {
    set result [format "PASS spare-check: %d spares as at insertion, %d flops on their clock leaves and chains,\
        reach within %.0f/%.0f um, %.2f %% of the function cell area" \
        [llength $rows] $flop_count $gate_rule $flop_rule $share]
}
lappend report $result
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $report \n]
close $stream

# HAND-OFF TABLE
if {![llength $failures]} {
    set leaf_of {}
    foreach line $flop_lines {
        dict set leaf_of [lindex $line 0] [lrange $line 2 4]
    }
    file mkdir [file dirname $handoff_file]
    set stream [open $handoff_file.new w]
    puts $stream [join {instance master vt kind domain cluster x_um y_um orient tie_nets clock_leaf chain position} \t]
    foreach row $rows {
        set name [dict get $row instance]
        set extra [expr {[dict exists $leaf_of $name] ? [dict get $leaf_of $name] : {- - -}}]
        set fields [lmap key $columns {dict get $row $key}]
        lappend fields {*}$extra
        puts $stream [join $fields \t]
    }
    close $stream
    file rename -force $handoff_file.new $handoff_file
}

puts $result
if {[llength $failures]} {
    exit 1
}
