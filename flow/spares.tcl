source [file dirname [info script]]/common.tcl
load_stage global_place.odb

# SPARE CELLS
# A pool of spare gates and scan flops in the base layers, so that a logic
# change found after the masks are made can be wired in the metal and via
# layers alone. The plan document gives the kinds, drives, counts and the
# placement rule with their reasons. The cells go in after global placement,
# where the logic lies, and before scan stitching, so that the spare flops
# join the chains like any flop.
#
# Clusters follow the function cells of each clock domain: every core_clk
# function cell must have a spare gate of each kind within 20 um (Manhattan)
# and a core_clk spare flop within 40 um. The cfg_clk clusters lie inside the
# register port region, as members of its group, and their reach is measured
# over that region's cells. The figures below keep a margin for the spread of
# a cluster and for the legalization of the cells around it.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# POOL
# Each cluster holds the gates below on two rows, each row with a tie cell
# that holds all of its inputs low. Every kind keeps its output constant with
# its inputs low. The flop takes its D and its scan input from the first
# row's tie, until scan stitching gives it its place in a chain.
set gate_rows {
    {{inverter INVx2_ASAP7_75t_R} {inverter INVx2_ASAP7_75t_R} {buffer BUFx2_ASAP7_75t_R}
     {nand2 NAND2x1_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R}
     {nor2 NOR2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R}}
    {{aoi21 AOI21x1_ASAP7_75t_R} {oai21 OAI21x1_ASAP7_75t_R} {aoi22 AOI22x1_ASAP7_75t_R}
     {xor2 XOR2x2_ASAP7_75t_R} {xnor2 XNOR2x2_ASAP7_75t_R}}
}
set tie_master_name TIELOx1_ASAP7_75t_R
set flop_master_name SDFHx1_ASAP7_75t_R

# Gate reach of the lattice, and flop reach of the flop clusters, in um.
# 20 and 40 um are the rule; a cluster spans under 4 um, so the lattice
# aims at 15 um and the flops at 30 um.
set gate_reach 15.0
set flop_reach 30.0
set gate_rule 20.0
set flop_rule 40.0
# A lattice point needs this many function cells of its own to get a cluster;
# cells of an emptier point are covered by the neighbours or by the check
# below, which adds a cluster for any cell left beyond the rule.
set min_cells 8
# The port buffers take the lowest rows beside the south pins.
set port_rows 4

# MASTERS
foreach name [concat $tie_master_name $flop_master_name] {
    if {[$db findMaster $name] eq "NULL"} {
        error "$name is not in the libraries"
    }
}
foreach row $gate_rows {
    foreach entry $row {
        if {[$db findMaster [lindex $entry 1]] eq "NULL"} {
            error "[lindex $entry 1] is not in the libraries"
        }
    }
}

# FUNCTION CELLS BY DOMAIN
# The cfg_clk domain is the register port group; every other standard cell
# belongs to the core. Tap cells and macros are left out.
set region [$block findRegion register_port]
if {$region eq "NULL"} {
    error "no register_port region"
}
set port_group [$block findGroup register_port]
set port_box [lindex [$region getBoundaries] 0]
set port_members {}
foreach inst [$port_group getInsts] {
    dict set port_members [$inst getName] 1
}
proc centre {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
set cells_of {core {} cfg {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set domain [expr {[dict exists $port_members [$inst getName]] ? "cfg" : "core"}]
    dict lappend cells_of $domain [centre $inst]
}

# FREE SITES
# Rows by their lower edge, and the fixed cells (macros with their halo, tap
# cells, port buffers) that a cluster must not overlap.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set halo [expr {round($flow(MACRO_HALO) * $micron)}]
# The blocked boxes are kept in bins of 10 um, so that a query reads only the
# boxes near it.
set block_bin [expr {round(10.0 * $micron)}]
set block_bins {}
proc block_box {box} {
    global block_bins block_bin
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $block_bin}]} {$i <= $x2 / $block_bin} {incr i} {
        for {set j [expr {$y1 / $block_bin}]} {$j <= $y2 / $block_bin} {incr j} {
            dict lappend block_bins [list $i $j] $box
        }
    }
}
proc unblock_box {box} {
    global block_bins block_bin
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $block_bin}]} {$i <= $x2 / $block_bin} {incr i} {
        for {set j [expr {$y1 / $block_bin}]} {$j <= $y2 / $block_bin} {incr j} {
            set key [list $i $j]
            set kept {}
            foreach other [dict get $block_bins $key] {
                if {$other ne $box} {
                    lappend kept $other
                }
            }
            dict set block_bins $key $kept
        }
    }
}
proc overlaps {box} {
    global block_bins block_bin
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $block_bin}]} {$i <= $x2 / $block_bin} {incr i} {
        for {set j [expr {$y1 / $block_bin}]} {$j <= $y2 / $block_bin} {incr j} {
            if {![dict exists $block_bins [list $i $j]]} {
                continue
            }
            foreach other [dict get $block_bins [list $i $j]] {
                lassign $other a1 b1 a2 b2
                if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    block_box [list [expr {max(0, [$box xMin] - $grow)}] [expr {max(0, [$box yMin] - $grow)}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Widths of a cluster's rows in sites, each cell abutting the next.
proc row_sites {entries with_flop} {
    global db tie_master_name flop_master_name site_width
    set width [[$db findMaster $tie_master_name] getWidth]
    foreach entry $entries {
        incr width [[$db findMaster [lindex $entry 1]] getWidth]
    }
    if {$with_flop} {
        incr width [[$db findMaster $flop_master_name] getWidth]
        incr width [[$db findMaster $tie_master_name] getWidth]
    }
    return [expr {$width / $site_width}]
}

# Rows come in segments between the macros. A cluster takes two segments,
# one above the other, and lies where both have sites.
set rows_at {}
foreach entry $rows {
    dict lappend rows_at [lindex $entry 0] [lindex $entry 1]
}
set lowest_row [lindex $rows 0 0]

# Cell area of the global placement in square bins of 5 um, for the density
# term of the site search.
set bin [expr {5.0 * $micron}]
set density {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {int([$box xMin] / $bin)}] [expr {int([$box yMin] / $bin)}]]
    dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}
proc bin_density {x y} {
    global density bin
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    if {![dict exists $density $key]} {
        return 0.0
    }
    return [expr {[dict get $density $key] / ($bin * $bin)}]
}

# SITE SEARCH
# From a target point, the legal two-row spot within 6 um that costs least:
# its distance in um plus 4 um for each tenth of bin density above 0.5, so
# that a cluster moves a little towards free room and legalization pushes
# fewer function cells aside.
proc find_spot {target_x target_y sites allowed} {
    global rows_at row_height site_width micron port_rows lowest_row
    lassign $allowed ax1 ay1 ax2 ay2
    set reach [expr {round(6.0 * $micron)}]
    set width [expr {$sites * $site_width}]
    set best {}
    foreach y [lsort -integer [dict keys $rows_at]] {
        if {$y < $lowest_row + $port_rows * $row_height || abs($y + $row_height - $target_y) > $reach
            || ![dict exists $rows_at [expr {$y + $row_height}]]} {
            continue
        }
        if {$y < $ay1 || $y + 2 * $row_height > $ay2} {
            continue
        }
        foreach row [dict get $rows_at $y] {
            set row_box [$row getBBox]
            foreach upper [dict get $rows_at [expr {$y + $row_height}]] {
                set upper_box [$upper getBBox]
                set low [expr {max([$row_box xMin], [$upper_box xMin], $ax1)}]
                set high [expr {min([$row_box xMax], [$upper_box xMax], $ax2) - $width}]
                if {$high < $low} {
                    continue
                }
                set origin [$row_box xMin]
                set start [expr {$origin + int(($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
                for {set step [expr {-$reach / $site_width}]} {$step <= $reach / $site_width} {incr step 4} {
                    set x [expr {$start + $step * $site_width}]
                    if {$x < $low || $x > $high} {
                        continue
                    }
                    set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
                    set distance [expr {(abs($x + $width / 2 - $target_x) + abs($y + $row_height - $target_y)) / $micron}]
                    if {$distance > 6.0} {
                        continue
                    }
                    set crowd [expr {max(0.0, [bin_density [expr {$x + $width / 2}] [expr {$y + $row_height}]] - 0.5)}]
                    set cost [expr {$distance + 40.0 * $crowd}]
                    if {$best ne "" && $cost >= [lindex $best 0]} {
                        continue
                    }
                    if {![overlaps $box]} {
                        set best [list $cost $y $x $box $row $upper]
                    }
                }
            }
        }
    }
    return $best
}

# LATTICE
# Points of a diamond lattice with Manhattan reach r: rows r apart, points 2r
# apart within a row, every other row shifted by r. Each function cell goes
# to its nearest point, and a point with enough cells gets a cluster at the
# median of its cells, where its logic lies.
proc lattice_targets {cells reach box} {
    global min_cells
    lassign $box x1 y1 x2 y2
    set groups {}
    foreach cell $cells {
        lassign $cell x y
        set j [expr {int(round(($y - $y1) / $reach))}]
        set shift [expr {($j % 2) * $reach}]
        set i [expr {int(round(($x - $x1 - $shift) / (2.0 * $reach)))}]
        # The nearest point is this one or one of the two rows beside it.
        set best {}
        foreach dj {-1 0 1} {
            set jj [expr {$j + $dj}]
            set ss [expr {(($jj % 2 + 2) % 2) * $reach}]
            set ii [expr {int(round(($x - $x1 - $ss) / (2.0 * $reach)))}]
            set px [expr {$x1 + $ss + 2.0 * $reach * $ii}]
            set py [expr {$y1 + $reach * $jj}]
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $ii $jj]
            }
        }
        dict lappend groups [lrange $best 1 2] $cell
    }
    set targets {}
    foreach key [lsort -dictionary [dict keys $groups]] {
        set members [dict get $groups $key]
        if {[llength $members] < $min_cells} {
            continue
        }
        set xs [lsort -real [lmap cell $members {lindex $cell 0}]]
        set ys [lsort -real [lmap cell $members {lindex $cell 1}]]
        set middle [expr {[llength $members] / 2}]
        lappend targets [list [lindex $xs $middle] [lindex $ys $middle]]
    }
    return $targets
}

proc nearest {point centres} {
    lassign $point x y
    set best 1e9
    foreach centre $centres {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

# Function cells by the 1 um square that holds their centre, for the cover
# loops below, which keep each square's distance to the nearest centre and
# lower it as centres are added.
proc cell_points {cells} {
    set points {}
    foreach cell $cells {
        dict set points [list [expr {floor([lindex $cell 0]) + 0.5}] [expr {floor([lindex $cell 1]) + 0.5}]] 1
    }
    return [dict keys $points]
}

proc lower_distances {points distances centre} {
    lassign $centre cx cy
    set lowered {}
    foreach point $points distance $distances {
        set d [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        lappend lowered [expr {min($distance, $d)}]
    }
    return $lowered
}

proc farthest {points distances} {
    set far -1
    set index 0
    set best 0.0
    foreach distance $distances {
        if {$distance > $best} {
            set best $distance
            set far $index
        }
        incr index
    }
    return [list $best [lindex $points $far]]
}

# PLACE THE CLUSTERS OF ONE DOMAIN
# Clusters go at the lattice targets; then, while any function cell lies
# beyond the gate reach, a cluster goes at the farthest such cell. Flops go
# to the clusters that a greedy cover picks: the cell farthest from any
# spare flop takes one at its nearest cluster until every cell has one within
# the flop reach. Distances here count from the 0.5 um centre of each cell's
# square; the reach report at the end measures the cells themselves.
proc place_domain {domain allowed} {
    global cells_of gate_rows gate_reach flop_reach micron
    set cells [dict get $cells_of $domain]
    set points [cell_points $cells]
    set box [list [expr {[lindex $allowed 0] / $micron}] [expr {[lindex $allowed 1] / $micron}] \
        [expr {[lindex $allowed 2] / $micron}] [expr {[lindex $allowed 3] / $micron}]]
    set clusters {}
    set centres {}
    set distances [lrepeat [llength $points] 1e9]
    set width_sites [expr {max([row_sites [lindex $gate_rows 0] 1], [row_sites [lindex $gate_rows 1] 0])}]
    set pending [lattice_targets $cells $gate_reach $box]
    for {set round 0} {$round < 200} {incr round} {
        foreach target $pending {
            lassign $target tx ty
            set spot [find_spot [expr {$tx * $micron}] [expr {$ty * $micron}] $width_sites $allowed]
            if {$spot eq ""} {
                error "no free spot for a $domain spare cluster near ($tx, $ty) um"
            }
            lassign $spot cost y x cluster row upper
            block_box $cluster
            lappend clusters [list [list $row $upper] $x $cluster]
            set centre [list [expr {([lindex $cluster 0] + [lindex $cluster 2]) / 2.0 / $micron}] \
                [expr {([lindex $cluster 1] + [lindex $cluster 3]) / 2.0 / $micron}]]
            lappend centres $centre
            set distances [lower_distances $points $distances $centre]
        }
        lassign [farthest $points $distances] far point
        if {$far <= $gate_reach} {
            break
        }
        set pending [list $point]
    }
    if {$far > $gate_reach} {
        error "$domain spare clusters do not reach every cell within $gate_reach um"
    }
    set with_flop {}
    set distances [lrepeat [llength $points] 1e9]
    while 1 {
        lassign [farthest $points $distances] far point
        if {$far <= $flop_reach} {
            break
        }
        set best {}
        for {set index 0} {$index < [llength $centres]} {incr index} {
            if {$index in $with_flop} {
                continue
            }
            set d [nearest $point [list [lindex $centres $index]]]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $index]
            }
        }
        if {$best eq ""} {
            error "$domain spare flops do not reach every cell within $flop_reach um"
        }
        lappend with_flop [lindex $best 1]
        set distances [lower_distances $points $distances [lindex $centres [lindex $best 1]]]
    }
    set result {}
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        lappend result [concat [lindex $clusters $index] [expr {$index in $with_flop}]]
    }
    return $result
}

set core_allowed [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set cfg_allowed [list [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]
# The register port region is kept free of core clusters.
block_box $cfg_allowed
set core_clusters [place_domain core $core_allowed]
unblock_box $cfg_allowed
set cfg_clusters [place_domain cfg $cfg_allowed]

# CELLS
# Names start with spare_, the domain and the cluster number. The spare table,
# not the names, tells the later stages which cells are spares.
# The scan enable is taken behind its port buffer, where the scan flops have it;
# the port net itself is don't-touch.
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        set scan_enable [[$buffer findITerm Y] getNet]
    }
}
if {$scan_enable eq "NULL"} {
    error "scan_en has no port buffer"
}
set clock_net(core) [[$block findBTerm core_clk] getNet]
set clock_net(cfg) [[$block findBTerm cfg_clk] getNet]
set tie_master [$db findMaster $tie_master_name]
set flop_master [$db findMaster $flop_master_name]
set table {}

proc add_cell {name master_name row x} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc vt_of {master_name} {
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt
    return [dict get {R RVT L LVT SL SLVT} $vt]
}

proc table_row {inst kind domain cluster ties} {
    global micron
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    return [list [$inst getName] $master [vt_of $master] $kind $domain $cluster \
        [format %.3f [expr {[$box xMin] / $micron}]] [format %.3f [expr {[$box yMin] / $micron}]] \
        [$inst getOrient] [join $ties ,]]
}

set gate_count 0
set flop_count 0
set tie_count 0
foreach domain {core cfg} clusters [list $core_clusters $cfg_clusters] {
    set number 0
    foreach cluster $clusters {
        lassign $cluster pair x box with_flop
        set prefix spare_${domain}_$number
        for {set r 0} {$r < 2} {incr r} {
            set row_index [lindex $pair $r]
            set tie_name ${prefix}_tie$r
            set tie [add_cell $tie_name $tie_master_name $row_index $x]
            set tie_net [odb::dbNet_create $block ${prefix}_lo$r]
            [$tie findITerm L] connect $tie_net
            lappend table [table_row $tie tie $domain $number [list L=[$tie_net getName]]]
            incr tie_count
            set cursor [expr {$x + [$tie_master getWidth]}]
            set index 0
            foreach entry [lindex $gate_rows $r] {
                lassign $entry kind master_name
                set inst [add_cell ${prefix}_${kind}_$index $master_name $row_index $cursor]
                set ties {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                        lappend ties [[$iterm getMTerm] getName]=[$tie_net getName]
                    }
                }
                lappend table [table_row $inst $kind $domain $number $ties]
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
                incr index
                incr gate_count
            }
            if {$r == 0 && $with_flop} {
                # The flop is not don't-touch: the tree builder refuses such
                # a sink, and scan stitching gives it its chain. It is fixed
                # in place and has a tie cell of its own, whose net holds D
                # and, until stitching, the scan input. That net becomes
                # don't-touch once the scan input has left it, since a
                # don't-touch net takes no new or removed pin.
                set flop_tie [add_cell ${prefix}_tief $tie_master_name $row_index $cursor]
                set flop_net [odb::dbNet_create $block ${prefix}_lof]
                [$flop_tie findITerm L] connect $flop_net
                lappend table [table_row $flop_tie tie $domain $number [list L=[$flop_net getName]]]
                incr tie_count
                set cursor [expr {$cursor + [$tie_master getWidth]}]
                set flop [add_cell ${prefix}_flop $flop_master_name $row_index $cursor]
                [$flop findITerm D] connect $flop_net
                [$flop findITerm SI] connect $flop_net
                [$flop findITerm SE] connect $scan_enable
                [$flop findITerm CLK] connect $clock_net($domain)
                lappend table [table_row $flop flop $domain $number [list D=[$flop_net getName]]]
                incr flop_count
            }
        }
        incr number
    }
}

# REGISTER PORT GROUP
# The cfg_clk spares are members of the register port group, as the floorplan
# check asks of every cell of that domain.
foreach inst [$block getInsts] {
    if {[string match spare_cfg_* [$inst getName]]} {
        $port_group addInst $inst
        $region addInst $inst
    }
}
global_connect

# SPARE TABLE
# One line per spare cell, tab-separated: instance, master, Vt, kind, domain,
# cluster, lower-left x and y in um, orientation, and the pins held by tie
# nets. Every later stage reads it.
set stream [open $build/spares.tsv w]
puts $stream [join {instance master vt kind domain cluster x_um y_um orient ties} \t]
foreach row $table {
    puts $stream [join $row \t]
}
close $stream
hold_spares

# REACH
# Measured from each function cell's centre to the centre of the nearest
# spare of each kind in its domain, at global placement.
set spares [spare_table]
set report_lines {}
foreach domain {core cfg} {
    set cells [dict get $cells_of $domain]
    foreach kind {inverter buffer nand2 nor2 aoi21 oai21 aoi22 xor2 xnor2 flop} {
        set centres {}
        foreach row $spares {
            if {[dict get $row domain] eq $domain && [dict get $row kind] eq $kind} {
                set inst [$block findInst [dict get $row instance]]
                lappend centres [centre $inst]
            }
        }
        set distances [lsort -real [lmap cell $cells {nearest $cell $centres}]]
        set largest [lindex $distances end]
        set p95 [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
        set rule [expr {$kind eq "flop" ? $flop_rule : $gate_rule}]
        lappend report_lines [format "%-5s %-9s %5d %8.1f %8.1f %6.0f" $domain $kind [llength $centres] $p95 $largest $rule]
        if {$largest > $rule} {
            error "$domain $kind spares reach $largest um, over the $rule um rule"
        }
    }
}

# REPORT
lassign [standard_cell_area] cell_count cell_area
set spare_area 0.0
foreach row $spares {
    set master [$db findMaster [dict get $row master]]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set stream [open $build/reports/spares.txt w]
puts $stream [format "clusters               %d core, %d cfg" [llength $core_clusters] [llength $cfg_clusters]]
puts $stream [format "spare gates            %d" $gate_count]
puts $stream [format "spare flops            %d" $flop_count]
puts $stream [format "spare tie cells        %d" $tie_count]
puts $stream [format "spare area             %.2f um2" $spare_area]
puts $stream [format "function cells         %d, %.1f um2" [expr {$cell_count - [llength $spares]}] [expr {$cell_area - $spare_area}]]
puts $stream [format "spare share of area    %.2f %%" [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]]
puts $stream ""
puts $stream "reach at global placement, um, from each function cell of the domain"
puts $stream [format "%-5s %-9s %5s %8s %8s %6s" domain kind count p95 largest rule]
puts $stream [join $report_lines \n]
close $stream
puts [exec cat $build/reports/spares.txt]

check_constraints
save_stage spares.odb
