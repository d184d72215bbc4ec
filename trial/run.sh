#!/bin/bash
set -uo pipefail
lef=$1
out=$2
build=${3:-build/flow}
limit=${TRIAL_LIMIT:-2400}

trial=$(dirname "$0")
python=${PYTHON_EXE:-python3}
start=$(date +%s)
mkdir -p "$out"
rm -f "$out"/trial_top.v "$out"/trial_placed.odb "$out"/trial_routed.odb "$out"/trial_routed.def \
    "$out"/drc.rpt "$out"/figures.txt "$out"/shapes.txt "$out"/trial.png "$out"/trial.txt

# Seconds left of the trial's limit.
remaining() {
    echo $((limit - ($(date +%s) - start)))
}

# The picture is drawn from the routed database, or from the placed one when
# routing stopped.
picture() {
    local caption=$1 odb
    if [ ! -s "$out/shapes.txt" ]; then
        for odb in "$out/trial_routed.odb" "$out/trial_placed.odb"; do
            if [ -f "$odb" ]; then
                TRIAL_OUT=$out TRIAL_ODB=$odb TRIAL_SHAPES_ONLY=1 timeout 300 \
                    openroad -no_init -no_splash -exit -threads 1 "$trial/check.tcl" > "$out/shapes.log" 2>&1
                break
            fi
        done
    fi
    if [ -s "$out/shapes.txt" ]; then
        timeout 300 "$python" "$trial/picture.py" "$out/shapes.txt" "$out/trial.png" \
            "$(basename "$lef") $caption" > "$out/picture.log" 2>&1
    fi
    if [ ! -s "$out/trial.png" ] || [ "$(stat -c %s "$out/trial.png")" -ge 300000 ]; then
        echo "FAIL trial: no picture under 300 kB at $out/trial.png, see $out/picture.log"
        return 1
    fi
}

report() {
    local result=$1
    {
        echo "Chip-level routing trial of $lef, written by trial/run.sh"
        echo
        printf '%-24s %s\n' "abstract sha256" "$(sha256sum < "$lef" | cut -c1-16)"
        printf '%-24s %s\n' "x pitch" "194.4 um (18.36 um channel)"
        if [ -s "$out/figures.txt" ]; then
            cat "$out/figures.txt"
        else
            printf '%-24s %s\n' "block signal pins" "$(grep -o '[0-9]* ports' "$out/netlist.log" | cut -d' ' -f1)"
            printf '%-24s %s\n' "routed nets" "not measured" "DRC violations" "not reported" \
                "obstruction crossings" "not measured"
        fi
        printf '%-24s %d s\n' "run time" $(($(date +%s) - start))
        echo
        echo "$result"
    } > "$out/trial.txt"
    echo "$result"
}

fail() {
    picture "FAIL: $1" || true
    report "FAIL trial: $1"
    exit 1
}

[ -s "$lef" ] || fail "abstract $lef not found"
for tool in openroad "$python" timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# NETLIST
"$python" "$trial/netlist.py" "$lef" "$out/trial_top.v" u0 u1 > "$out/netlist.log" 2>&1 \
    || fail "netlist not written: $(tail -n 1 "$out/netlist.log")"

# ROUTING
FLOW_BUILD=$build TRIAL_OUT=$out TRIAL_LEF=$lef timeout "$(remaining)" \
    openroad -no_init -no_splash -exit -threads 4 "$trial/route.tcl" > "$out/route.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "routing stopped at the $limit s limit, see $out/route.log"
elif [ $status -ne 0 ]; then
    fail "routing stopped with status $status: $(grep -m1 -E '^\[ERROR|^Error' "$out/route.log" || tail -n 1 "$out/route.log")"
fi
[ -f "$out/trial_routed.odb" ] || fail "no routed database in $out"

# CHECKS
TRIAL_OUT=$out timeout "$(remaining)" openroad -no_init -no_splash -exit -threads 1 "$trial/check.tcl" \
    > "$out/check.log" 2>&1
status=$?
result=$(grep -m1 -E '^(PASS|FAIL) trial:' "$out/check.log")
if [ $status -eq 124 ]; then
    fail "checks stopped at the $limit s limit, see $out/check.log"
elif [ "${result%%:*}" = "FAIL trial" ]; then
    fail "${result#FAIL trial: }"
elif [ $status -ne 0 ] || [ -z "$result" ]; then
    fail "checks stopped with status $status, see $out/check.log"
fi

picture "PASS: $(grep -m1 '^routed nets' "$out/figures.txt" | awk '{print $3}') nets routed, 0 violations, 0 crossings" \
    || { report "FAIL trial: no picture"; exit 1; }
report "$result"
