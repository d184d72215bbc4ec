#!/bin/bash
set -uo pipefail
handoff=$1
build=$2
logs=$3

scripts=$(dirname "$0")
report=$handoff/readback.txt
mkdir -p "$logs"
export HANDOFF=$handoff FLOW_BUILD=$build READBACK_LOGS=$logs

# SESSIONS
# One view set per session, each with its own log. A session is given 20
# minutes, and one that stops, times out or leaves out a view fails.
declare -A expected=(
    [manifest]="MANIFEST.txt"
    [ss]="megrim_tag.v megrim_tag_ss.spef megrim_tag_ss.lib megrim_tag_shift_ss.lib"
    [ff]="megrim_tag.v megrim_tag_ff.spef megrim_tag_ff.lib megrim_tag_shift_ff.lib"
    [func]="megrim_tag_func.sdc"
    [shift]="megrim_tag_shift.sdc"
    [lef]="megrim_tag.lef"
    [gds]="megrim_tag.gds"
    [scan]="megrim_tag.chains megrim_tag_scan.def"
    [spares]="megrim_tag_spares.tsv"
)
order="manifest ss ff func shift lef gds scan spares"
run() {
    local session=$1
    shift
    timeout 1200 "$@" > "$logs/$session.log" 2>&1
    echo $? > "$logs/$session.status"
}

# MANIFEST
# Every listed file must still have its size and sum.
views=$(grep -c '^    "megrim_tag' "$scripts/handoff_manifest.sh")
check_manifest() {
    local manifest=$handoff/MANIFEST.txt count=0 name size sum
    [ -s "$manifest" ] || { echo "FAIL handoff: MANIFEST.txt: missing"; return 1; }
    while read -r name size sum; do
        [ -f "$handoff/$name" ] || { echo "FAIL handoff: MANIFEST.txt: $name listed but missing"; return 1; }
        [ "$(stat -L -c %s "$handoff/$name")" = "$size" ] \
            || { echo "FAIL handoff: MANIFEST.txt: $name is not $size bytes"; return 1; }
        [ "$(sha256sum < "$handoff/$name" | cut -d' ' -f1)" = "$sum" ] \
            || { echo "FAIL handoff: MANIFEST.txt: $name does not match its sha256"; return 1; }
        count=$((count + 1))
    done < <(awk '/^megrim_tag/ {print $1, $(NF-1), $NF}' "$manifest")
    [ "$count" -eq "$views" ] || { echo "FAIL handoff: MANIFEST.txt: $count views listed, not $views"; return 1; }
    echo "PASS MANIFEST.txt: $count views with the listed sizes and sha256, $(grep -m1 '^commit' "$manifest")"
}

{ check_manifest > "$logs/manifest.log" 2>&1; echo $? > "$logs/manifest.status"; } &
CORNER=ss run ss sta -no_init -no_splash -exit "$scripts/handoff_readback.tcl" &
CORNER=ff run ff sta -no_init -no_splash -exit "$scripts/handoff_readback.tcl" &
MODE=func run func sta -no_init -no_splash -exit "$scripts/handoff_readback.tcl" &
wait
MODE=shift run shift sta -no_init -no_splash -exit "$scripts/handoff_readback.tcl" &
run lef openroad -no_init -no_splash -exit -threads 1 "$scripts/handoff_lef.tcl" &
run gds "${PYTHON_EXE:-python3}" "$scripts/handoff_gds.py" "$handoff/megrim_tag.gds" "$build/final.def" &
run scan python3 "$scripts/handoff_scan.py" "$handoff" &
SPARES=1 run spares sta -no_init -no_splash -exit "$scripts/handoff_readback.tcl" &
wait

# REPORT
{
    echo "Read-back of the hand-off views in $handoff, written by scripts/handoff_readback.sh"
    echo
    failed=0
    for session in $order; do
        log=$logs/$session.log
        grep -E '^(PASS|FAIL handoff:|NOTE) ' "$log"
        status=$(cat "$logs/$session.status" 2>/dev/null || echo missing)
        if [ "$status" != 0 ]; then
            grep -q '^FAIL handoff:' "$log" || echo "FAIL handoff: $session session stopped with status $status, see $log"
            failed=1
            continue
        fi
        for view in ${expected[$session]}; do
            if ! grep -q "^PASS $view:" "$log"; then
                echo "FAIL handoff: $view: no result from the $session session, see $log"
                failed=1
            fi
        done
        # OpenROAD's own messages go to the log, not to the script.
        if grep -E '^\[(WARNING|ERROR)' "$log" | grep -q .; then
            echo "FAIL handoff: $session: $(grep -E '^\[(WARNING|ERROR)' "$log" | head -n 1)"
            failed=1
        fi
    done
    echo
    if [ $failed -eq 0 ]; then
        echo "PASS handoff: every view read back"
    else
        echo "FAIL handoff: see the lines above"
    fi
} > "$report"

cat "$report"
grep -q '^PASS handoff: every view read back$' "$report"
