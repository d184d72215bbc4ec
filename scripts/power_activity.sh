#!/usr/bin/env bash
set -u

fail() {
    echo "FAIL vt-report: $*"
    exit 1
}

[ $# -ge 5 ] || fail "usage: $0 OUTDIR PERIOD_NS SCOPE THREADS SOURCE..."
out=$1
period=$2
scope=$3
threads=$4
shift 4
for tool in verilator python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$@" tb/power_window.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out/activity.tsv"

# BUILD
# The window module is a second top level beside the bench, so the bench
# itself is compiled as it stands. Verilator skips the build when neither the
# sources nor the options have changed.
if ! timeout 1200 verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -j "$threads" -Mdir "$out/obj" -o sim \
        "$@" tb/power_window.sv >"$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "Verilator build failed, see $out/build.log"
fi

# TRAFFIC WINDOW
timeout 600 "$out/obj/sim" +test=workload +period_ns="$period" >"$out/traffic.log" 2>&1 ||
    fail "workload run stopped with $?, see $out/traffic.log"
grep -qx "BENCH PASS" "$out/traffic.log" || fail "workload run did not pass, see $out/traffic.log"
start=$(sed -n 's/^FIGURE traffic_start_ns \([0-9.]*\)$/\1/p' "$out/traffic.log")
end=$(sed -n 's/^FIGURE traffic_end_ns \([0-9.]*\)$/\1/p' "$out/traffic.log")
[ -n "$start" ] && [ -n "$end" ] || fail "no traffic window in $out/traffic.log"
[ "$(wc -w <<<"$start $end")" -eq 2 ] || fail "more than one traffic window in $out/traffic.log"

# DUMP AND COUNT
# The same run is repeated with the dump armed for that window. Its own
# FIGURE lines then have to match the dump, which the counting checks.
rm -f "$out/window.vcd"
timeout 600 "$out/obj/sim" +test=workload +period_ns="$period" \
    +power_start_ns="$start" +power_end_ns="$end" +power_vcd="$out/window.vcd" >"$out/window.log" 2>&1 ||
    fail "dump run stopped with $?, see $out/window.log"
timeout 900 python3 scripts/vcd_activity.py --vcd "$out/window.vcd" --log "$out/window.log" \
    --scope "$scope" --out "$out/activity.tsv" >"$out/count.log" 2>&1
status=$?
cat "$out/count.log"
if [ $status -ne 0 ]; then
    grep -q '^FAIL vt-report' "$out/count.log" || fail "activity count stopped with $status, see $out/count.log"
    exit 1
fi
rm -f "$out/window.vcd"
echo "activity of the workload from $start to $end ns in $out/activity.tsv"
