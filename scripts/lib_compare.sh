#!/bin/bash
set -uo pipefail
build=$1
out=$2
views=$3
shift 3
sessions=("$@")
jobs=${COMPARE_JOBS:-4}
threads=${COMPARE_THREADS:-2}
tolerance=${COMPARE_TOLERANCE:-8}
scripts=$(dirname "$0")

mkdir -p "$out"
for tool in sta python3; do
    command -v $tool > /dev/null || { echo "FAIL lib-compare: $tool not found"; exit 1; }
done

# SESSIONS
# The netlist and the model of each mode and corner are timed in sessions of
# their own, at most $jobs at once. A session has 20 minutes.
run() {
    local mode=$1 corner=$2 side=$3 name
    name=${side}_${mode}_${corner}
    model=$views/megrim_tag_${corner}.lib
    [ "$mode" = func ] || model=$views/megrim_tag_${mode}_${corner}.lib
    rm -f "$out/$name.txt"
    MODE=$mode CORNER=$corner SIDE=$side FLOW_BUILD=$build MODEL_LIB=$model COMPARE_OUT=$out/$name.txt \
        timeout 1200 sta -no_init -no_splash -threads "$threads" -exit "$scripts/lib_compare.tcl" \
        > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
}

for session in "${sessions[@]}"; do
    for side in flat model; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run ${session%%:*} ${session##*:} $side &
    done
done
wait

failed=0
for session in "${sessions[@]}"; do
    for side in flat model; do
        name=${side}_${session%%:*}_${session##*:}
        status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
        if [ "$status" != 0 ]; then
            echo "FAIL lib-compare: $name session stopped with status $status, see $out/$name.log"
            failed=1
        fi
    done
done

python3 "$scripts/lib_compare.py" --dir "$out" --pin-order flow/pin_order.txt \
    --tolerance "$tolerance" --sessions "${sessions[@]}" || failed=1
exit $failed
