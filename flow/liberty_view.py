#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys


class Group:
    def __init__(self, header):
        self.header = header
        self.items = []

    def kind(self):
        return self.header.split("(", 1)[0].strip()

    def name(self):
        match = re.match(r'\s*\w+\s*\(\s*"?([^")]*)"?\s*\)', self.header)
        return match.group(1) if match else ""

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"%s\s*:\s*(.*?)\s*;?$" % re.escape(key), item)
                if match:
                    return match.group(1).strip('"')
        return None


def parse(text):
    root = Group("root")
    stack = [root]
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        if line.endswith("{"):
            group = Group(line[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                sys.exit("liberty_view: unbalanced braces in the model")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit("liberty_view: unterminated group in the model")
    return root


def write(group, depth, out):
    pad = "  " * depth
    out.append("%s%s {" % (pad, group.header))
    for item in group.items:
        if isinstance(item, Group):
            write(item, depth + 1, out)
        else:
            out.append("%s  %s" % (pad, item))
    out.append("%s}" % pad)


def values(text):
    return [float(value) for value in re.search(r'"([^"]*)"', text).group(1).split(",")]


def table(group):
    axes = {}
    rows = None
    for item in group.items:
        if isinstance(item, str) and item.startswith("index_"):
            axes[item[6]] = values(item)
        elif isinstance(item, str) and item.startswith("values"):
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', item)]
    if "1" not in axes or "2" not in axes or not rows:
        sys.exit("liberty_view: table %s is not a 2-D table" % group.header)
    return axes["1"], axes["2"], rows


def segment(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


# Bilinear, and linear beyond the axes, as the timers do.
def lookup(axes, first, second):
    index_1, index_2, rows = axes
    i, u = segment(index_1, first)
    j, v = segment(index_2, second)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def driver_slews(args):
    opener = gzip.open if args.lib.endswith(".gz") else open
    with opener(args.lib, "rt") as stream:
        text = stream.read()
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(args.cell), text)
    if not start:
        sys.exit("liberty_view: no cell %s in %s" % (args.cell, args.lib))
    # The cell's text runs to the next cell group.
    end = re.compile(r"\n\s*cell\s*\(").search(text, start.end())
    text = text[start.start():end.start() if end else len(text)].replace("\\\n", " ")
    cell = parse(text).groups("cell")[0]
    pins = [pin for pin in cell.groups("pin") if pin.name() == args.pin]
    if len(pins) != 1:
        sys.exit("liberty_view: no pin %s on %s" % (args.pin, args.cell))
    tables = {}
    for timing in pins[0].groups("timing"):
        for kind in ("rise_transition", "fall_transition"):
            for group in timing.groups(kind):
                tables[kind] = table(group)
    if len(tables) != 2:
        sys.exit("liberty_view: no transition tables on %s/%s" % (args.cell, args.pin))
    for line in open(args.loads):
        port, load = line.split()
        rise, fall = (lookup(tables[kind], 0.0, float(load)) for kind in ("rise_transition", "fall_transition"))
        print("%s %.3f %.3f" % (port, rise, fall))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slews = commands.add_parser("slews")
    slews.add_argument("--lib", required=True)
    slews.add_argument("--cell", required=True)
    slews.add_argument("--pin", required=True)
    slews.add_argument("--loads", required=True)
    finish = commands.add_parser("finish")
    finish.add_argument("--raw", required=True)
    finish.add_argument("--arrivals", required=True)
    finish.add_argument("--area", type=float, required=True)
    finish.add_argument("--mode", required=True)
    finish.add_argument("--corner", required=True)
    finish.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "slews":
        driver_slews(args)
    else:
        finish_view(args)


def finish_view(args):

    root = parse(open(args.raw).read())
    libraries = root.groups("library")
    if len(libraries) != 1:
        sys.exit("liberty_view: expected one library in %s" % args.raw)
    library = libraries[0]
    cells = library.groups("cell")
    if len(cells) != 1 or cells[0].name() != "megrim_tag":
        sys.exit("liberty_view: expected the one cell megrim_tag")
    cell = cells[0]
    voltage = library.attribute("nom_voltage")
    if voltage is None or float(voltage) <= 0:
        sys.exit("liberty_view: no nominal voltage in the model")

    # LIBRARY HEADER
    comment = "megrim_tag timing model, %s mode, %s corner, written by flow/views.tcl with flow/liberty_view.py" % (
        args.mode, args.corner.upper())
    header = []
    for item in library.items:
        if isinstance(item, str) and item.startswith("comment"):
            item = 'comment : "%s";' % comment
        header.append(item)
        if isinstance(item, str) and item.startswith("voltage_unit"):
            header.append("voltage_map (VDD, %s);" % voltage)
            header.append("voltage_map (VSS, 0);")
    library.items = header
    if not any(isinstance(item, str) and item.startswith("voltage_map") for item in library.items):
        sys.exit("liberty_view: no voltage_unit line to place the voltage maps after")

    # CLOCKED OUTPUT TIMES
    arrivals = {}
    for line in open(args.arrivals):
        fields = line.split()
        if len(fields) != 5:
            sys.exit("liberty_view: line not understood in %s: %s" % (args.arrivals, line.strip()))
        port, clock, side, edge, time = fields
        key = (port, clock, side, edge)
        time = float(time)
        if key in arrivals:
            time = min(time, arrivals[key]) if side == "min" else max(time, arrivals[key])
        arrivals[key] = time

    # CELL
    supplies = {"VDD": "primary_power", "VSS": "primary_ground"}
    found = [group.name() for group in cell.groups("pin") if group.name() in supplies]
    if sorted(found) != sorted(supplies):
        sys.exit("liberty_view: the model has supply pins %s, not VDD and VSS" % found)
    items = []
    used = set()
    for item in cell.items:
        if isinstance(item, str) and item.startswith("area"):
            items.append("area : %.3f;" % args.area)
            continue
        if isinstance(item, Group) and item.kind() == "pin" and item.name() in supplies:
            continue
        items.append(item)
        if isinstance(item, str) and item.startswith("is_macro_cell"):
            for supply, kind in supplies.items():
                pg_pin = Group('pg_pin("%s")' % supply)
                pg_pin.items = ['voltage_name : "%s";' % supply, "pg_type : %s;" % kind]
                items.append(pg_pin)
    cell.items = items
    if not cell.groups("pg_pin"):
        sys.exit("liberty_view: no is_macro_cell line to place the supply pins after")

    signals = []
    for group in cell.groups():
        if group.kind() == "bus":
            signals.append(group)
            signals.extend(group.groups("pin"))
        elif group.kind() == "pin":
            signals.append(group)
    for signal in signals:
        index = next(i for i, item in enumerate(signal.items) if isinstance(item, str) and item.startswith("direction"))
        signal.items[index + 1:index + 1] = ['related_power_pin : "VDD";', 'related_ground_pin : "VSS";']

    for pin in signals:
        if pin.kind() != "pin":
            continue
        items = []
        for item in pin.items:
            items.append(item)
            if not isinstance(item, Group) or item.kind() != "timing":
                continue
            kind = item.attribute("timing_type")
            clock = item.attribute("related_pin")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            if kind != "rising_edge":
                sys.exit("liberty_view: %s has a %s arc, which has no earliest time" % (pin.name(), kind))
            shift = {}
            for edge in ("rise", "fall"):
                late = arrivals.get((pin.name(), clock, "max", edge))
                early = arrivals.get((pin.name(), clock, "min", edge))
                if late is None or early is None:
                    sys.exit("liberty_view: no %s arrival at %s from %s" % (edge, pin.name(), clock))
                shift[edge] = early - late
                used.add((pin.name(), clock))
            # The earliest arc goes beside the latest. min_delay_flag marks it
            # for hold analysis where a reader knows the flag. OpenSTA ignores
            # the flag and keeps only the first of two arcs that match in pins,
            # type and conditions, so the sdf_cond keeps this one apart. Each of
            # its values lies below the latest arc's, so a reader that takes the
            # latest of parallel arcs for setup and the earliest for hold gets
            # both right.
            early_arc = Group(item.header)
            for entry in item.items:
                if isinstance(entry, Group) and entry.kind() in ("cell_rise", "cell_fall"):
                    edge = "rise" if entry.kind() == "cell_rise" else "fall"
                    table = Group(entry.header)
                    for line in entry.items:
                        if isinstance(line, str) and line.startswith("values"):
                            line = 'values("%s");' % ",".join(
                                "%.5f" % (value + shift[edge]) for value in values(line))
                        table.items.append(line)
                    early_arc.items.append(table)
                elif isinstance(entry, str) and entry.startswith("timing_type"):
                    early_arc.items.extend([entry, "min_delay_flag : true;", 'sdf_cond : "early";'])
                else:
                    early_arc.items.append(entry)
            items.append(early_arc)
        pin.items = items

    unused = sorted(set((port, clock) for port, clock, _, _ in arrivals) - used)
    if unused:
        sys.exit("liberty_view: outputs with clocked arrivals but no arc in the model: %s" % unused[:5])

    out = []
    write(library, 0, out)
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join(out) + "\n")
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
