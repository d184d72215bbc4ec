#!/usr/bin/env bash
set -u

if [ $# -ne 2 ]; then
    echo "FAIL liberty-selftest: usage: $0 FLOW_BUILD OUT"
    exit 1
fi
build=$1
out=$2
views=$build/views
handoff=build/handoff
rm -rf "$out"
mkdir -p "$out"
results=()
failed=0
scaled=0
missing=0

# A check runs in the background with its own log. It passes when the
# command failed with the given FAIL line.
launch() {
    local name=$1
    shift
    "$@" >"$out/$name.log" 2>&1
    echo $? >"$out/$name.status"
}

judge() {
    local name=$1 pattern=$2
    local status
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ] && grep -q "$pattern" "$out/$name.log"; then
        results+=("PASS $name: $(grep -m1 "$pattern" "$out/$name.log")")
    else
        results+=("FAIL $name: exit $status without '$pattern', see $out/$name.log")
        failed=1
    fi
}

broken() {
    results+=("FAIL $1: broken input not made: $2")
    failed=1
}

# Copies the views of one corner with one change made by the Python snippet
# on stdin, which gets the file's text and returns it.
broken_view() {
    local folder=$1 source=$2
    mkdir -p "$folder"
    cp "$views"/megrim_tag_*.lib "$folder/"
    python3 -c "
import sys
path = sys.argv[1]
text = open(path).read()
exec(sys.stdin.read())
open(path, 'w').write(changed)
" "$folder/$source"
}

# SCALED ARC
# The latest clock-to-output arc of score_valid is 20% slower.
if broken_view "$out/scaled" megrim_tag_ss.lib <<'EOF'
start = text.index('pin("score_valid")')
begin = text.index('values("', text.index("cell_rise", start)) + 8
end = text.index('"', begin)
scaled = ",".join("%.5f" % (1.2 * float(value)) for value in text[begin:end].split(","))
changed = text[:begin] + scaled + text[end:]
EOF
then
    launch lib_compare_scaled_arc scripts/lib_compare.sh "$build" "$out/scaled" "$out/scaled" func:ss &
    scaled=1
else
    broken lib_compare_scaled_arc "score_valid arc not found in $views/megrim_tag_ss.lib"
fi

# MISSING PORT
# cand_valid is taken out of the model, so the top level cannot connect it.
if broken_view "$out/missing" megrim_tag_ss.lib <<'EOF'
start = text.index('    pin("cand_valid")')
end = text.index('\n    pin(', start + 1)
changed = text[:start] + text[end + 1:]
EOF
then
    launch lib_compare_missing_port scripts/lib_compare.sh "$build" "$out/missing" "$out/missing" func:ss &
    missing=1
else
    broken lib_compare_missing_port "cand_valid not found in $views/megrim_tag_ss.lib"
fi
wait
[ $scaled -eq 0 ] || judge lib_compare_scaled_arc '^FAIL lib-compare: func ss: score_valid'
[ $missing -eq 0 ] || judge lib_compare_missing_port '^FAIL lib-compare: model_func_ss session stopped'

# READ-BACK WITHOUT SUPPLY PINS
# The hand-off folder is linked file by file, with the SS model's pg_pin
# groups turned back into plain input pins.
scratch=$out/handoff
mkdir -p "$scratch"
for file in "$handoff"/*; do
    ln -s "$(realpath "$file")" "$scratch/$(basename "$file")"
done
rm -f "$scratch"/megrim_tag_*.lib
cp "$views"/megrim_tag_*.lib "$scratch/"
if python3 - "$scratch/megrim_tag_ss.lib" <<'EOF'
import re
import sys
path = sys.argv[1]
text = open(path).read()
changed, count = re.subn(r'pg_pin\("(VDD|VSS)"\) \{\n\s*voltage_name : "\w+";\n\s*pg_type : \w+;',
                         r'pin("\1") {\n      direction : input;', text)
if count != 2:
    sys.exit(1)
open(path, "w").write(changed)
EOF
then
    mkdir -p "$out/readback_logs"
    launch readback_no_pg_pins env CORNER=ss HANDOFF="$scratch" FLOW_BUILD="$build" \
        READBACK_LOGS="$out/readback_logs" sta -no_init -no_splash -exit scripts/handoff_readback.tcl
    judge readback_no_pg_pins '^FAIL handoff: megrim_tag_ss.lib' 
else
    broken readback_no_pg_pins "pg_pin groups not found in $scratch/megrim_tag_ss.lib"
fi

# SUMMARY
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "FAIL liberty-selftest"
    exit 1
fi
echo "PASS liberty-selftest"
