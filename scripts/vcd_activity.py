#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL vt-report: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--log", required=True, help="output of the simulation that wrote the VCD")
parser.add_argument("--scope", required=True, help="hierarchical name of the design, e.g. megrim_tag_tb.dut")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# WINDOW FROM THE BENCH
try:
    log = open(args.log).read()
except OSError as error:
    fail(f"cannot read {args.log}: {error}")
if not re.search(r"^BENCH PASS$", log, flags=re.M):
    fail(f"no BENCH PASS in {args.log}")
figures = {}
for name in ("traffic_start_ns", "traffic_end_ns"):
    values = re.findall(rf"^FIGURE {name} (\d+(?:\.\d+)?)$", log, flags=re.M)
    if len(values) != 1:
        fail(f"{len(values)} FIGURE {name} lines in {args.log}, expected one")
    figures[name] = float(values[0])
start_ns = figures["traffic_start_ns"]
end_ns = figures["traffic_end_ns"]
if end_ns <= start_ns:
    fail(f"traffic window {start_ns:.0f} to {end_ns:.0f} ns is empty")

# HEADER
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
scope = args.scope.split(".")
bits = {}        # id -> list of (name, bit position from the LSB)
widths = {}
arrays = {}      # base name -> list of (subscripts, width, id)
array_widths = {}
stack = []
ns_per_tick = None
try:
    vcd = open(args.vcd)
except OSError as error:
    fail(f"cannot read {args.vcd}: {error}")
header = []
for line in vcd:
    header.append(line)
    if "$enddefinitions" in line:
        break
else:
    fail(f"{args.vcd} has no $enddefinitions")
tokens = " ".join(header).split()
index = 0
while index < len(tokens):
    token = tokens[index]
    if token == "$timescale":
        text = ""
        index += 1
        while tokens[index] != "$end":
            text += tokens[index]
            index += 1
        match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
        if not match:
            fail(f"unexpected timescale {text} in {args.vcd}")
        ns_per_tick = int(match.group(1)) * units[match.group(2)]
    elif token == "$scope":
        stack.append(tokens[index + 2])
        index += 3
    elif token == "$upscope":
        stack.pop()
        index += 1
    elif token == "$var":
        end = tokens.index("$end", index)
        kind, width, code, name = tokens[index + 1:index + 5]
        declared = tokens[index + 5:end]
        index = end
        if kind not in ("wire", "reg", "logic") or stack[:len(scope)] != scope:
            continue
        width = int(width)
        path = "/".join(stack[len(scope):] + [name])
        if declared:
            match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", "".join(declared))
            if not match:
                fail(f"unparsed range {' '.join(declared)} of {path}")
            msb = int(match.group(1))
            lsb = int(match.group(2)) if match.group(2) is not None else msb
            step = 1 if msb >= lsb else -1
            if abs(msb - lsb) + 1 != width:
                fail(f"range of {path} does not match its width {width}")
            names = [(f"{path}[{lsb + step * position}]", position) for position in range(width)]
        elif width == 1:
            names = [(path, 0)]
        else:
            fail(f"{path} has width {width} and no range")
        bits.setdefault(code, []).extend(names)
        widths[code] = width
        element = re.fullmatch(r"(.*?)((?:\[\d+\])+)", path)
        if element:
            base, subscripts = element.groups()
            arrays.setdefault(base, []).append((tuple(map(int, re.findall(r"\d+", subscripts))), width, code))
    index += 1

# UNPACKED ARRAYS
# Synthesis keeps an unpacked array as one flat vector or as memory words of
# any width, element 0 in the low bits. Each bit of an array element is also
# listed under its flat index, base{index}, for the netlist names to use.
for base, elements in arrays.items():
    shape = [max(subscripts[axis] for subscripts, _, _ in elements) + 1
             for axis in range(len(elements[0][0]))]
    width = elements[0][1]
    if any(len(subscripts) != len(shape) or element_width != width
           for subscripts, element_width, _ in elements):
        fail(f"array {base} has elements of different shapes")
    array_widths[base] = width
    for subscripts, _, code in elements:
        linear = 0
        for axis, subscript in enumerate(subscripts):
            linear = linear * shape[axis] + subscript
        bits[code].extend((f"{base}{{{linear * width + position}}}", position) for position in range(width))

if ns_per_tick is None:
    fail(f"no $timescale in {args.vcd}")
if not bits:
    fail(f"no signals under {args.scope} in {args.vcd}")

# VALUE CHANGES
# Counting follows read_vcd: the first value sets the state and the window's
# end closes the high time. Changes at or after the end are left out. x and z
# count as 0, and a two-state simulator writes neither.
start_tick = round(start_ns / ns_per_tick)
end_tick = round(end_ns / ns_per_tick)


def count_changes(vcd, end_tick):
    state = {}   # id -> [value, transitions per bit, tick of last change per bit, high ticks per bit]
    unknown = 0
    first_tick = last_tick = tick = None
    for line in vcd:
        kind = line[0] if line else ""
        if kind == "#":
            tick = int(line[1:])
            if first_tick is None:
                first_tick = tick
            if tick >= end_tick:
                last_tick = tick
                break
            continue
        if kind == "b" or kind == "B":
            text, code = line[1:].split()
        elif kind in "01xzXZ" and kind:
            text, code = kind, line[1:].rstrip()
        elif kind in "rR$\n" or not line.strip():
            continue
        else:
            fail(f"unparsed VCD line: {line.strip()}")
        if code not in bits:
            continue
        if tick is None:
            fail("value change before the first time stamp")
        if not text.isdigit():
            unknown += 1
            text = re.sub("[xXzZ]", "0", text)
        new = int(text, 2)
        entry = state.get(code)
        if entry is None:
            width = widths[code]
            state[code] = [new, [0] * width, [tick] * width, [0] * width]
            continue
        old, count, since, high = entry
        entry[0] = new
        difference = old ^ new
        while difference:
            low = difference & -difference
            position = low.bit_length() - 1
            difference ^= low
            count[position] += 1
            if old & low:
                high[position] += tick - since[position]
            since[position] = tick
    return state, unknown, first_tick, last_tick, tick


state, unknown, first_tick, last_tick, tick = count_changes(vcd, end_tick)
vcd.close()

if first_tick is None:
    fail(f"{args.vcd} has no time stamps")
if abs(first_tick - start_tick) * ns_per_tick > 1.0:
    fail(f"{args.vcd} starts at {first_tick * ns_per_tick:.0f} ns, the traffic at {start_ns:.0f} ns")
if last_tick is None:
    fail(f"{args.vcd} ends at {tick * ns_per_tick:.0f} ns, before the traffic end at {end_ns:.0f} ns")
missing = [code for code in bits if code not in state]
if missing:
    fail(f"{len(missing)} signals have no value in {args.vcd}, e.g. {bits[missing[0]][0][0]}")

# ACTIVITY TABLE
window = end_tick - first_tick
rows = 0
with open(args.out, "w") as out:
    out.write(f"# written by scripts/vcd_activity.py from {args.vcd}\n")
    out.write(f"# window_ns {first_tick * ns_per_tick:.3f} {end_tick * ns_per_tick:.3f}\n")
    for base, width in array_widths.items():
        out.write(f"# array {base} {width}\n")
    out.write("# signal transitions duty\n")
    for code, names in bits.items():
        value, count, since, high = state[code]
        for name, position in names:
            held = high[position]
            if value >> position & 1:
                held += end_tick - since[position]
            out.write(f"{name}\t{count[position]}\t{held / window:.6f}\n")
            rows += 1
print(f"window {first_tick * ns_per_tick:.0f} to {end_tick * ns_per_tick:.0f} ns, "
      f"{rows} rows for {len(bits)} signals, {unknown} values with x or z")
