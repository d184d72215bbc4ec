#!/bin/bash
# Each report of the power grid and the port buffer check must refuse a
# broken input.
set -u
build=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.odb "$out"/*.png "$out"/tracks.txt
failed=0

refused() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "FAIL grid-selftest: $name passed on a broken input, see $out/$name.log"
        failed=1
    else
        echo "  $name: refused, $(grep -m 1 -iE 'error|fail|refus|ir_picture|ir-levels' "$out/$name.log" | cut -c 1-110)"
    fi
}

for file in "$build/pdn.odb" "$build/placed.odb" "$build/reports/ir/VDD_0.voltage.csv"; do
    [ -s "$file" ] || { echo "FAIL grid-selftest: missing $file"; exit 1; }
done
for broken in no_supply far_buffer; do
    SELFTEST_OUT=$out SELFTEST_MAKE=$broken SELFTEST_PDN=$build/pdn.odb SELFTEST_PLACED=$build/placed.odb \
        openroad -no_init -no_splash -exit -threads 2 scripts/grid_selftest.tcl > "$out/$broken.log" 2>&1 &&
        [ -s "$out/$broken.odb" ] ||
        { echo "FAIL grid-selftest: $broken.odb was not made, see $out/$broken.log"; exit 1; }
done

# GRID TRACKS
refused tracks_no_supply env GRID_ODB="$out/no_supply.odb" GRID_REPORT="$out/tracks.txt" \
    openroad -no_init -no_splash -exit -threads 2 scripts/grid_tracks.tcl
[ -e "$out/tracks.txt" ] && { echo "FAIL grid-selftest: grid-tracks left a report"; failed=1; }

# PORT BUFFER CHECK
echo "read_db $out/far_buffer.odb
source flow/check_port_buffers.tcl" > "$out/port_check.tcl"
refused port_buffer_far openroad -no_init -no_splash -exit -threads 2 "$out/port_check.tcl"

# DROP MAP AND DROP SPLIT
head -c 20000 "$build/reports/ir/VDD_0.voltage.csv" > "$out/truncated.csv"
refused picture_truncated python3 flow/ir_picture.py "$out/truncated.csv" VDD "$out/truncated.png"
[ -e "$out/truncated.png" ] && { echo "FAIL grid-selftest: ir_picture left a picture"; failed=1; }
refused levels_no_power python3 scripts/ir_levels.py --odb "$build/final.odb" --power "$out/missing.tsv" \
    --out "$out/levels" --label selftest
refused levels_unknown_layer env IR_ODB="$build/pdn.odb" IR_POWER=/dev/null IR_NET=VDD IR_IDEAL=M10 \
    IR_OUT="$out/unknown" IR_MACRO_W=0.002 openroad -no_init -no_splash -exit -threads 1 flow/ir_levels.tcl

if [ $failed -eq 0 ]; then
    echo "PASS grid-selftest: every broken input was refused"
fi
exit $failed
