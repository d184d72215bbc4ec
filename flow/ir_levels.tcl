# STATIC IR DROP BY LEVEL
# Solves one supply net of a database with given instance powers, with the
# layers in IR_IDEAL made nearly ideal, and writes the worst drop, apart for
# the SRAMs and the standard cells, and the voltage at every supply pin.
# scripts/ir_levels.sh runs it with the levels made ideal one after the other
# from the top down, so that the drop that each level adds is the difference
# of two runs, and the differences add up to the whole drop.
#
# Environment: IR_ODB, IR_POWER (a table of instance, cell and watts in its
# last column, such as signoff's power/instances.tsv), IR_NET, IR_IDEAL
# (layers, may be empty), IR_OUT (the stem of the two output files),
# IR_MACRO_W (watts added to each SRAM; the specification's 2 mW).
#
# Resistances are per square and per cut, from the platform's per-micron
# values at each layer's minimum width (setRC.tcl), as signoff's grid
# analysis takes them. The platform gives M8 and M9 none, so they take M7's
# sheet resistance, as signoff does.
set odb $::env(IR_ODB)
set net_name $::env(IR_NET)
set ideal $::env(IR_IDEAL)
set stem $::env(IR_OUT)
set macro_watts $::env(IR_MACRO_W)
set volts 0.7

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
foreach {layer value} $ohms {
    if {$layer in $ideal} {
        # A zero resistance divides by zero in the solver.
        set value 1e-5
    }
    [$tech findLayer $layer] setResistance $value
}
foreach layer $ideal {
    if {![dict exists $ohms $layer]} {
        error "IR_IDEAL names an unknown layer: $layer"
    }
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# INSTANCE POWER
# Names in the table carry no escapes; the database's do.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $::env(IR_POWER)]
gets $stream
set matched 0
set missing 0
set total 0.0
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set cell [lindex $fields 1]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} {
        error "unparsed power line: $line"
    }
    if {![dict exists $by_name $name]} {
        incr missing
        continue
    }
    set inst [dict get $by_name $name]
    if {[[$inst getMaster] isBlock]} {
        set watts [expr {$watts + $macro_watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr matched
}
close $stream
if {!$matched} {
    error "no instance of $::env(IR_POWER) is in $odb"
}

analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv

# WORST DROP
# The voltage file has one line per supply pin: instance, terminal, layer,
# x, y, voltage.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}
set worst_cell 0.0
set worst_macro 0.0
set worst_cell_at {}
set worst_macro_at {}
set stream [open $stem.voltage.csv]
gets $stream
set pins 0
while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
        error "unparsed voltage line: $line"
    }
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    if {[dict exists $macros [string map {\\ {}} $inst]]} {
        if {$drop > $worst_macro} {
            set worst_macro $drop
            set worst_macro_at [list $inst $x $y]
        }
    } elseif {$drop > $worst_cell} {
        set worst_cell $drop
        set worst_cell_at [list $inst $x $y]
    }
    incr pins
}
close $stream
if {!$pins} {
    error "$stem.voltage.csv holds no pin"
}
# With every level above the rails ideal, no SRAM pin drops at all.
if {$worst_macro_at eq ""} {
    set worst_macro_at none
}
if {$worst_cell_at eq ""} {
    set worst_cell_at none
}
set out [open $stem.txt w]
puts $out "net $net_name"
puts $out "ideal [join $ideal ,]"
puts $out [format "instances %d matched, %d not in the database, %.2f mW" $matched $missing [expr {$total * 1e3}]]
puts $out "pins $pins"
puts $out [format "worst_cell_mv %.3f at %s" [expr {$worst_cell * 1e3}] $worst_cell_at]
puts $out [format "worst_macro_mv %.3f at %s" [expr {$worst_macro * 1e3}] $worst_macro_at]
close $out
puts [exec cat $stem.txt]
