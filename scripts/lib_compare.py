#!/usr/bin/env python3
import argparse
import os
import sys

KINDS = ("setup", "hold", "max", "min")
LABELS = {"setup": "input setup", "hold": "input hold", "max": "output max", "min": "output min"}


def load(path):
    if not os.path.isfile(path):
        return None, None
    ports, times, complete = {}, {}, False
    for line in open(path):
        fields = line.split()
        if fields == ["end"]:
            complete = True
        elif len(fields) == 3 and fields[0] == "port":
            ports[fields[1]] = fields[2]
        elif len(fields) == 3 and fields[0] == "constant":
            ports["held " + fields[1]] = fields[2]
        elif len(fields) == 5 and fields[0] == "time" and fields[3] in KINDS:
            times[(fields[1], fields[2], fields[3])] = float(fields[4])
        else:
            return None, None
    return (ports, times) if complete else (None, None)


def port_groups(pin_order):
    groups, current = {}, None
    for line in open(pin_order):
        line = line.strip()
        if line.startswith("#"):
            current = line.lstrip("# ").lower()
        elif line:
            groups[line] = current
    return groups


def worst(values):
    return max(values, key=abs) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    groups = port_groups(args.pin_order)
    order = list(dict.fromkeys(groups.values()))
    failures = []
    summary = []
    for session in args.sessions:
        mode, corner = session.split(":")
        name = "%s_%s" % (mode, corner)
        flat_ports, flat = load(os.path.join(args.dir, "flat_%s.txt" % name))
        model_ports, model = load(os.path.join(args.dir, "model_%s.txt" % name))
        if flat is None or model is None:
            side = "flat" if flat is None else "model"
            failures.append("%s %s: the %s session stopped or left an incomplete result" % (mode, corner, side))
            continue
        if flat_ports != model_ports:
            differ = sorted(set(flat_ports.items()) ^ set(model_ports.items()))
            failures.append("%s %s: ports differ between netlist and model: %s" % (mode, corner, differ[:4]))
        unknown = sorted(port for port in flat_ports if port not in groups and not port.startswith("held "))
        if unknown:
            failures.append("%s %s: ports in no pin group: %s" % (mode, corner, unknown[:4]))

        rows = []
        missing = []
        for key in sorted(set(flat) | set(model)):
            port, clock, kind = key
            if key not in flat or key not in model:
                missing.append("%s %s %s only in the %s" % (port, clock, kind, "model" if key in model else "netlist"))
                continue
            difference = model[key] - flat[key]
            rows.append((port, clock, kind, flat[key], model[key], difference))
        failures.extend("%s %s: %s" % (mode, corner, line) for line in missing)
        beyond = [row for row in rows if abs(row[5]) > args.tolerance]
        failures.extend("%s %s: %s %s %s differs by %+.1f ps (netlist %.1f, model %.1f)" % (
            mode, corner, row[0], row[1], LABELS[row[2]], row[5], row[3], row[4]) for row in beyond[:10])
        if len(beyond) > 10:
            failures.append("%s %s: %d more figures beyond the tolerance" % (mode, corner, len(beyond) - 10))

        held = sorted("%s=%s" % (port[5:], value) for port, value in flat_ports.items() if port.startswith("held "))
        timed = set(port for port, _, _ in list(flat) + list(model))
        untimed = sorted(port for port in flat_ports if port not in timed and not port.startswith("held ")
                         and "held " + port not in flat_ports)
        report = os.path.join(args.dir, "compare_%s.txt" % name)
        with open(report, "w") as stream:
            stream.write("Liberty model against the netlist with SPEF, %s mode, %s corner, written by scripts/lib_compare.py\n" % (
                mode, corner.upper()))
            stream.write("Times in ps from the clock at its port. Difference is model minus netlist, tolerance %.1f ps.\n\n" % args.tolerance)
            stream.write("%-16s %-18s %-9s %-12s %9s %9s %8s\n" % ("port", "group", "clock", "figure", "netlist", "model", "diff"))
            for port, clock, kind, value, modelled, difference in rows:
                stream.write("%-16s %-18s %-9s %-12s %9.1f %9.1f %+8.1f%s\n" % (
                    port, groups.get(port, "-"), clock, LABELS[kind], value, modelled, difference,
                    "  beyond" if abs(difference) > args.tolerance else ""))
            for line in missing:
                stream.write("missing: %s\n" % line)
            stream.write("\nPorts held by case analysis: %s\n" % (" ".join(held) or "none"))
            stream.write("Ports without a timed path on either side: %s\n" % (" ".join(untimed) or "none"))

        for group in order:
            cells = []
            for kind in KINDS:
                values = [row[5] for row in rows if groups.get(row[0]) == group and row[2] == kind]
                cells.append(worst(values))
            count = len(set(row[0] for row in rows if groups.get(row[0]) == group))
            summary.append((group, mode, corner, count, cells))

    table = os.path.join(args.dir, "summary.txt")
    with open(table, "w") as stream:
        stream.write("Worst difference, model minus netlist with SPEF, in ps, written by scripts/lib_compare.py\n")
        stream.write("Tolerance %.1f ps either way. A blank is a figure that no port of the group has.\n\n" % args.tolerance)
        stream.write("%-18s %-5s %-6s %5s %9s %9s %9s %9s\n" % (
            "group", "mode", "corner", "ports", "setup", "hold", "out max", "out min"))
        for group, mode, corner, count, cells in summary:
            stream.write("%-18s %-5s %-6s %5d %s\n" % (group, mode, corner.upper(), count, " ".join(
                "%9s" % ("" if cell is None else "%+.1f" % cell) for cell in cells)))
    print(open(table).read())
    for line in failures:
        print("FAIL lib-compare: %s" % line)
    if failures:
        return 1
    print("PASS lib-compare: %d mode and corner pairs, every port within %.1f ps of the netlist, see %s" % (
        len(args.sessions), args.tolerance, table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
