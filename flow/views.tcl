source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1

read_db $build/final.odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
read_spef $build/views/megrim_tag_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the driving cell of the clock ports into
# every arc, so the SDC is read here with set_driving_cell left out.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $flow(SDC_FILE)
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell

# TIMING MODEL
write_timing_model -library_name megrim_tag_$corner -cell_name megrim_tag $build/views/megrim_tag_$corner.lib
