#!/usr/bin/env bash
set -u

if [ $# -ne 4 ]; then
    echo "FAIL scan-selftest: usage: $0 NETLIST VIEWS_DIR FLOW_BUILD OUT_DIR"
    exit 1
fi
netlist=$1
views=$2
flow_build=$3
out=$4
readback=$(dirname "$0")/handoff_scan.py
generator=$(dirname "$0")/../flow/scan_views.tcl
rm -rf "$out"
mkdir -p "$out"
results=()
failed=0

for file in "$netlist" "$views/megrim_tag_scan.def" "$views/megrim_tag.chains" \
    "$flow_build/final.odb" "$flow_build/settings.tcl" "$flow_build/reports/scan_chains.txt"; do
    if [ ! -s "$file" ]; then
        echo "FAIL scan-selftest: $file not found"
        exit 1
    fi
done

# Each case gets a folder with the three files, one of them broken. The
# unchanged files are linked, not copied.
make_case() {
    local name=$1
    mkdir -p "$out/$name"
    ln -s "$(realpath "$netlist")" "$out/$name/megrim_tag.v"
    ln -s "$(realpath "$views/megrim_tag_scan.def")" "$out/$name/megrim_tag_scan.def"
    ln -s "$(realpath "$views/megrim_tag.chains")" "$out/$name/megrim_tag.chains"
}

# Replaces one link of a case by the output of a Python edit of its target.
broken_file() {
    local name=$1 file=$2
    shift 2
    local target=$out/$name/$file
    local source
    source=$(realpath "$target")
    rm "$target"
    python3 - "$source" "$target" "$@"
}

# Passes when the read-back fails with the given FAIL line.
expect_fail() {
    local name=$1 pattern=$2
    "$readback" "$out/$name" >"$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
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

# GOOD INPUT
# The unchanged files must pass, or the failures below prove nothing.
make_case good
if "$readback" "$out/good" >"$out/good.log" 2>&1; then
    results+=("PASS good: $(grep -m1 '^PASS megrim_tag.chains' "$out/good.log")")
else
    results+=("FAIL good: the unchanged files do not pass, see $out/good.log")
    failed=1
fi

# SWAPPED FLOPS IN THE CHAIN FILE
# The instances at positions 10 and 500 of chain 0 change places.
make_case chains_swapped
if broken_file chains_swapped megrim_tag.chains <<'EOF'
import sys
source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
start = lines.index("chain 0")
rows = {}
for index in range(start, len(lines)):
    fields = lines[index].split()
    if fields and fields[0] in ("10", "500"):
        rows[fields[0]] = index
    if lines[index] == "end chain 0":
        break
first, second = rows["10"], rows["500"]
name_first, name_second = lines[first].split()[3], lines[second].split()[3]
lines[first] = lines[first].replace(name_first, name_second)
lines[second] = lines[second].replace(name_second, name_first)
open(target, "w").write("\n".join(lines))
EOF
then
    expect_fail chains_swapped '^FAIL handoff: megrim_tag.chains: chain 0: 2 positions differ'
else
    broken chains_swapped "positions 10 and 500 of chain 0 not found"
fi

# SWAPPED FLOPS IN THE SCAN DEF
make_case def_swapped
if broken_file def_swapped megrim_tag_scan.def <<'EOF'
import sys
source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
start = lines.index("- chain_1")
flops = [index for index in range(start, start + 900) if lines[index].endswith("( IN SI ) ( OUT QN )")]
first, second = flops[20], flops[21]
lines[first], lines[second] = lines[second], lines[first]
open(target, "w").write("\n".join(lines))
EOF
then
    expect_fail def_swapped '^FAIL handoff: megrim_tag_scan.def: chain_1: 2 positions differ'
else
    broken def_swapped "chain_1 not found in the scan DEF"
fi

# SWAPPED SCAN INPUTS IN THE NETLIST
# The SI connections of a flop in chain 0 and one in chain 1 are swapped, so
# each chain continues on the other's tail.
make_case netlist_swapped
if broken_file netlist_swapped megrim_tag.v "$views/megrim_tag.chains" <<'EOF'
import sys
source, target, chains = sys.argv[1:4]
text = open(source).read()
flops = {}
chain = None
for line in open(chains):
    fields = line.split()
    if len(fields) == 2 and fields[0] == "chain":
        chain = fields[1]
    elif len(fields) == 4 and fields[0] == {"0": "100", "1": "700"}.get(chain):
        flops[chain] = fields[3]

def scan_input(flop):
    start = text.index(" \\" + flop + " ")
    begin = text.index(".SI(", start) + 4
    return begin, text.index(")", begin)

(a0, a1), (b0, b1) = sorted(scan_input(flop) for flop in flops.values())
text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
open(target, "w").write(text)
EOF
then
    expect_fail netlist_swapped '^FAIL handoff: megrim_tag.chains: chain 0: length'
else
    broken netlist_swapped "flops 100 of chain 0 and 700 of chain 1 not found in the netlist"
fi

# INVERTER ON A SCAN PATH
# The scan input buffer of chain 3 becomes an inverter, which flips the load
# of every flop in the chain.
make_case netlist_inverter
if broken_file netlist_inverter megrim_tag.v <<'EOF'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
old = " BUFx2_ASAP7_75t_R scan_in_buffer_3 ("
if text.count(old) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(old, " INVx2_ASAP7_75t_R scan_in_buffer_3 ("))
EOF
then
    expect_fail netlist_inverter '^FAIL handoff: megrim_tag.chains: chain 3: load inversion differs'
else
    broken netlist_inverter "scan_in_buffer_3 not found in the netlist"
fi

# FLOP ON THE WRONG CLOCK
# The first flop of chain 7 takes a core_clk leaf net in place of its cfg_clk one.
make_case netlist_clock
if broken_file netlist_clock megrim_tag.v "$views/megrim_tag.chains" <<'EOF'
import re
import sys
source, target, chains = sys.argv[1:4]
text = open(source).read()
lines = open(chains).read().split("\n")
start = lines.index("chain 7")
flop = next(line.split()[3] for line in lines[start:] if line.startswith("1 "))
start = text.index(" \\" + flop + " ")
match = re.compile(r"\.CLK\(([^)]*)\)").search(text, start)
leaf = re.search(r"\.Y\((clknet_leaf_\w+_core_clk_regs)\)", text).group(1)
open(target, "w").write(text[:match.start(1)] + leaf + text[match.end(1):])
EOF
then
    expect_fail netlist_clock '^FAIL handoff: megrim_tag.chains: chain 7: 1 flops not on cfg_clk rising'
else
    broken netlist_clock "first flop of chain 7 or a core_clk leaf net not found"
fi

# UNPARSED NETLIST LINE
make_case netlist_unparsed
if broken_file netlist_unparsed megrim_tag.v <<'EOF'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
if not text.rstrip().endswith("endmodule"):
    sys.exit(1)
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + " assign scan_out[0] = scan_in[0];\nendmodule" + tail)
EOF
then
    expect_fail netlist_unparsed '^FAIL handoff: megrim_tag.v: .*unparsed netlist line'
else
    broken netlist_unparsed "no endmodule at the end of the netlist"
fi

# MISSING CHAIN FILE
make_case chains_missing
rm "$out/chains_missing/megrim_tag.chains"
expect_fail chains_missing '^FAIL handoff: megrim_tag.chains: .* not found'

# UNKNOWN FLOP IN THE CHAIN REPORT
# The generator runs on a copy of the chain report in which one flop has a
# name that the final database does not have.
mkdir -p "$out/generator/reports" "$out/generator/views"
cp "$flow_build/settings.tcl" "$out/generator/"
ln -s "$(realpath "$flow_build/final.odb")" "$out/generator/final.odb"
if sed '100s/\$_DFF_P_ /$_DFF_X_ /' "$flow_build/reports/scan_chains.txt" >"$out/generator/reports/scan_chains.txt" &&
    ! cmp -s "$flow_build/reports/scan_chains.txt" "$out/generator/reports/scan_chains.txt"; then
    FLOW_BUILD=$out/generator openroad -no_init -no_splash -exit -threads 4 "$generator" >"$out/generator.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q 'is not in final.odb' "$out/generator.log" &&
        [ ! -e "$out/generator/views/megrim_tag_scan.def" ]; then
        results+=("PASS generator_unknown_flop: $(grep -m1 'is not in final.odb' "$out/generator.log")")
    else
        results+=("FAIL generator_unknown_flop: exit $status without 'is not in final.odb', see $out/generator.log")
        failed=1
    fi
else
    broken generator_unknown_flop "line 100 of the chain report holds no \$_DFF_P_ flop"
fi

# SUMMARY
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "FAIL scan-selftest"
    exit 1
fi
echo "PASS scan-selftest"
