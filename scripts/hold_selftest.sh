#!/bin/bash
# Usage: scripts/hold_selftest.sh BUILD TABLES WORK
# BUILD holds settings.tcl, cts.odb, final.odb and views/, TABLES the TSVs of
# a passing hold-classes run. Every case must be refused by name.
set -u
build=$1
tables=$2
work=$3
openroad_run="openroad -no_init -no_splash -exit -threads 4"
rm -rf "$work" && mkdir -p "$work"
status=0

expect() {
    local case=$1 result=$2 log=$3 message=$4 written=$5
    if [ "$result" -ne 0 ] && grep -qF -- "$message" "$log" && [ "$written" -eq 0 ]; then
        echo "  $case: exit $result, refused: $message"
    else
        echo "  $case: exit $result, $written tables written, NOT refused as expected: $message"
        status=1
    fi
}

# OPEN HOLD BUFFER OUTPUT
cat > "$work/break.tcl" <<'EOF'
read_db $::env(BREAK_FROM)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        lappend names [$inst getName]
    }
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
[$inst findITerm Y] disconnect
set name [string map {\\ ""} [$inst getName]]
puts "hold buffer $name not classed: output of $name is not connected"
write_db $::env(BREAK_TO)
EOF
mkdir -p "$work/database"
BREAK_FROM=$build/cts.odb BREAK_TO=$work/database/broken.odb FLOW_BUILD=$build \
    $openroad_run "$work/break.tcl" > "$work/database/break.log" 2>&1 || { echo "  database: copy not made"; exit 1; }
message=$(grep "^hold buffer" "$work/database/break.log")
FLOW_BUILD=$build HOLD_CORNER=ff HOLD_ODB=$work/database/broken.odb HOLD_PARASITICS=placement \
    HOLD_OUT=$work/database HOLD_TAG=broken $openroad_run scripts/hold_classes.tcl > "$work/database/run.log" 2>&1
expect database $? "$work/database/run.log" "$message" "$(find "$work/database" -name '*.tsv' | wc -l)"

# MISSING SPEF
mkdir -p "$work/spef"
FLOW_BUILD=$build HOLD_CORNER=ss HOLD_ODB=$build/final.odb HOLD_PARASITICS=$work/spef/missing.spef \
    HOLD_OUT=$work/spef HOLD_TAG=missing $openroad_run scripts/hold_classes.tcl > "$work/spef/run.log" 2>&1
expect spef $? "$work/spef/run.log" "no parasitics at $work/spef/missing.spef" "$(find "$work/spef" -name '*.tsv' | wc -l)"

# TRUNCATED AND MISSING TABLES
join_case() {
    local case=$1 message=$2
    ${PYTHON_EXE:-python3} scripts/hold_classes.py "$work/$case" --margin 10 --prehold prehold > "$work/$case.log" 2>&1
    expect "$case" $? "$work/$case.log" "$message" 0
}
for case in lines bytes missing; do
    mkdir -p "$work/$case" && cp "$tables"/*.tsv "$work/$case/"
done
file=$work/lines/final_ff.hold_buffers.tsv
head -n $(( $(wc -l < "$file") / 2 )) "$file" > "$file.cut" && mv "$file.cut" "$file"
join_case lines "$file:$(wc -l < "$file"): no end-of-table line, the file is truncated"
file=$work/bytes/cts_ss.endpoints.tsv
head -c $(( $(wc -c < "$file") / 2 )) "$file" > "$file.cut" && mv "$file.cut" "$file"
join_case bytes "$file: last line is cut off"
rm "$work/missing/prehold_ss.endpoints.tsv"
join_case missing "$work/missing/prehold_ss.endpoints.tsv: no such file"

if [ $status -eq 0 ]; then
    echo "PASS hold-classes self-test: every damaged input refused by name"
else
    echo "FAIL hold-classes self-test: see $work"
fi
exit $status
