#!/bin/bash
set -u
out=$1
build=${FLOW_BUILD:?FLOW_BUILD must name the flow build}
limit=${CLOCK_SLEW_LIMIT:?CLOCK_SLEW_LIMIT must be set}
openroad="openroad -no_init -no_splash -exit -threads 4"
# The library's weakest buffer, which no repair would pick. A BUFx2 on a
# 20-flop leaf stays near 41 ps at FF.
weak_cell=HB1xp67_ASAP7_75t_L

fail() {
    echo "FAIL clock-slew-selftest: $*"
    exit 1
}

rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"

# WORST FLOP OF THE GOOD DATABASE
# FF is used because its flop pins lie furthest under the limit. The flop must
# start under it, so that its rise over the limit comes from the swap alone.
MODE=func CORNER=ff CLOCK_SLEW_REPORT=$out/good_func_ff.txt \
    $openroad flow/report_clock_slew.tcl > "$out/good_func_ff.log" 2>&1
test -s "$out/good_func_ff.tsv" || fail "no report on the good database, see $out/good_func_ff.log"
read -r pin before < <(awk -F'\t' '$1 == "flop" {print $5, $3}' "$out/good_func_ff.tsv")
test -n "${pin:-}" || fail "no flop row in $out/good_func_ff.tsv"
awk -v slew="$before" -v limit="$limit" 'BEGIN {exit !(slew <= limit)}' ||
    fail "$pin already reads $before ps at FF on the good database, so the weak driver would show nothing"
echo "worst flop at FF: $pin, $before ps"

# LEAF NET AND WEAK DRIVER
cat > "$out/weaken.tcl" <<'EOF'
read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set target $::env(SELFTEST_PIN)
set sink ""
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq [file dirname $target]} {
        set sink [$inst findITerm [file tail $target]]
        break
    }
}
if {$sink eq "" || $sink eq "NULL"} {
    error "pin $target not in the database"
}
set net [$sink getNet]

# A small leaf, such as one behind a register's clock gate, stays under the
# limit even behind the weak driver. The largest flop leaf is taken then.
set loads [llength [$net getITerms]]
if {$loads < 17} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![string match *DF* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
            continue
        }
        dict lappend leaves [[$clock getNet] getName] [string map {\\ ""} [$inst getName]]/CLK
    }
    set best ""
    foreach name [lsort [dict keys $leaves]] {
        if {$best eq "" || [llength [dict get $leaves $name]] > [llength [dict get $leaves $best]]} {
            set best $name
        }
    }
    set net [$block findNet $best]
    set target [lindex [lsort [dict get $leaves $best]] 0]
    set loads [llength [$net getITerms]]
}
set drivers {}
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
    }
}
if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] drivers"
}
set driver [lindex $drivers 0]
set old [[$driver getMaster] getName]
if {![$driver swapMaster [[ord::get_db] findMaster $::env(SELFTEST_CELL)]]} {
    error "[$driver getName] cannot take $::env(SELFTEST_CELL)"
}
write_db $::env(SELFTEST_OUT)/weak_driver.odb
set stream [open $::env(SELFTEST_OUT)/leaf.txt w]
puts $stream "[$net getName] [$driver getName] $old $target"
close $stream
EOF
SELFTEST_PIN=$pin SELFTEST_CELL=$weak_cell SELFTEST_OUT=$out FLOW_BUILD=$build \
    $openroad "$out/weaken.tcl" > "$out/weaken.log" 2>&1 ||
    fail "the weak-driver copy was not written, see $out/weaken.log"
read -r net driver old pin < "$out/leaf.txt"
echo "leaf net $net, driver $driver changed from $old to $weak_cell, watched pin $pin"

# SPEF WITHOUT THE LEAF NET
spef=$build/views/megrim_tag_ss.spef
# The SPEF and the database escape different characters (a dot in a
# generated clock net's name, say), so names are compared without escapes.
index=$(LEAF_NET=${net//\\/} awk '{name = $2; gsub(/\\/, "", name)}
    name == ENVIRON["LEAF_NET"] {print $1; exit} $1 == "*D_NET" {exit}' "$spef")
test -n "$index" || fail "$net not in the name map of $spef"
awk -v net="$index" '$1 == "*D_NET" && $2 == net {skip = 1} !skip {print} skip && $1 == "*END" {skip = 0}' \
    "$spef" > "$out/missing_leaf.spef"
MODE=func CORNER=ss CLOCK_SLEW_SPEF=$out/missing_leaf.spef CLOCK_SLEW_REPORT=$out/missing_leaf_func_ss.txt \
    $openroad flow/report_clock_slew.tcl > "$out/missing_leaf.log" 2>&1
status=$?
grep '^FAIL clock-slew' "$out/missing_leaf.log"
if [ $status -eq 0 ] || [ -e "$out/missing_leaf_func_ss.txt" ] ||
    ! grep '^FAIL clock-slew func ss: 1 clock nets without parasitics' "$out/missing_leaf.log" | grep -qF "${net//\\/}"; then
    fail "exit $status on the SPEF without $net, see $out/missing_leaf.log"
fi

# WEAK LEAF DRIVER
MODE=func CORNER=ff CLOCK_SLEW_ODB=$out/weak_driver.odb CLOCK_SLEW_REPORT=$out/weak_driver_func_ff.txt \
    $openroad flow/report_clock_slew.tcl > "$out/weak_driver.log" 2>&1
status=$?
grep '^FAIL clock-slew' "$out/weak_driver.log"
read -r after cell < <(SELFTEST_PIN=$pin awk '/^PINS OVER/ {over = 1} over && $1 == ENVIRON["SELFTEST_PIN"] {print $3, $5; exit}' \
    "$out/weak_driver_func_ff.txt" 2>/dev/null)
if [ $status -eq 0 ] || ! grep -q '^FAIL clock-slew func ff: ' "$out/weak_driver.log" || [ "${cell:-}" != "$weak_cell" ]; then
    fail "exit $status with $driver as $weak_cell, $pin not listed over the limit, see $out/weak_driver.log"
fi

echo "PASS clock-slew-selftest: the SPEF without $net was refused, and $pin rose from at most $before to $after ps at FF behind a $weak_cell"
