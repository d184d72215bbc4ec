source $::env(FLOW_BUILD)/settings.tcl
set out $::env(TRIAL_OUT)
set platform $flow(PLATFORM_DIR)

# TOP
# The standard-cell LEF is read for its site only, the top holds no cells.
read_lef $flow(TECH_LEF)
read_lef $flow(SC_LEF)
read_lef $::env(TRIAL_LEF)
read_verilog $out/trial_top.v
link_design trial_top

# FLOORPLAN
# The copies sit 194.4 um apart (nine 21.6 um strap pitches), so their M9
# straps stay on one grid, with an 18.36 um channel between them. The 21.6 um
# below them is the routing region for the ports.
set pitch 194.4
set south 21.6
initialize_floorplan -die_area [list 0 0 [expr {$south + $pitch + 176.04 + 18.36}] [expr {$south + 111.24 + 5.4}]] \
    -core_area [list 0 0 [expr {$south + $pitch + 176.04 + 18.36}] [expr {$south + 111.24 + 5.4}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {name x} [list u0 $south u1 [expr {$south + $pitch}]] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $micron)}] [expr {round($south * $micron)}]
    $inst setPlacementStatus FIRM
}

# PORTS
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude top:*
write_db $out/trial_placed.odb

# ROUTING
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1

write_db $out/trial_routed.odb
write_def $out/trial_routed.def
