#!/usr/bin/env bash
set -u

if [ $# -lt 3 ]; then
    echo "FAIL own-selftest: usage: $0 \"NETLIST...\" SCAN_CHAIN_REPORT RTL_FILE..."
    exit 1
fi
out=build/own/selftest
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$out"
mkdir -p "$out"
chain_report=$2
netlist=""
for candidate in $1; do
    if [ -f "$candidate" ] && [ ! "$candidate" -ot "$chain_report" ]; then
        netlist=$candidate
        break
    fi
done
shift 2
rtl=("$@")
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

broken() {
    results+=("FAIL $1: broken input not made: $2")
    failed=1
}

# LOST RESET
# reg_ack loses its reset, so it stays X until the first acknowledge.
mkdir -p "$out/rtl"
cp "${rtl[@]}" "$out/rtl/"
if python3 - "$out/rtl/megrim_cdc_handshake.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      ack_q       <= 1'b0;\n      rdata_q     <= 32'd0;\n    end else begin"
if text.count(line) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(line, line.split("\n", 1)[1]))
EOF
then
    mutant=()
    for file in "${rtl[@]}"; do
        mutant+=("$out/rtl/$(basename "$file")")
    done
    expect_fail four_state_lost_reset '^FOUR-STATE FAIL' scripts/sim_four_state.sh "$out/four_state" "${mutant[@]}"
else
    broken four_state_lost_reset "ack_q reset line not found in megrim_cdc_handshake.sv"
fi

# VT MIX
# Every RVT cell of the placed database becomes SLVT.
vt_source=$(ls build/flow/final.odb build/flow/placed.odb 2>/dev/null | head -n 1)
cat >"$out/all_slvt.tcl" <<EOF
read_db {$vt_source}
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    # The spare cells are don't-touch and keep their masters.
    if {[\$inst isDoNotTouch]} {
        continue
    }
    set name [[\$inst getMaster] getName]
    if {[regexp {^(?!TAPCELL|FILLER|DECAP)(.*)_ASAP7_75t_R\$} \$name -> base]} {
        \$inst swapMaster [\$db findMaster \${base}_ASAP7_75t_SL]
    }
}
write_db $out/all_slvt.odb
EOF
if [ -n "$vt_source" ] && openroad -no_init -no_splash -exit "$out/all_slvt.tcl" >"$out/all_slvt.log" 2>&1; then
    expect_fail vt_all_slvt '^FAIL vt-report' \
        env VT_ODB="$out/all_slvt.odb" VT_REPORT="$out/vt_report.txt" PLATFORM_DIR="$platform" \
        openroad -no_init -no_splash -exit scripts/vt_report.tcl
else
    broken vt_all_slvt "no placed database or swap failed, see $out/all_slvt.log"
fi
expect_fail vt_missing_database 'not found' \
    env VT_ODB="$out/none.odb" VT_REPORT="$out/vt_missing.txt" PLATFORM_DIR="$platform" \
    openroad -no_init -no_splash -exit scripts/vt_report.tcl

# UTILIZATION
expect_fail utilization_missing_database '^FAIL utilization' \
    env UTIL_ODBS="$out/none.odb" UTIL_REPORT="$out/utilization.txt" \
    openroad -no_init -no_splash -exit scripts/utilization.tcl

# SCAN CHAIN
# The scan inputs of two flops in chains 0 and 1 are swapped, which moves a
# tail of each chain onto the other.
if [ "${netlist##*.}" = odb ] && [ -f "$netlist" ]; then
    echo "read_db {$netlist}; write_verilog {$out/netlist.v}" >"$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1
    source_netlist=$out/netlist.v
else
    source_netlist=$netlist
fi
if [ -f "$source_netlist" ] && [ -f "$chain_report" ] &&
    python3 - "$source_netlist" "$chain_report" "$out/swapped.v" <<'EOF'
import sys
netlist, report, target = sys.argv[1:]
text = open(netlist).read()
rows = [line.split() for line in open(report).read().splitlines()[1:] if line.strip()]
first = [row for row in rows if row[0] == "0"]
second = [row for row in rows if row[0] == "1"]
flops = [first[len(first) // 8][2], second[len(second) // 4][2]]

def scan_input(flop):
    start = text.index("\\" + flop.replace("\\", "") + " ")
    begin = text.index(".SI(", start) + 4
    return begin, text.index(")", begin)

(a0, a1), (b0, b1) = sorted(scan_input(flop) for flop in flops)
text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
open(target, "w").write(text)
EOF
then
    expect_fail scan_swapped_inputs '^FAIL scan-shift' \
        python3 scripts/scan_shift.py --netlist "$out/swapped.v" --chains "$chain_report" \
        --out "$out/scan_shift" --platform "$platform"
else
    broken scan_swapped_inputs "needs a netlist newer than the chain report $chain_report"
fi

# SUMMARY
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "FAIL own-selftest"
    exit 1
fi
echo "PASS own-selftest"
