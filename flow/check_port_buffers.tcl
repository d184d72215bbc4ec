# PORT BUFFER CHECK
# Each signal port's first cell must still be the fixed buffer beside its pin.
# Sets port_buffer_far, the farthest distance from a pin to its buffer in um.
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set port_buffer_far 0.0
set port_buffer_faults {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$net getName] in {core_clk cfg_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        lappend port_buffer_faults "[$bterm getName] reaches [llength $iterms] cell pins"
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "FIRM"} {
        lappend port_buffer_faults "[$bterm getName] reaches [$inst getName], no fixed buffer"
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) \
        + abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax]))) / 2.0 / $micron}]
    set port_buffer_far [expr {max($port_buffer_far, $distance)}]
    if {$distance > 5.0} {
        lappend port_buffer_faults [format "%s is %.2f um from its buffer" [$bterm getName] $distance]
    }
}
if {[llength $port_buffer_faults]} {
    error "port buffers: [join $port_buffer_faults {; }]"
}
