# The shift mode clocks both trees as one, so the flow keeps the hold checks
# between core_clk and cfg_clk that the functional constraints drop. The
# wrapper passes every other false path through, the resets' among them.
rename ::set_false_path ::functional_set_false_path
proc ::set_false_path {args} {
    if {"-hold" in $args && "-to" in $args} {
        return
    }
    eval [linsert $args 0 ::functional_set_false_path]
}
source [file dirname [info script]]/../constraints/megrim_tag_func.sdc
rename ::set_false_path {}
rename ::functional_set_false_path ::set_false_path

# The flow leaves the scan shift enable and the test mode free, so that repair
# buffers their nets and later hold repair sees the shift paths. The
# functional mode holds both by case analysis, and the shift mode test_mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Sign-off times scan_en in the shift mode at 100 MHz, and test_mode in no
# mode. A loose bound keeps their endpoints (SE, the clock gates' test enables
# and the memory enables) constrained without letting them steer setup repair.
set_max_delay 4000 -from [get_ports {scan_en test_mode}] -to [get_clocks {core_clk cfg_clk}]
