set odb $::env(VT_ODB)
set report $::env(VT_REPORT)
set platform $::env(PLATFORM_DIR)
set slvt_max 35.0
set rvt_min 30.0
# The database before recovery is reported only, not held to the mix.
set check_mix [expr {![info exists ::env(VT_CHECK_MIX)] || $::env(VT_CHECK_MIX)}]

if {![file exists $odb]} {
    error "database $odb not found"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$odb holds no block"
}

# CELLS BY VT
# Fill, taps and decaps carry no logic and stay out of the mix, as do the macros.
set flavours {R RVT L LVT SL SLVT}
set counts {R 0 L 0 SL 0}
set other {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict set macros $name 1
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        dict incr counts $suffix
    } else {
        dict incr other $name
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]
                 + [tcl::mathop::+ 0 {*}[dict values $other]]}]
if {$total == 0} {
    error "no standard cells in $odb"
}

# LEAKAGE AT TT
# Leakage needs no activity, so no constraints are read.
source $platform/liberty_suppressions.tcl
foreach suffix {R L SL} {
    if {[dict get $counts $suffix] == 0} {
        continue
    }
    set vt [dict get $flavours $suffix]
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]]
    set libs [lsearch -all -inline -not $libs *FAKE*]
    if {[llength $libs] != 5} {
        error "TT Liberty of $vt incomplete under $platform/lib/NLDM: $libs"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach macro [dict keys $macros] {
    set lib $platform/lib/NLDM/$macro.lib
    if {![file exists $lib]} {
        error "no Liberty for macro $macro"
    }
    read_liberty $lib
}

set unbound {}
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        lappend unbound [get_full_name $inst]
    }
}

# design_power lists internal, switching, leakage and total power for the whole
# design, then for sequential, combinational, clock, macro and pad cells.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
    error "unexpected power result: $power"
}
set leakage_total [lindex $power 2]
set leakage_macro [lindex $power 18]

# REPORT
set share {}
foreach suffix {R L SL} {
    dict set share $suffix [expr {100.0 * [dict get $counts $suffix] / $total}]
}
set lines {}
lappend lines "database        $odb"
lappend lines "standard cells  $total (fill, tap and decap excluded)"
foreach suffix {R L SL} {
    lappend lines [format "%-15s %6d  %5.1f%%" [dict get $flavours $suffix] [dict get $counts $suffix] \
        [dict get $share $suffix]]
}
dict for {name count} $other {
    lappend lines [format "%-15s %6d  (no Vt suffix)" $name $count]
}
lappend lines [format "leakage at TT   %.4f mW, of which standard cells %.4f mW and macros %.4f mW" \
    [expr {$leakage_total * 1e3}] [expr {($leakage_total - $leakage_macro) * 1e3}] [expr {$leakage_macro * 1e3}]]
if {[llength $unbound]} {
    lappend lines "without Liberty [llength $unbound] instances, e.g. [lrange $unbound 0 4]"
}

set problems {}
if {$check_mix && [dict get $share SL] > $slvt_max} {
    lappend problems [format "SLVT %.1f%% above %.0f%%" [dict get $share SL] $slvt_max]
}
if {$check_mix && [dict get $share R] < $rvt_min} {
    lappend problems [format "RVT %.1f%% below %.0f%%" [dict get $share R] $rvt_min]
}
if {[dict size $other]} {
    lappend problems "[dict size $other] masters without a Vt suffix"
}
if {[llength $unbound]} {
    lappend problems "[llength $unbound] instances without Liberty, leakage incomplete"
}
if {[llength $problems]} {
    lappend lines "FAIL vt-report: [join $problems {, }]"
} else {
    lappend lines "PASS vt-report"
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $problems]} {
    exit 1
}
