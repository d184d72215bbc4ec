source [file dirname [info script]]/common.tcl
load_stage spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_chains [expr {$flow(SCAN_CHAINS) - 1}]
set cfg_chain $core_chains

# FLOPS BY CLOCK
set clock_of {}
foreach clock {core_clk cfg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $clock_of $inst]} {
            error "[$inst getName] is clocked by both clocks"
        }
        dict set clock_of $inst $clock
    }
}
set flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    if {![dict exists $clock_of $inst]} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops on neither clock: [lrange $unclocked 0 9]"
}

proc centre {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# SYNCHRONIZERS
# The first stage of a synchronizer is followed in its chain by the stage it
# feeds, so that its output reaches nothing but that flop and never a scan
# output. The second stage is found through buffers and inverters from QN.
proc next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return NULL
        }
        set load [lindex $loads 0]
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} {
            return $load_inst
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return NULL
        }
        set net NULL
        foreach iterm [$load_inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

set second_stage {}
set first_stages {}
foreach inst $flops {
    if {![string match *meta_q* [$inst getName]]} {
        continue
    }
    set next [next_flop $inst]
    if {$next eq "NULL" || [dict get $clock_of $next] ne [dict get $clock_of $inst]} {
        error "synchronizer [$inst getName] does not feed a single flop of its own clock"
    }
    dict set second_stage $inst $next
    lappend first_stages $inst
}

# Units are single flops, or the two stages of a synchronizer placed at the
# first stage.
set units {core_clk {} cfg_clk {}}
set paired [dict values $second_stage]
foreach inst $flops {
    if {$inst in $paired} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend members [dict get $second_stage $inst]
    }
    dict lappend units [dict get $clock_of $inst] [concat [centre $inst] [list $members]]
}

# ORDER BY LOCATION
# The core flops are cut into horizontal bands of equal flop count, one band a
# chain, from south to north. Each chain runs from the west, where the scan
# inputs are, to the east, where the scan outputs are, up and down columns of
# a fixed width.
proc snake {units column_width} {
    set columns {}
    foreach unit $units {
        dict lappend columns [expr {int([lindex $unit 0] / $column_width)}] $unit
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index 1 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        set order [concat $order $sorted]
        set upward [expr {!$upward}]
    }
    return $order
}

proc unit_flops {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

set core_units [lsort -real -index 1 [dict get $units core_clk]]
set total [unit_flops $core_units]
set chains {}
set band {}
set filled 0
set index 0
foreach unit $core_units {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $core_chains - 1 && $filled >= ($index + 1) * $total / double($core_chains)} {
        lappend chains [snake $band $flow(SCAN_COLUMN)]
        set band {}
        incr index
    }
}
lappend chains [snake $band $flow(SCAN_COLUMN)]
lappend chains [snake [dict get $units cfg_clk] $flow(SCAN_COLUMN)]
if {[llength $chains] != $flow(SCAN_CHAINS)} {
    error "[llength $chains] chains built, $flow(SCAN_CHAINS) wanted"
}

# STITCHING
# SI leaves its tie cell and takes the previous flop's QN. The first flop
# takes the scan input's port buffer, and each scan output's port buffer takes
# the last QN in place of the tie cell that synthesis left there.
set dropped_nets {}
set unused_outputs 0
set spare_flops {}
foreach name [spare_names flops] {
    dict set spare_flops $name 1
}

set stream [open $build/reports/scan_chains.txt w]
puts $stream [format "%-5s %-8s %-60s %-8s %-13s %s" chain position flop clock load_inverted unload_inverted]
set lengths {}
for {set chain 0} {$chain < $flow(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        error "scan_in\[$chain\] has no port buffer"
    }
    set net [[[[lindex $iterms 0] getInst] findITerm Y] getNet]

    set order {}
    foreach unit [lindex $chains $chain] {
        set order [concat $order [lindex $unit 2]]
    }

    # A spare flop never ends a chain. The last hop runs to the scan output's
    # buffer, which can lie far off, and repair would resize the spare to
    # drive it. Trailing spares go before the last function flop that does
    # not follow a synchronizer's first stage.
    set trailing {}
    while {[llength $order] > 1 && [dict exists $spare_flops [[lindex $order end] getName]]} {
        set trailing [linsert $trailing 0 [lindex $order end]]
        set order [lrange $order 0 end-1]
    }
    if {[llength $trailing]} {
        set index [expr {[llength $order] - 1}]
        while {$index > 0 && [lindex $order [expr {$index - 1}]] in $first_stages} {
            incr index -1
        }
        set order [linsert $order $index {*}$trailing]
    }
    set length [llength $order]
    lappend lengths $length
    set position 0
    foreach inst $order {
        incr position
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL"} {
            $scan_input disconnect
            lappend dropped_nets $old
        }
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_qn_[incr unused_outputs]]
            $output connect $net
        }
        puts $stream [format "%-5d %-8d %-60s %-8s %-13s %s" $chain $position [$inst getName] \
            [dict get $clock_of $inst] [expr {($position - 1) % 2 ? "yes" : "no"}] \
            [expr {($length - $position + 1) % 2 ? "yes" : "no"}]]
    }
    if {[lindex $order end] in $first_stages} {
        error "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver [driver_of $out_net]
    if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set out_input [[$out_driver getInst] findITerm A]
    lappend dropped_nets [$out_input getNet]
    $out_input disconnect
    $out_input connect $net
}
close $stream

# Tie cells and nets left without a load go, in name order. The order of
# removal sets which freed slots later cells take, so it must not follow the
# handles' addresses.
set removed 0
set nets_by_name {}
foreach net $dropped_nets {
    dict set nets_by_name [$net getName] $net
}
foreach name [lsort [dict keys $nets_by_name]] {
    set net [dict get $nets_by_name $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "[$net getName] lost its loads but is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
global_connect

# CHECKS
set tied {}
foreach inst $flops {
    set driver [driver_of [[$inst findITerm SI] getNet]]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend tied [$inst getName]
    }
}
if {[llength $tied]} {
    error "[llength $tied] scan inputs still tied: [lrange $tied 0 9]"
}
check_constraints

# REPORT
set stream [open $build/reports/scan_stitch.txt w]
puts $stream [format "scan flops              %d" [llength $flops]]
puts $stream [format "synchronizer pairs      %d" [llength $first_stages]]
puts $stream [format "chain lengths           %s" $lengths]
puts $stream [format "tie cells removed       %d" $removed]
close $stream
puts [exec cat $build/reports/scan_stitch.txt]

save_stage scan_stitch.odb
