import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# LEVELS
# Each run makes one more level nearly ideal, from the top down. The drop
# that a level adds at the worst pin is the difference of two runs, and the
# differences add up to the drop of the grid as built.
LEVELS = [
    ("M9 and M8 straps", ["M9", "V8", "M8"]),
    ("M7", ["V7", "M7"]),
    ("M6 and M5", ["V6", "M6", "V5", "M5"]),
    ("M2 to M5 via stacks and SRAM M4 pins", ["V4", "M4", "V3", "M3", "V2"]),
    ("M1 and M2 rails", ["V1", "M2", "M1"]),
]
NETS = ["VDD", "VSS"]
VOLTS = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--power", required=True, help="instance power table, watts in the last column")
parser.add_argument("--out", required=True)
parser.add_argument("--label", required=True, help="run or database named in the report")
parser.add_argument("--macro-mw", type=float, default=2.0)
parser.add_argument("--jobs", type=int, default=5)
args = parser.parse_args()

for path in (args.odb, args.power):
    if not os.path.isfile(path):
        sys.exit(f"ir-levels: {path} not found")
os.makedirs(args.out, exist_ok=True)
scripts = os.path.dirname(os.path.abspath(__file__))
flow = os.path.join(os.path.dirname(scripts), "flow")


def solve(net, depth):
    ideal = [layer for _, layers in LEVELS[:depth] for layer in layers]
    stem = os.path.join(args.out, f"{net}_{depth}")
    for suffix in (".txt", ".voltage.csv"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    environment = dict(os.environ, IR_ODB=args.odb, IR_POWER=args.power, IR_NET=net,
                       IR_IDEAL=" ".join(ideal), IR_OUT=stem, IR_MACRO_W=str(args.macro_mw / 1000))
    with open(stem + ".log", "w") as log:
        status = subprocess.run(["timeout", "1200", "openroad", "-no_init", "-no_splash", "-exit",
                                 "-threads", "1", os.path.join(flow, "ir_levels.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(stem + ".txt"):
        return net, depth, None
    figures = {}
    for line in open(stem + ".txt"):
        match = re.match(r"(worst_cell_mv|worst_macro_mv) ([0-9.]+) at (.+)$", line.strip())
        if match:
            figures[match.group(1)] = (float(match.group(2)), match.group(3))
        match = re.match(r"instances (\d+) matched, (\d+) not in the database, ([0-9.]+) mW", line.strip())
        if match:
            figures["instances"] = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
    if len(figures) != 3:
        return net, depth, None
    return net, depth, figures


runs = [(net, depth) for depth in range(len(LEVELS)) for net in NETS]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda run: solve(*run), runs))
failed = [f"{net} with {depth} levels ideal" for net, depth, figures in results if figures is None]
if failed:
    sys.exit("ir-levels: runs failed, see their logs in " + args.out + ": " + ", ".join(failed))
figures = {(net, depth): value for net, depth, value in results}

# REPORT
lines = [f"Static IR drop by level, {args.label}",
         f"Database {args.odb}, instance power {args.power}, {args.macro_mw:g} mW added to each SRAM.",
         "Worst drop in mV at the worst standard-cell pin and at the worst SRAM pin. Each level's",
         "share is the fall of that figure when the level is made ideal, the levels above it",
         "being ideal already. The rails' share is what is left with every level above ideal.", ""]
for net in NETS:
    matched, missing, total = figures[(net, 0)]["instances"]
    cell, cell_at = figures[(net, 0)]["worst_cell_mv"]
    macro, macro_at = figures[(net, 0)]["worst_macro_mv"]
    lines.append(f"{net}: {total:.2f} mW on {matched} instances ({missing} of the table not in the database)")
    lines.append(f"  worst standard cell {cell:.2f} mV ({100 * cell / 1000 / VOLTS:.2f}%) at {cell_at}")
    lines.append(f"  worst SRAM          {macro:.2f} mV ({100 * macro / 1000 / VOLTS:.2f}%) at {macro_at}")
    lines.append(f"  {'level':40s} {'cells mV':>9s} {'SRAMs mV':>9s}")
    for depth, (name, _) in enumerate(LEVELS):
        if depth + 1 < len(LEVELS):
            cells = figures[(net, depth)]["worst_cell_mv"][0] - figures[(net, depth + 1)]["worst_cell_mv"][0]
            macros = figures[(net, depth)]["worst_macro_mv"][0] - figures[(net, depth + 1)]["worst_macro_mv"][0]
        else:
            cells = figures[(net, depth)]["worst_cell_mv"][0]
            macros = figures[(net, depth)]["worst_macro_mv"][0]
        lines.append(f"  {name:40s} {cells:9.2f} {macros:9.2f}")
    lines.append("")
report = os.path.join(args.out, "ir_levels.txt")
with open(report, "w") as stream:
    stream.write("\n".join(lines))
print("\n".join(lines))
