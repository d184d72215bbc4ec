source [file dirname [info script]]/common.tcl
load_stage floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, straps on M5 to M7, and an M8 and M9 mesh
# that carries the block supply pins on M9. Signals stop at M7.
#
# The block may drop 1.2% of the supply from its M9 pins to the cells. With
# 1.6 um straps every 21.6 um, M8 and M9 alone took 4.8 mV at the weight RAM
# and M7 another 3.4 mV, for 12.7 mV in all. M8 and M9 carry no signal, so
# their straps are 1.8 um wide every 7.2 um per net, which also shortens the
# M7 runs between M8 straps. The deck allows M8 and M9 at most 2 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 7.2 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts M6 to M7 cuts 34 nm apart and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default M8 to M9 via array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are horizontal M4 stripes. M5 straps cross every macro
# and join the core grid's M6.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set weight_masters [lsearch -all -inline [lsort -unique $macro_masters] fakeram7_128x64]
set other_masters [lsearch -all -inline -not [lsort -unique $macro_masters] fakeram7_128x64]
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -cells $other_masters -halo [lrepeat 4 $flow(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The weight RAM draws 5 mW, twice any other macro, and its M5 straps and
# their cuts to the core's M6 took 3.2 mV. Over it the M5 straps are wider,
# and M6 straps of its own at half the core pitch join M7 directly. The
# narrower macros are not crossed by every M7 strap, so they keep the core M6.
define_pdn_grid -name weight_ram -voltage_domains CORE -macro -orient {R0 MY} \
    -cells $weight_masters -halo [lrepeat 4 $flow(MACRO_HALO)]
add_pdn_stripe -grid weight_ram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid weight_ram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.2
add_pdn_connect -grid weight_ram -layers {M4 M5}
add_pdn_connect -grid weight_ram -layers {M5 M6}
add_pdn_connect -grid weight_ram -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage pdn.odb
