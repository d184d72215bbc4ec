set build $::env(FLOW_BUILD)
set odb $build/final.odb
if {[info exists ::env(TREE_PICTURE_ODB)]} {
    set odb $::env(TREE_PICTURE_ODB)
}
set image $build/reports/tree.png
if {[info exists ::env(TREE_PICTURE_PNG)]} {
    set image $::env(TREE_PICTURE_PNG)
}
set shapes [file rootname $image]_shapes.txt
file delete $image $shapes

proc fail {message} {
    puts "FAIL tree-picture: $message"
    file delete $::shapes
    exit 1
}

if {![file exists $odb]} {
    fail "no database at $odb"
}
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {args} {
    set values {}
    foreach value $args {
        lappend values [format %.3f [expr {$value / $::micron}]]
    }
    return [join $values]
}

proc box_microns {box} {
    return [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre {box} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clean_name {name} {
    return [string map {\\ ""} $name]
}

set stream [open $shapes w]
puts $stream "stage [file rootname [file tail $odb]]"
puts $stream "die [box_microns [$block getDieArea]]"

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        puts $stream "macro [clean_name [$inst getName]] [box_microns [$inst getBBox]]"
    }
}
if {![llength $macros]} {
    fail "no macros in $odb"
}

# CELL DENSITY
# Standard-cell area over bins of 4 um, taps and fill left out.
set bin 4.0
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $micron / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $micron / $bin)}]
    dict incr area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {key value} $area {
    lassign $key column row
    puts $stream [format "bin %.1f %.1f %.1f %.3f" [expr {$column * $bin}] [expr {$row * $bin}] $bin \
        [expr {$value / $micron / $micron / $bin / $bin}]]
}

# CLOCK TREE
# The tree is walked from the core_clk port through every cell with one
# signal input and one signal output (buffers and inverters) and through the
# ICG clock inputs. Any other clock pin ends a branch as a sink.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL" || ![llength [$port getBPins]]} {
    fail "no placed core_clk port in $odb"
}
set port_xy [centre [[lindex [$port getBPins] 0] getBBox]]
puts $stream "port core_clk $port_xy"

set nets [list [$port getNet]]
set driver_pins [dict create [[$port getNet] getId] port]
set role [dict create]
set loads [dict create]
set leaf_nets [dict create]
set sram_pins {}
set flop_pins 0
set other_loads {}
set depth 0
set queue $nets
while {[llength $queue]} {
    set next {}
    foreach net $queue {
        set id [$net getId]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[clean_name [$inst getName]]/[[$iterm getMTerm] getName]"
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    incr inputs
                } elseif {[$other isOutputSignal]} {
                    lappend outputs $other
                }
            }
            if {[$master isBlock]} {
                if {!$clock_pin} {
                    lappend other_loads $name
                    continue
                }
                lappend sram_pins $iterm
                dict lappend loads $id [list sram $iterm]
                continue
            } elseif {[string match ICG* [$master getName]] && $clock_pin} {
                dict set role [$inst getId] gate
                dict set leaf_nets $id 1
            } elseif {$inputs == 1 && [llength $outputs] == 1} {
                dict set role [$inst getId] buffer
            } elseif {$clock_pin} {
                incr flop_pins
                dict set leaf_nets $id 1
                dict lappend loads $id [list flop $iterm]
                continue
            } else {
                lappend other_loads $name
                continue
            }
            dict lappend loads $id [list cell $iterm]
            set output [lindex $outputs 0]
            set out_net [$output getNet]
            if {[llength $outputs] == 1 && $out_net ne "NULL" && ![dict exists $driver_pins [$out_net getId]]} {
                dict set driver_pins [$out_net getId] $output
                lappend nets $out_net
                lappend next $out_net
            }
        }
    }
    set queue $next
    incr depth
}

# ROLES
# A buffer is a leaf when its net reaches flop clock pins or clock gates.
# The cell on the net of an SRAM clock pin is marked as its driver, whatever
# its kind.
set sram_drivers [dict create]
foreach iterm $sram_pins {
    set driver [dict get $driver_pins [[$iterm getNet] getId]]
    if {$driver ne "port"} {
        dict set sram_drivers [[$driver getInst] getId] 1
    }
}
set counts [dict create upper 0 leaf 0 gate 0 sram_driver 0]
foreach net $nets {
    set driver [dict get $driver_pins [$net getId]]
    if {$driver eq "port"} {
        continue
    }
    set inst [$driver getInst]
    set kind [dict get $role [$inst getId]]
    if {$kind eq "buffer"} {
        set kind [expr {[dict exists $leaf_nets [$net getId]] ? "leaf" : "upper"}]
        dict set role [$inst getId] $kind
    }
    if {[dict exists $sram_drivers [$inst getId]]} {
        set kind sram_driver
    }
    dict incr counts $kind
    puts $stream "cell [$inst getId] $kind [centre [$inst getBBox]] [[$inst getMaster] getName]"
}

if {![dict get $counts leaf] || !$flop_pins} {
    fail "no clock tree in $odb: [dict get $counts leaf] leaf buffers, $flop_pins flop clock pins"
}

# NETS
# One line from the driving pin to every load pin.
foreach net $nets {
    set driver [dict get $driver_pins [$net getId]]
    if {$driver eq "port"} {
        set from $port_xy
        set owner port
        set kind upper
    } else {
        set from [centre [$driver getBBox]]
        set owner [[$driver getInst] getId]
        set kind [dict get $role $owner]
    }
    if {![dict exists $loads [$net getId]]} {
        continue
    }
    foreach load [dict get $loads [$net getId]] {
        lassign $load type iterm
        set line $kind
        if {$type eq "sram"} {
            set line sram
        }
        puts $stream "line $line $owner $from [centre [$iterm getBBox]]"
    }
}

# SRAM CLOCK PINS
# Every clock pin of every macro must hang on the tree, with pin geometry in
# the macro's abstract to place its mark.
set on_tree [dict create]
foreach iterm $sram_pins {
    set mterm [$iterm getMTerm]
    set name "[clean_name [[$iterm getInst] getName]]/[$mterm getName]"
    set geometry 0
    foreach mpin [$mterm getMPins] {
        incr geometry [llength [$mpin getGeometry]]
    }
    if {!$geometry} {
        fail "$name has no pin geometry in $odb"
    }
    dict set on_tree $name 1
    set driver [dict get $driver_pins [[$iterm getNet] getId]]
    set driver_name [expr {$driver eq "port" ? "core_clk" : [clean_name [[$driver getInst] getName]]}]
    puts $stream "sram_pin $name [box_microns [$iterm getBBox]] $driver_name"
}
set missing {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set name "[clean_name [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![dict exists $on_tree $name]} {
            lappend missing $name
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] macro clock pins not on the core_clk tree: [join [lrange $missing 0 4] {, }]"
}
if {![llength $sram_pins]} {
    fail "no macro clock pin on the core_clk tree"
}
puts $stream [join [list counts {*}[dict values $counts] $flop_pins [llength $sram_pins] [llength $macros]]]
close $stream

# SUMMARY
puts "core_clk tree in [file tail $odb]: $depth levels, [dict get $counts upper] upper buffers,\
    [dict get $counts leaf] leaf buffers, [dict get $counts gate] clock gates,\
    [dict get $counts sram_driver] SRAM clock drivers"
puts "sinks: $flop_pins flop clock pins, [llength $sram_pins] clock pins on [llength $macros] macros"
if {[llength $other_loads]} {
    puts "[llength $other_loads] other loads on the tree, not drawn: [join [lrange $other_loads 0 9] {, }]"
}

# PICTURE
if {[catch {exec $::env(PYTHON_EXE) [file dirname [info script]]/tree_picture.py $shapes $image 2>@1} message]} {
    fail "drawing stopped: $message"
}
if {![file exists $image]} {
    fail "no picture written at $image"
}
puts "picture written to $image"
