source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage recovered.odb

set block [ord::get_db_block]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing
# by construction. It runs to record that.
check_antennas -report_file $build/reports/antenna.txt

# FILL
# Plain fillers only, without metal, so that no routed wire is touched.
set fillers {}
foreach name $flow(FILL_CELLS) {
    if {[string match FILLER* $name]} {
        lappend fillers $name
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement.txt

# Every site is taken once the cell widths add up to the row lengths.
set row_length 0
foreach row [$block getRows] {
    incr row_length [[$row getBBox] dx]
}
set cell_length 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_length [[$inst getMaster] getWidth]
    }
}
if {$cell_length != $row_length} {
    error "rows not filled: [expr {($row_length - $cell_length) / 1000.0}] um of sites empty"
}
puts "fill: every row filled"

# CHECKS
check_constraints
check_macros
check_supplies

# POWER PINS
# Sign-off feeds each supply net over its block pins on their highest layer.
set stream [open $build/reports/power_pins.txt w]
puts $stream [format "%-5s %-6s %6s %s" net layer pins "extent, um"]
foreach name {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend layers [[$box getTechLayer] getName] $box
            }
        }
    }
    dict for {layer boxes} $layers {
        set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        puts $stream [format "%-5s %-6s %6d %.2f to %.2f" $name $layer [llength $boxes] \
            [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}]]
    }
}
close $stream
puts [exec cat $build/reports/power_pins.txt]

# OUTPUTS
# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage final.odb
write_def $build/final.def
write_verilog $build/final.v

# The constraints the flow closed this database with, its own exceptions
# included. The hand-off SDC of each mode comes from flow/handoff_sdc.tcl in a
# session of its own, since a second read_sdc here would add to these, not
# replace them.
file mkdir $build/views
write_sdc -no_timestamp $build/views/megrim_tag.sdc
