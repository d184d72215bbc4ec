set odb $::env(GRID_ODB)
set report $::env(GRID_REPORT)
set layer_names {M2 M3 M4 M5 M6 M7}
set supply_nets {VDD VSS}
# pdn.tcl puts rails or straps on these layers, so an empty one means a broken grid.
set required_layers {M2 M5 M6 M7}
# Remove the previous report first so that a failed run leaves none behind.
file delete -force $report

if {![file exists $odb]} {
    error "database $odb not found"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$odb holds no block"
}
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [list [$core xMin] [$core xMax]]
set core_y [list [$core yMin] [$core yMax]]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "$odb has no core area"
}

# TRACK GRIDS
# Horizontal layers route on the Y patterns of their grid, vertical layers on the X patterns.
foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "$odb has no layer $name"
    }
    set layers($name) $layer
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "$odb has no track grid on $name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set patterns {}
    if {$horizontal} {
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lappend patterns [$grid getGridPatternY $i]
        }
        set across $core_y
        set along $core_x
    } else {
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            lappend patterns [$grid getGridPatternX $i]
        }
        set across $core_x
        set along $core_y
    }
    if {![llength $patterns]} {
        error "track grid of $name has no [expr {$horizontal ? {horizontal} : {vertical}}] tracks"
    }
    set tracks {}
    foreach pattern $patterns {
        lassign $pattern origin count step
        for {set k 0} {$k < $count} {incr k} {
            set position [expr {$origin + $k * $step}]
            if {$position >= [lindex $across 0] && $position <= [lindex $across 1]} {
                lappend tracks $position
            }
        }
    }
    set tracks [lsort -integer -unique $tracks]
    if {[llength $tracks] < 2} {
        error "track grid of $name has fewer than two tracks in the core"
    }
    set info($name) [dict create horizontal $horizontal patterns $patterns tracks $tracks \
        across $across along $along]
    set shapes($name) {}
}

# SUPPLY SHAPES
# Via layer boxes are kept per via master and moved to each via origin.
foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "$odb has no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set name [[$sbox getTechLayer] getName]
                if {[info exists shapes($name)]} {
                    lappend shapes($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            set key [$via getName]
            if {![info exists via_boxes($key)]} {
                set via_boxes($key) {}
                foreach box [$via getBoxes] {
                    set name [[$box getTechLayer] getName]
                    if {[info exists shapes($name)]} {
                        lappend via_boxes($key) [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            lassign [$sbox getViaXY] x y
            foreach box $via_boxes($key) {
                lassign $box name x0 y0 x1 y1
                lappend shapes($name) [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
}
foreach name $required_layers {
    if {![llength $shapes($name)]} {
        error "no VDD or VSS shape on $name in $odb"
    }
}

# BLOCKED INTERVALS
# A track is blocked where a minimum-width wire on it would sit closer than the
# spacing rule to a supply shape. The spacing is looked up for the shape's own
# width and run length, so wide straps keep the larger table value (72 nm on M4 to M7).
set lines {}
set total_tracks 0
set total_blocked 0.0
set total_equivalent 0.0
set total_length 0.0
foreach name $layer_names {
    set layer $layers($name)
    dict with info($name) {}
    set half_width [expr {[$layer getWidth] / 2.0}]
    array unset blocked
    array unset spacing_of
    foreach shape $shapes($name) {
        lassign $shape x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] low high start end
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high start end
        }
        set start [expr {max($start, [lindex $along 0])}]
        set end [expr {min($end, [lindex $along 1])}]
        if {$start >= $end} {
            continue
        }
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set run [expr {$end - $start}]
        if {![info exists spacing_of($width,$run)]} {
            set spacing_of($width,$run) [$layer getSpacing $width $run]
        }
        set reach [expr {$spacing_of($width,$run) + $half_width}]
        set low [expr {$low - $reach}]
        set high [expr {$high + $reach}]
        foreach pattern $patterns {
            lassign $pattern origin count step
            set first [expr {max(0, int(floor(($low - $origin) / double($step))) + 1)}]
            set last [expr {min($count - 1, int(ceil(($high - $origin) / double($step))) - 1)}]
            for {set k $first} {$k <= $last} {incr k} {
                set position [expr {$origin + $k * $step}]
                if {$position >= [lindex $across 0] && $position <= [lindex $across 1]} {
                    lappend blocked($position) [list $start $end]
                }
            }
        }
    }

    # MERGE PER TRACK
    set blocked_dbu 0
    foreach position [array names blocked] {
        set reach_end -1
        set reach_start -1
        foreach interval [lsort -integer -index 0 $blocked($position)] {
            lassign $interval start end
            if {$start > $reach_end} {
                incr blocked_dbu [expr {$reach_end - $reach_start}]
                set reach_start $start
                set reach_end $end
            } elseif {$end > $reach_end} {
                set reach_end $end
            }
        }
        incr blocked_dbu [expr {$reach_end - $reach_start}]
    }

    set count [llength $tracks]
    set pitch [expr {([lindex $tracks end] - [lindex $tracks 0]) / double($count - 1) / $micron}]
    set core_length [expr {([lindex $along 1] - [lindex $along 0]) / $micron}]
    set blocked_um [expr {$blocked_dbu / $micron}]
    set track_length [expr {$count * $core_length}]
    lappend lines [format "%s %s pitch %.4f tracks %d blocked_um %.1f equivalent %.1f percent %.2f" \
        $name [expr {$horizontal ? "horizontal" : "vertical"}] $pitch $count $blocked_um \
        [expr {$blocked_um / $core_length}] [expr {100.0 * $blocked_um / $track_length}]]
    incr total_tracks $count
    set total_blocked [expr {$total_blocked + $blocked_um}]
    set total_equivalent [expr {$total_equivalent + $blocked_um / $core_length}]
    set total_length [expr {$total_length + $track_length}]
}
lappend lines [format "total M2-M7 tracks %d blocked_um %.1f equivalent %.1f percent %.2f" \
    $total_tracks $total_blocked $total_equivalent [expr {100.0 * $total_blocked / $total_length}]]

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
