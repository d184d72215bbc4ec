set build $::env(FLOW_BUILD)
source $build/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(COMPARE_OUT)
set sdc [file dirname [info script]]/../constraints/megrim_tag_$mode.sdc
suppress_msg 1212
if {$side ni {flat model}} {
    error "SIDE must be flat or model, not $side"
}

# LIBRARIES AND DESIGN
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
if {$side eq "flat"} {
    read_verilog $build/final.v
    link_design megrim_tag
    read_spef $build/views/megrim_tag_$corner.spef
} else {
    read_liberty $::env(MODEL_LIB)

    # The model sits alone in a top level with the block's own ports.
    set declarations {}
    set stream [open $build/final.v]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*wire\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\S+);} $line -> direction range port]} {
            lappend declarations [string trim $line] $port
        }
    }
    close $stream
    set context [file rootname $out].v
    set stream [open $context w]
    puts $stream "module megrim_tag_context ([join [dict values $declarations] {, }]);"
    foreach line [dict keys $declarations] {
        puts $stream "  $line"
    }
    set connections [lmap port [dict values $declarations] {format ".%s(%s)" $port $port}]
    puts $stream "  megrim_tag u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $context
    link_design megrim_tag_context

    # OpenSTA only warns for a port that the model lacks.
    foreach port [get_ports *] {
        set pin [sta::find_pin u_block/[get_name $port]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "the model has no pin [get_name $port]"
        }
    }
}

# CONTEXT
# Clocks and case analysis are taken from the mode's SDC. Its port delays
# refer to registers inside the block, so they are replaced by delays of 0
# from each clock at its port. Both sides carry no derating and no
# uncertainty, the same as the arcs of the model.
set text [exec cat $sdc]
set clocks {}
foreach {line clock period ports} [regexp -all -inline -line \
        {^create_clock -name (\S+) -period (\S+) \[get_ports \{?([^\]\}]*)\}?\]} $text] {
    create_clock -name $clock -period $period [get_ports $ports]
    dict set clocks $clock $period
}
if {![dict size $clocks]} {
    error "no create_clock found in $sdc"
}
set_propagated_clock [all_clocks]
set constants {}
foreach {line value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports (\S+)\]} $text] {
    set_case_analysis $value [get_ports $port]
    dict set constants $port $value
}
if {![regexp -line {^set_false_path -hold -from \[get_ports \{([^\}]*)\}\]} $text -> resets]} {
    error "no reset hold exception found in $sdc"
}
set_false_path -hold -from [get_ports $resets]
foreach launch [dict keys $clocks] {
    foreach capture [dict keys $clocks] {
        if {$launch ne $capture} {
            set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT TIMES
# With delays of 0 at the ports, an input asks for setup of the period less
# its setup slack and for hold of its hold slack negated, and an output's
# latest and earliest times are the period less its setup slack and its hold
# slack.
# A port held by case analysis has no path, but OpenSTA gives it a slack of
# 0, so it is left out and listed.
set inputs [lsort [lmap port [all_inputs -no_clocks] {
    expr {[dict exists $constants [get_name $port]] ? [continue] : [get_name $port]}
}]]
set outputs [lsort [lmap port [all_outputs] {get_name $port}]]
set stream [open $out.new w]
foreach port [lsort [lmap port [get_ports *] {get_name $port}]] {
    puts $stream "port $port [get_property [get_ports $port] direction]"
}
dict for {port value} $constants {
    puts $stream "constant $port $value"
}
foreach clock [dict keys $clocks] {
    set period [dict get $clocks $clock]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $outputs]
    foreach port [concat $inputs $outputs] {
        set setup [get_property [get_ports $port] slack_max]
        set hold [get_property [get_ports $port] slack_min]
        if {$port in $inputs} {
            set figures [list setup [expr {$period - $setup}] hold [expr {-$hold}]]
            set timed [list [expr {abs($setup) < 1e20}] [expr {abs($hold) < 1e20}]]
        } else {
            set figures [list max [expr {$period - $setup}] min $hold]
            set timed [list [expr {abs($setup) < 1e20}] [expr {abs($hold) < 1e20}]]
        }
        foreach {kind value} $figures valid $timed {
            if {$valid} {
                puts $stream [format "time %s %s %s %.2f" $port $clock $kind $value]
            }
        }
    }
    unset_input_delay -clock [get_clocks $clock] [get_ports $inputs]
    unset_output_delay -clock [get_clocks $clock] [get_ports $outputs]
}
puts $stream "end"
close $stream
file rename -force $out.new $out
puts "lib-compare session $mode $corner $side: [llength $inputs] inputs, [llength $outputs] outputs"
