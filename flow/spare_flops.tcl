# SPARE FLOPS AFTER REPAIR
# A spare flop can't be don't-touch, since the tree builder and the chain
# order connect it, so a repair may size it up to drive a long scan hop. Such
# a flop takes back the master of the spare table, and a buffer beside it
# drives the hop in its place. The caller repairs the design again after.
proc restore_spare_flops {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set restored {}
    foreach row [spare_table] {
        if {[dict get $row kind] ne "flop"} {
            continue
        }
        set name [dict get $row instance]
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq [dict get $row master]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$box xMax] / $micron}]
        set y [expr {[$box yMin] / $micron}]
        set net [[$inst findITerm QN] getNet]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name scan_hop_$name -net_name scan_hop_$name
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $row master]] 0]
        lappend restored $name
    }
    if {[llength $restored]} {
        puts "spares: [llength $restored] spare flops sized back, each with a hop buffer: $restored"
    }
    return [llength $restored]
}
