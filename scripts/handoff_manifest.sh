#!/bin/bash
set -euo pipefail
handoff=$1

fail() {
    echo "FAIL handoff: MANIFEST.txt: $1" >&2
    exit 1
}

# COMMIT
commit=$(git rev-parse HEAD) || fail "no git commit"
changes=$(git status --porcelain) || fail "git status failed"
if [ -n "$changes" ]; then
    commit=$commit-dirty
fi

# VIEWS
views=(
    "megrim_tag.gds|layout (GDSII)|-"
    "megrim_tag.lef|abstract (LEF)|-"
    "megrim_tag_ss.lib|timing model (Liberty)|ss"
    "megrim_tag_ff.lib|timing model (Liberty)|ff"
    "megrim_tag_shift_ss.lib|timing model (Liberty)|shift, ss"
    "megrim_tag_shift_ff.lib|timing model (Liberty)|shift, ff"
    "megrim_tag.v|netlist (Verilog)|-"
    "megrim_tag_ss.spef|parasitics (SPEF)|ss"
    "megrim_tag_ff.spef|parasitics (SPEF)|ff"
    "megrim_tag_func.sdc|constraints (SDC)|func"
    "megrim_tag_shift.sdc|constraints (SDC)|shift"
    "megrim_tag_scan.def|scan chains (DEF)|shift"
    "megrim_tag.chains|scan chains (table)|shift"
    "megrim_tag_spares.tsv|spare cells (table)|-"
)
names=" MANIFEST.txt MANIFEST.txt.new readback.txt readback.txt.new "
for view in "${views[@]}"; do
    names+="${view%%|*} "
done
for path in "$handoff"/*; do
    name=$(basename "$path")
    [[ $names == *" $name "* ]] || fail "$name is no hand-off view"
done

# TABLE
echo "Hand-off views of megrim_tag, written by scripts/handoff_manifest.sh"
echo "commit $commit"
echo
printf "%-24s %-23s %-12s %10s  %s\n" file kind corner/mode bytes sha256
for view in "${views[@]}"; do
    IFS='|' read -r name kind corner <<< "$view"
    [ -s "$handoff/$name" ] || fail "$name missing or empty"
    size=$(stat -L -c %s "$handoff/$name")
    sum=$(sha256sum < "$handoff/$name" | cut -d' ' -f1)
    printf "%-24s %-23s %-12s %10d  %s\n" "$name" "$kind" "$corner" "$size" "$sum"
done
