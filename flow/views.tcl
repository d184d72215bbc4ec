source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
}
set name [dict get {func megrim_tag shift megrim_tag_shift} $mode]_$corner

read_db $build/final.odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
read_spef $build/views/megrim_tag_$corner.spef

# CONSTRAINTS WITHOUT PORT CONTEXT
# write_timing_model would count the driving cell of the clock ports into
# every arc, so the SDC is read without drivers. Port delays, loads,
# derating and uncertainty are left out too. The model sets most of them
# aside while it runs, but takes its clocked output times from arrivals that
# may still hold the SDC's load and derating.
set context {set_driving_cell set_load set_timing_derate set_clock_uncertainty set_input_delay set_output_delay}
foreach command $context {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
}
read_constraints [file dirname [info script]]/../constraints/megrim_tag_$mode.sdc
foreach command $context {
    rename ::$command {}
    rename ::kept_$command ::$command
}

# ONE CLOCK PER CLOCK PORT
# The shift SDC times both trees with one clock on both ports. Each port gets
# a clock of its own with that period here, so that every arc names the port
# whose tree clocks its registers and each port has its own tree arcs.
if {$mode eq "shift"} {
    set period [get_property [get_clocks shift_clk] period]
    delete_clock [get_clocks shift_clk]
    foreach port {core_clk cfg_clk} {
        create_clock -name $port -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
}

# DRIVER TRANSITIONS
# Every input is driven by BUFx2_ASAP7_75t_R (integration notes, Port
# budgets). The model's checks are scalars and its clocked outputs follow the
# load only, so the arcs are written at the transition that this driver gives
# on each port's own load. At the clock ports that is 60 to 90 ps at SS, and
# the tree behind them is slower for it than behind an ideal edge.
set loads $build/views/$name.loads.txt
set stream [open $loads w]
foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
    set net [sta::find_net $port]
    if {$net eq "NULL" || $net eq ""} {
        error "no net found for port $port"
    }
    set load [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
    puts $stream [format "%s %.5f" $port $load]
}
close $stream
set driver_lib [lsearch -inline -all [concat $flow($libraries)] *INVBUF_RVT*]
if {[llength $driver_lib] != 1} {
    error "expected one INVBUF_RVT library, found: $driver_lib"
}
set slews [exec python3 [file dirname [info script]]/liberty_view.py slews --lib $driver_lib \
    --cell BUFx2_ASAP7_75t_R --pin Y --loads $loads]
foreach {port rise fall} $slews {
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
}

# TIMING MODEL
set raw $build/views/$name.raw.lib
write_timing_model -library_name $name -cell_name megrim_tag $raw

# CLOCKED OUTPUT TIMES
# The model keeps the latest arrival only. The earliest goes to the view as
# an arc of its own, so each output's time is taken here for both.
foreach clock [all_clocks] {
    foreach other [all_clocks] {
        if {[get_name $clock] ne [get_name $other]} {
            set_false_path -from $clock -to $other
        }
    }
}
set arrivals $build/views/$name.arrivals.txt
set stream [open $arrivals w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    set_output_delay 0 -clock [get_clocks $clock] [all_outputs]
    foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
        foreach edge {rise fall} {
            set late [get_property [get_ports $port] slack_max_$edge]
            set early [get_property [get_ports $port] slack_min_$edge]
            if {abs($late) < 1e20 && abs($early) < 1e20} {
                puts $stream [format "%s %s max %s %.5f" $port $clock $edge [expr {$period - $late}]]
                puts $stream [format "%s %s min %s %.5f" $port $clock $edge $early]
            }
        }
    }
    unset_output_delay -clock [get_clocks $clock] [all_outputs]
}
close $stream

# SUPPLY PINS AND MINIMUM ARCS
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
exec python3 [file dirname [info script]]/liberty_view.py finish --raw $raw --arrivals $arrivals \
    --area $area --mode $mode --corner $corner --out $build/views/$name.lib >@ stdout 2>@ stderr
file delete $raw $arrivals $loads
