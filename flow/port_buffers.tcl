# PORT BUFFERS AT THE PINS
# The placement and its reasons are in common.tcl (place_port_buffers). The
# port nets are held don't-touch, or hold repair puts its buffers between the
# pin and the port buffer.
set buffer_master [[ord::get_db] findMaster $port_buffer]

# SCAN INPUT BUFFERS
# The scan inputs drive nothing until the chains are stitched, so buffer_ports
# leaves them out. Their buffers are made here, and scan stitching drives the
# first flop of each chain from the buffer's output net.
for {set chain 0} {$chain < $flow(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    if {[llength [[$port getNet] getITerms]]} {
        error "scan_in\[$chain\] already drives [llength [[$port getNet] getITerms]] pins"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_net_$chain]
}

# PLACEMENT
set worst_wire [place_port_buffers]
set port_buffer_count 0
foreach entry [port_buffer_list] {
    [[$block findBTerm [lindex $entry 1]] getNet] setDoNotTouch 1
    incr port_buffer_count
}
puts [format "port buffers: %d placed, farthest %.2f um from its pin" $port_buffer_count $worst_wire]
