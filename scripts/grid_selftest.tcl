# BROKEN INPUTS
# A grid without its supply wiring, and a placement with one port buffer
# moved 10 um north of its pin.
set out $::env(SELFTEST_OUT)
if {$::env(SELFTEST_MAKE) eq "no_supply"} {
    read_db $::env(SELFTEST_PDN)
    foreach name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    write_db $out/no_supply.odb
    exit
}

read_db $::env(SELFTEST_PLACED)
set block [ord::get_db_block]
set moved ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[string match cand_data* [$bterm getName]]} {
        set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]
        $inst setPlacementStatus FIRM
        set moved [$bterm getName]
        break
    }
}
if {$moved eq ""} {
    error "no cand_data port found"
}
puts "moved the buffer of $moved"
write_db $out/far_buffer.odb
