#!/bin/bash
# Usage: scripts/spare_selftest.sh TABLE INSERTION GOOD CHAINS WORK
# GOOD is a database after the clock tree stage that passes the check, with
# CHAINS its chain report. Every damaged copy must be refused by name.
set -u
table=$1
insertion=$2
good=$3
chains=$4
work=$5
openroad_run="openroad -no_init -no_splash -exit -threads 2"
scripts=$(dirname "$0")
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL spare-check self-test: cannot make $work"; exit 1; }
status=0

check() {
    local case=$1 odb=$2
    SPARE_TABLE=$table SPARE_INSERTION_ODB=$insertion SPARE_FINAL_ODB=$odb SPARE_CHAINS=$chains \
        SPARE_REPORT=$work/$case.txt SPARE_HANDOFF_TABLE=$work/$case.spares.tsv \
        timeout 600 $openroad_run "$scripts/spare_check.tcl" > "$work/$case.log" 2>&1
}

# GOOD DATABASE
check good "$good"
result=$?
if [ $result -eq 0 ] && grep -q '^PASS spare-check' "$work/good.log" && [ -s "$work/good.spares.tsv" ]; then
    echo "  good: $(grep '^PASS spare-check' "$work/good.log")"
else
    echo "  good: exit $result, NOT passed: $(grep -m1 '^FAIL spare-check' "$work/good.log")"
    status=1
fi

# DAMAGED COPIES
# Each copy changes one thing and writes the failure line that it must
# cause. Don't-touch is lifted for the edit and set again, since odb refuses
# to change a don't-touch cell or net.
cat > "$work/damage.tcl" <<'EOF'
read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]
set case $::env(DAMAGE_CASE)

set stream [open $::env(SPARE_TABLE)]
set lines [split [string trim [read $stream]] \n]
close $stream
set header [split [lindex $lines 0] \t]
set spares {}
set first {}
foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
        dict set row $key $value
    }
    dict set spares [dict get $row instance] $row
    set key "[dict get $row kind] [dict get $row domain]"
    if {![dict exists $first $key]} {
        dict set first $key [dict get $row instance]
    }
}
proc spare {kind domain} {
    global first block
    if {![dict exists $first "$kind $domain"]} {
        error "no $domain $kind in the spare table"
    }
    return [$block findInst [dict get $first "$kind $domain"]]
}

# A function net with a driver and loads, and a leaf of the cfg_clk tree,
# both taken from the first function flops of each domain.
set function_net NULL
set cfg_leaf NULL
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "register_port"} {
        if {$cfg_leaf eq "NULL"} {
            set cfg_leaf [[$inst findITerm CLK] getNet]
        }
    } elseif {$function_net eq "NULL"} {
        set function_net [[$inst findITerm D] getNet]
    }
}
if {$function_net eq "NULL" || $cfg_leaf eq "NULL"} {
    error "no function net or cfg_clk leaf found"
}

proc edit {inst script} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch $touch
}

switch $case {
    moved {
        set inst [spare inverter core]
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        lassign [$inst getLocation] x y
        edit $inst {
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 4 * $site}] $y
            $inst setPlacementStatus FIRM
        }
        set expect "FAIL place [$inst getName]:"
    }
    master {
        set inst [spare inverter core]
        edit $inst {
            $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
        }
        set expect "FAIL master [$inst getName]: is a INVx3_ASAP7_75t_R"
    }
    output {
        set inst [spare nand2 core]
        edit $inst {
            [$inst findITerm Y] connect $function_net
        }
        set expect "FAIL output [$inst getName]/Y: on [$function_net getName]"
    }
    tie_pin {
        set inst [spare nor2 core]
        set net [[$inst findITerm B] getNet]
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set open [odb::dbNet_create $block selftest_open_tie]
        edit $inst {
            [$inst findITerm B] disconnect
            [$inst findITerm B] connect $open
        }
        $net setDoNotTouch $touch
        set expect "FAIL pin [$inst getName]/B: on selftest_open_tie"
    }
    flop_d {
        set inst [spare flop core]
        set net [[$inst findITerm D] getNet]
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        edit $inst {
            [$inst findITerm D] disconnect
            [$inst findITerm D] connect $function_net
        }
        $net setDoNotTouch $touch
        set expect "FAIL flop_tie [$inst getName]/D: on [$function_net getName]"
    }
    flop_clock {
        set inst [spare flop core]
        edit $inst {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $cfg_leaf
        }
        set expect "FAIL flop_clock [$inst getName]: CLK on [$cfg_leaf getName] of the cfg_clk tree"
    }
    default {
        error "unknown case $case"
    }
}
write_db $::env(DAMAGE_TO)
set stream [open $::env(DAMAGE_TO).expect w]
puts $stream $expect
close $stream
EOF

for case in moved master output tie_pin flop_d flop_clock; do
    DAMAGE_CASE=$case DAMAGE_FROM=$good DAMAGE_TO=$work/$case.odb SPARE_TABLE=$table \
        timeout 600 $openroad_run "$work/damage.tcl" > "$work/$case.damage.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$work/$case.odb.expect" ]; then
        echo "  $case: damaged copy not made, see $work/$case.damage.log"
        status=1
        continue
    fi
    expect=$(cat "$work/$case.odb.expect")
    check "$case" "$work/$case.odb"
    result=$?
    line=$(EXPECT=$expect awk 'index($0, ENVIRON["EXPECT"]) == 1 {print; exit}' "$work/$case.log")
    if [ $result -ne 0 ] && [ -n "$line" ] && grep -q '^FAIL spare-check: ' "$work/$case.log" \
        && [ ! -e "$work/$case.spares.tsv" ]; then
        echo "  $case: exit $result, refused: $line"
    else
        echo "  $case: exit $result, NOT refused as expected: $expect"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS spare-check self-test: the good database passed, every damaged copy refused by name"
else
    echo "FAIL spare-check self-test: see $work"
fi
exit $status
