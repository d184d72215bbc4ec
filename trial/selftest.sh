#!/usr/bin/env bash
set -u

trial_out=${1:-build/trial}
lef=${2:-build/flow/views/megrim_tag.lef}
build=${FLOW_BUILD:-build/flow}
out=build/trial_selftest
rm -rf "$out"
mkdir -p "$out"
results=()
failed=0

# Passes when the command fails with the given FAIL line.
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    "$@" >"$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        results+=("PASS $name: $(grep -m1 "$pattern" "$out/$name.log")")
    else
        results+=("FAIL $name: exit $status without '$pattern', see $out/$name.log")
        failed=1
    fi
}

# Passes when a failed run's log also holds the given FAIL line.
expect_also() {
    local name=$1 pattern=$2 log=$3
    if grep -q "$pattern" "$log"; then
        results+=("PASS $name: $(grep -m1 "$pattern" "$log")")
    else
        results+=("FAIL $name: no '$pattern' in $log")
        failed=1
    fi
}

broken() {
    results+=("FAIL $1: broken input not made: $2")
    failed=1
}

# Writes a copy of the abstract with extra M5 obstructions, or with the M3
# obstruction split around a hole, to the folder given.
edit_abstract() {
    local target=$1 mode=$2
    mkdir -p "$target"
    python3 - "$lef" "$target/megrim_tag.lef" "$mode" <<'EOF'
import re
import sys

source, target, mode = sys.argv[1:]
text = open(source).read()
pin = re.search(r"PIN cand_data\[0\].*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
x1, y1, x2, y2 = map(float, pin.groups())
obs = text.index("\n  OBS\n")
if mode == "closed":
    # The pin's whole window, with its 0.072 um clearance, is obstructed.
    extra = f"     RECT  {x1 - 0.072:.3f} 0 {x2 + 0.072:.3f} {y2 + 0.072:.3f} ;\n"
elif mode == "narrow":
    # A sliver 0.026 um west of the pin, inside the spacing the wire needs.
    extra = f"     RECT  {x1 - 0.036:.3f} 0 {x1 - 0.026:.3f} {y2:.3f} ;\n"
if mode in ("closed", "narrow"):
    marker = "    LAYER M5 ;\n"
    at = text.index(marker, obs) + len(marker)
    text = text[:at] + extra + text[at:]
elif mode == "hole":
    # A hole over a routed M3 wire, given as HOLE=x1,y1,x2,y2 in um.
    import os
    hx1, hy1, hx2, hy2 = map(float, os.environ["HOLE"].split(","))
    whole = "    LAYER M3 ;\n     RECT  0 0 176.04 111.24 ;\n"
    if text.count(whole) != 1:
        sys.exit("M3 obstruction is not one rectangle over the die")
    split = (f"    LAYER M3 ;\n     RECT  0 0 176.04 {hy1:.3f} ;\n     RECT  0 {hy2:.3f} 176.04 111.24 ;\n"
             f"     RECT  0 {hy1:.3f} {hx1:.3f} {hy2:.3f} ;\n     RECT  {hx2:.3f} {hy1:.3f} 176.04 {hy2:.3f} ;\n")
    text = text.replace(whole, split)
open(target, "w").write(text)
EOF
}

# CLOSED PIN WINDOW
# The trial on an abstract that covers one pin again.
if edit_abstract "$out/closed" closed; then
    expect_fail trial_closed_window '^FAIL trial:' \
        env TRIAL_LIMIT=2400 trial/run.sh "$out/closed/megrim_tag.lef" "$out/closed/trial" "$build"
    expect_fail readback_closed_window '^FAIL handoff: megrim_tag.lef: .*covered by the obstruction' \
        env HANDOFF="$out/closed" FLOW_BUILD="$build" \
        openroad -no_init -no_splash -exit -threads 1 scripts/handoff_lef.tcl
else
    broken trial_closed_window "no cand_data[0] pin or obstruction in $lef"
fi

# NARROW PIN WINDOW
if edit_abstract "$out/narrow" narrow; then
    expect_fail readback_narrow_window '^FAIL handoff: megrim_tag.lef: .*no clear path to the south edge' \
        env HANDOFF="$out/narrow" FLOW_BUILD="$build" \
        openroad -no_init -no_splash -exit -threads 1 scripts/handoff_lef.tcl
else
    broken readback_narrow_window "no cand_data[0] pin or obstruction in $lef"
fi

# UNCOVERED WIRE
# The hole lies over the middle of the first routed M3 segment of at least
# 2 um in the final DEF, so that it follows the routing of the release.
hole=$(python3 - "$build/final.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
nets = text[text.index("\nNETS "):]
pattern = r"(?:ROUTED|NEW) M3 \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
for match in re.finditer(pattern, nets):
    x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
    if abs(x2 - x1) + abs(y2 - y1) >= 2000:
        cx, cy = (x1 + x2) / 2000, (y1 + y2) / 2000
        print(f"{cx - 0.1:.3f},{cy - 0.1:.3f},{cx + 0.1:.3f},{cy + 0.1:.3f}")
        break
EOF
)
if [ -n "$hole" ] && HOLE=$hole edit_abstract "$out/hole" hole; then
    expect_fail readback_uncovered_wire '^FAIL handoff: megrim_tag.lef: .*neither under an obstruction nor a pin' \
        env HANDOFF="$out/hole" FLOW_BUILD="$build" \
        openroad -no_init -no_splash -exit -threads 1 scripts/handoff_lef.tcl
else
    broken readback_uncovered_wire "no routed M3 wire in $build/final.def, or M3 obstruction of $lef not as expected"
fi

# MOVED TOP WIRE
# The routing of u0_cand_data_0 is shifted 2 um north, over the block, which
# also leaves the net open.
cat >"$out/move_wire.tcl" <<EOF
read_db {$trial_out/trial_routed.odb}
set net [[ord::get_db_block] findNet u0_cand_data_0]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
\$iterator begin [\$net getWire]
set paths {}
while {[\$iterator getNextPath \$path]} {
    set items {}
    while {[\$iterator getNextShape \$path_shape]} {
        set shape [\$path_shape cget -shape]
        if {[\$shape isVia]} {
            lappend items [list via [\$shape getTechVia]]
        } else {
            lappend items [list point [[\$path_shape cget -point] getX] [[\$path_shape cget -point] getY]]
        }
    }
    lappend paths [list [\$path cget -layer] [[\$path cget -point] getX] [[\$path cget -point] getY] \$items]
}
set encoder [odb::dbWireEncoder]
\$encoder begin [\$net getWire]
foreach entry \$paths {
    lassign \$entry layer x y items
    \$encoder newPath \$layer ROUTED
    \$encoder addPoint \$x [expr {\$y + 2000}]
    foreach item \$items {
        if {[lindex \$item 0] eq "via"} {
            \$encoder addTechVia [lindex \$item 1]
        } else {
            \$encoder addPoint [lindex \$item 1] [expr {[lindex \$item 2] + 2000}]
        }
    }
}
\$encoder end
write_db {$out/moved.odb}
EOF
if [ -f "$trial_out/trial_routed.odb" ] &&
    openroad -no_init -no_splash -exit "$out/move_wire.tcl" >"$out/move_wire.log" 2>&1; then
    mkdir -p "$out/moved"
    expect_fail trial_moved_wire_crossing '^FAIL trial: .*cross an obstruction' \
        env TRIAL_OUT="$out/moved" TRIAL_ODB="$out/moved.odb" TRIAL_DRC="$trial_out/drc.rpt" \
        TRIAL_ROUTE_LOG="$trial_out/route.log" openroad -no_init -no_splash -exit trial/check.tcl
    expect_also trial_moved_wire_open '^FAIL trial: .*nets open' "$out/trial_moved_wire_crossing.log"
else
    broken trial_moved_wire_crossing "needs the routed trial $trial_out/trial_routed.odb, see $out/move_wire.log"
fi

# UNREAD VIOLATION
# A report with one violation against a router log that counts none.
if [ -f "$trial_out/trial_routed.odb" ] && [ -f "$trial_out/route.log" ]; then
    mkdir -p "$out/violation"
    printf 'violation type: Short\n  srcs: net:u0_cand_data_0 blockage\n  bbox = ( 71.376, 21.6 ) - ( 71.4, 21.648) on Layer M5\n' \
        >"$out/violation/drc.rpt"
    expect_fail trial_drc_mismatch '^FAIL trial: .*violations' \
        env TRIAL_OUT="$out/violation" TRIAL_ODB="$trial_out/trial_routed.odb" TRIAL_DRC="$out/violation/drc.rpt" \
        TRIAL_ROUTE_LOG="$trial_out/route.log" openroad -no_init -no_splash -exit trial/check.tcl
else
    broken trial_drc_mismatch "needs the routed trial in $trial_out"
fi

# SUMMARY
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "FAIL trial-selftest"
    exit 1
fi
echo "PASS trial-selftest"
