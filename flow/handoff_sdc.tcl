source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# BOTH CORNERS
# The port delays refer to the register nearest the mean clock arrival at
# every loaded corner, so both corners are read with their parasitics.
read_db $build/final.odb
read_libraries
set_parasitics
read_spef -corner ss $build/views/megrim_tag_ss.spef
read_spef -corner ff $build/views/megrim_tag_ff.spef

# ONE MODE
# Only the mode's own file is read, without the flow's exceptions, and the
# result is written with every query resolved, so that it needs nothing else.
read_constraints $::env(MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
