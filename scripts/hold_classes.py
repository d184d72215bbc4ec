#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

ENDPOINT_COLUMNS = [
    "endpoint", "slack_ps", "startpoint", "class", "launch_clock", "capture_clock", "launch_arrival_ps",
    "capture_arrival_ps", "crpr_ps", "launch_leaf", "capture_leaf", "leaf_relation", "hold_buffers",
    "start_arrival_ps",
]
HOLD_COLUMNS = [
    "hold_buffer", "cell", "area_um2", "class", "start", "ends", "end_pin", "launch", "capture",
    "launch_leaf", "capture_leaf", "leaf_relation", "launch_arrival_ps", "capture_arrival_ps", "crpr_ps",
    "capture_minus_launch_ps", "path_slack_ps", "port", "port_register", "port_register_leaf",
    "port_register_clock", "port_register_arrival_ps", "clock_mean_ps", "arrival_minus_mean_ps",
    "port_register_count",
]
NUMBERS = {
    "slack_ps", "start_arrival_ps", "launch_arrival_ps", "capture_arrival_ps", "crpr_ps", "hold_buffers", "area_um2",
    "capture_minus_launch_ps", "path_slack_ps", "port_register_arrival_ps", "clock_mean_ps",
    "arrival_minus_mean_ps", "port_register_count",
}
CLASSES = ["scan shift", "register port crossing", "port input", "port output", "functional"]
RELATIONS = ["same leaf", "same parent", "different branches", "port"]
PORT_GROUPS = ["cand_*", "reg_*", "scan_en/test_mode", "other"]
CORNERS = ["ff", "ss"]
NEAR_MARGIN = 5.0  # ps above the class minimum at the tree stage
TITLE = re.compile(r"^# scripts/hold_classes\.tcl: (.+?), (\S+), (ss|ff), (\S+), parasitics (\S+)$")
TRAILER = re.compile(r"^# end of table, (\d+) rows$")


class TableError(Exception):
    pass


# TABLE FILES
def read_table(path, kind, tag, corner):
    columns = ENDPOINT_COLUMNS if kind == "endpoints" else HOLD_COLUMNS
    if not path.is_file():
        raise TableError(f"{path}: no such file")
    text = path.read_text()
    if not text.endswith("\n"):
        raise TableError(f"{path}: last line is cut off")
    lines = text.split("\n")[:-1]
    if len(lines) < 3:
        raise TableError(f"{path}: {len(lines)} lines, no table")
    title = TITLE.match(lines[0])
    if not title:
        raise TableError(f"{path}:1: unparsed title line: {lines[0]}")
    if title.group(2) != tag or title.group(3) != corner:
        raise TableError(f"{path}:1: run {title.group(2)} at {title.group(3)}, expected {tag} at {corner}")
    if lines[1].split("\t") != columns:
        raise TableError(f"{path}:2: header is not the {kind} columns")
    trailer = TRAILER.match(lines[-1])
    if not trailer:
        raise TableError(f"{path}:{len(lines)}: no end-of-table line, the file is truncated")
    body = lines[2:-1]
    if int(trailer.group(1)) != len(body):
        raise TableError(f"{path}: {len(body)} rows, the end-of-table line says {trailer.group(1)}")
    if not body:
        raise TableError(f"{path}: no rows")

    rows = []
    for number, line in enumerate(body, start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        row = dict(zip(columns, fields))
        for column in NUMBERS & row.keys():
            if row[column] == "-":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise TableError(f"{path}:{number}: {column} is '{row[column]}', not a number") from None
        if row["class"] not in CLASSES:
            raise TableError(f"{path}:{number}: unknown class '{row['class']}'")
        if kind == "endpoints" and (row["slack_ps"] is None or row["leaf_relation"] not in RELATIONS):
            raise TableError(f"{path}:{number}: no slack or unknown leaf relation")
        rows.append(row)
    return {"title": title.groups(), "rows": rows}


def read_run(folder, tag, corner, kinds=("endpoints", "hold_buffers")):
    run = {}
    for kind in kinds:
        run[kind] = read_table(folder / f"{tag}_{corner}.{kind}.tsv", kind, f"{tag}_{corner}", corner)
    return run


# STATISTICS
def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figure(value, width=7):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def spread(values):
    if not values:
        return [None, None, None]
    return [min(values), statistics.median(values), max(values)]


def low_side(values):
    if not values:
        return [None, None]
    return [min(values), statistics.median(values)]


def line(cells, widths):
    return "  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                     for index, (cell, width) in enumerate(zip(cells, widths)))


def port_group(port):
    if port.startswith("cand_"):
        return "cand_*"
    if port.startswith("reg_"):
        return "reg_*"
    if port in ("scan_en", "test_mode"):
        return "scan_en/test_mode"
    return "other"


# HOLD BUFFERS BY CLASS
def table_one(final, prehold, margin, output):
    buffers = {corner: {row["hold_buffer"]: row for row in final[corner]["hold_buffers"]["rows"]} for corner in CORNERS}
    if buffers["ff"].keys() != buffers["ss"].keys():
        raise TableError("the FF and SS runs of the final database list different hold buffers")
    for name, row in buffers["ff"].items():
        other = buffers["ss"][name]
        # A port input buffer that reaches several registers stands for the
        # latest of them, and the latest can differ between the corners.
        columns = ("class", "end_pin", "launch", "capture", "leaf_relation", "port_register")
        if row["class"] == "port input":
            columns = ("class", "launch", "capture", "leaf_relation")
        for column in columns:
            if row[column] != other[column]:
                raise TableError(f"hold buffer {name}: {column} is {row[column]} at FF, {other[column]} at SS")

    output.append("T1. HOLD BUFFERS OF THE FINAL DATABASE BY CLASS")
    widths = [24, 6, 9]
    output.append(line(["class", "count", "area_um2"], widths))
    rows = list(buffers["ff"].values())
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        output.append(line([name, str(len(members)), f"{sum(row['area_um2'] for row in members):.2f}"], widths))
    output.append(line(["total", str(len(rows)), f"{sum(row['area_um2'] for row in rows):.2f}"], widths))
    output.append("")

    output.append("Scan shift hold buffers by the leaf relation of launch and capture flop.")
    output.append("Clock arrival difference at FF: capture (late) minus launch (early), then the same")
    output.append("with the reconvergence credit of the path taken off. Hold slack before repair over")
    output.append("the distinct SI pins or scan_out ports the buffers sit on, from the pre-repair tree.")
    widths = [18, 5, 8, 6, 6, 6, 6, 6, 6, 5, 6, 6, 4, 6, 6, 4]
    output.append(line(["", "", "", "cap-launch FF", "", "", "net of credit", "", "", "", "pre FF", "", "",
                        "pre SS", "", ""], widths))
    output.append(line(["relation", "count", "area_um2", "min", "median", "max", "min", "median", "max",
                        "ends", "min", "median", "<0", "min", "median", "<0"], widths))
    scan = [row for row in rows if row["class"] == "scan shift"]
    summary = {}
    for relation in RELATIONS:
        members = [row for row in scan if row["leaf_relation"] == relation]
        raw = [row["capture_minus_launch_ps"] for row in members if row["capture_minus_launch_ps"] is not None]
        net = [row["capture_minus_launch_ps"] + row["crpr_ps"] for row in members
               if row["capture_minus_launch_ps"] is not None]
        ends = sorted({row["end_pin"] for row in members})
        cells = [relation, str(len(members)), f"{sum(row['area_um2'] for row in members):.2f}"]
        cells += [figure(value, 6) for value in spread(raw) + spread(net)]
        cells.append(str(len(ends)))
        for corner in CORNERS:
            if prehold is None:
                cells += [figure(None, 6), figure(None, 6), "-"]
                continue
            slacks = prehold[corner]
            found = [slacks[end]["slack_ps"] for end in ends if end in slacks]
            summary[(relation, corner)] = (len(found), len(ends))
            cells += [figure(value, 6) for value in low_side(found)]
            cells.append(str(sum(1 for value in found if value < 0)))
        output.append(line(cells, widths))
    output.append("")
    if prehold is None:
        output.append("No pre-repair database was given, so the slack before repair is not shown.")
    else:
        for relation in RELATIONS:
            counts = ", ".join(f"{summary[(relation, corner)][0]} of {summary[(relation, corner)][1]} at "
                               f"{corner.upper()}" for corner in CORNERS)
            output.append(f"  {relation}: ends with a pre-repair slack of at most 60 ps, {counts}")
    output.append("")

    if prehold is None:
        return
    output.append("Hold buffers by the smallest slack before repair among the ends of their chain,")
    output.append(f"against the {margin:.0f} ps margin of hold repair. 'none' counts chains with no end in")
    output.append("the pre-repair table, since every end had more than 60 ps or is a logic input, not an endpoint.")
    widths = [24, 6, 7, 7, 7, 7, 7, 7, 7, 7]
    output.append(line(["", "", "FF", "", "", "", "SS", "", "", ""], widths))
    low, high = f"0-{margin:.0f}", f"{margin:.0f}-60"
    output.append(line(["class", "count", "<0", low, high, "none", "<0", low, high, "none"], widths))
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        cells = [name, str(len(members))]
        for corner in CORNERS:
            counts = [0, 0, 0, 0]
            for row in members:
                found = [prehold[corner][end]["slack_ps"] for end in row["ends"].split() if end in prehold[corner]]
                if not found:
                    counts[3] += 1
                elif min(found) < 0:
                    counts[0] += 1
                elif min(found) < margin:
                    counts[1] += 1
                else:
                    counts[2] += 1
            cells += [str(count) for count in counts]
        output.append(line(cells, widths))
    output.append("")


# PORT INPUT HOLD BUFFERS
def table_two(final, prehold, output):
    rows = {corner: [row for row in final[corner]["hold_buffers"]["rows"] if row["class"] == "port input"]
            for corner in CORNERS}
    by_name = {corner: {row["hold_buffer"]: row for row in rows[corner]} for corner in CORNERS}
    output.append("T2. PORT INPUT HOLD BUFFERS OF THE FINAL DATABASE BY PORT GROUP")
    output.append("Each buffer's port register is the latest clocked register its chain reaches. Its late")
    output.append("clock arrival is taken against the mean late arrival of the flops of its clock.")
    widths = [18, 7, 9, 6, 6, 7, 7, 7, 7, 7, 7, 6, 6]
    output.append(line(["", "", "", "", "", "arr-mean FF", "", "", "arr-mean SS", "", "", "late", ""], widths))
    output.append(line(["ports", "buffers", "area_um2", "regs", "leaves", "min", "median", "max", "min",
                        "median", "max", "FF", "SS"], widths))
    registers = {}
    for group in PORT_GROUPS:
        members = [row for row in rows["ff"] if port_group(row["port"]) == group]
        group_registers = {}
        for row in members:
            register = row["port_register"]
            values = group_registers.setdefault(register, {"leaf": row["port_register_leaf"],
                                                           "end": row["end_pin"], "port": row["port"]})
            for corner in CORNERS:
                other = by_name[corner][row["hold_buffer"]]
                values[corner] = other["arrival_minus_mean_ps"]
        registers[group] = group_registers
        cells = [group, str(len(members)), f"{sum(row['area_um2'] for row in members):.2f}",
                 str(len(group_registers)), str(len({value["leaf"] for value in group_registers.values()}))]
        for corner in CORNERS:
            cells += [figure(value) for value in spread([value[corner] for value in group_registers.values()])]
        for corner in CORNERS:
            cells.append(str(sum(1 for value in group_registers.values() if value[corner] > 0)))
        output.append(line(cells, widths))
    output.append("")

    output.append("Port registers by leaf buffer, with the slack before repair of their endpoints and,")
    output.append("from the same paths, the capture clock arrival (late) minus the arrival at the port,")
    output.append("which the input delay places at an early clock arrival. Means and medians in ps.")
    widths = [40, 17, 4, 6, 6, 4, 7, 7, 7, 7, 7, 7]
    output.append(line(["", "", "", "arr-mean", "", "", "pre FF", "", "pre SS", "", "cap-port", ""], widths))
    output.append(line(["leaf", "ports", "regs", "FF", "SS", "ends", "min", "median", "min", "median", "FF",
                        "SS"], widths))
    for group in PORT_GROUPS:
        leaves = {}
        for register, values in registers[group].items():
            leaves.setdefault(values["leaf"], []).append(values)
        for leaf in sorted(leaves, key=lambda name: -statistics.mean(value["ff"] for value in leaves[name])):
            members = leaves[leaf]
            cells = [leaf, group, str(len(members)),
                     figure(statistics.mean(value["ff"] for value in members)),
                     figure(statistics.mean(value["ss"] for value in members))]
            ends = sorted({value["end"] for value in members})
            cells.append(str(len(ends)))
            for corner in CORNERS:
                if prehold is None:
                    cells += [figure(None), figure(None)]
                    continue
                cells += [figure(value) for value in low_side([prehold[corner][end]["slack_ps"] for end in ends
                                                                  if end in prehold[corner]])]
            for corner in CORNERS:
                if prehold is None:
                    cells.append(figure(None))
                    continue
                paths = [prehold[corner][value["end"]] for value in members if value["end"] in prehold[corner]
                         and prehold[corner][value["end"]]["startpoint"] == value["port"]]
                cells.append(figure(statistics.median([path["capture_arrival_ps"] - path["start_arrival_ps"]
                                                       for path in paths]) if paths else None))
            output.append(line(cells, widths))
    output.append("")
    for corner in CORNERS:
        late = [value for group in PORT_GROUPS for value in registers[group].values() if value[corner] > 0]
        total = sum(len(registers[group]) for group in PORT_GROUPS)
        text = f"  {corner.upper()}: {len(late)} of {total} port registers are clocked later than the mean"
        if prehold is not None:
            found = [prehold[corner][value["end"]]["slack_ps"] for value in late if value["end"] in prehold[corner]]
            others = [prehold[corner][value["end"]]["slack_ps"] for group in PORT_GROUPS
                      for value in registers[group].values() if value[corner] <= 0 and value["end"] in prehold[corner]]
            low = low_side(found)
            text += (f", their endpoints before repair {figure(low[0]).strip()} ps min, "
                     f"{figure(low[1]).strip()} ps median ({len(found)} of {len(late)} at most 60 ps)")
            low = low_side(others)
            text += f", the others {figure(low[0]).strip()} ps min, {figure(low[1]).strip()} ps median"
        output.append(text + ".")
    output.append("")


# ESTIMATE TO ROUTE
def groups_of(row):
    if row["class"] == "scan shift":
        return [f"scan shift, {row['leaf_relation']}"]
    return [row["class"]]


def table_three(tree, final, output):
    output.append("T3. HOLD SLACK CHANGE FROM THE TREE-STAGE ESTIMATE TO THE ROUTED DATABASE")
    output.append("Delta is the routed slack (final database, SPEF) minus the slack at the tree stage")
    output.append("(placement estimate, after its hold repair), over endpoints with at most 60 ps in both.")
    output.append("Classes and leaf relations are those of the tree stage. 'near' keeps the")
    output.append(f"endpoints whose tree-stage slack was within {NEAR_MARGIN:.0f} ps of the smallest of their group, and")
    output.append("'near, kept' those of them whose worst path has as many hold buffers in the routed database")
    output.append("as at the tree stage, which leaves out the ones repaired again after global route.")
    widths = [32, 10, 6, 7, 7, 7, 7, 7]
    worst = []
    for corner in CORNERS:
        output.append("")
        output.append(f"{corner.upper()}")
        output.append(line(["group", "set", "count", "min", "p1", "p5", "median", "tree_min"], widths))
        before = {row["endpoint"]: row for row in tree[corner]["endpoints"]["rows"]}
        after = {row["endpoint"]: row for row in final[corner]["endpoints"]["rows"]}
        common = sorted(before.keys() & after.keys())
        names = [f"scan shift, {relation}" for relation in RELATIONS] + CLASSES[1:]
        for name in names:
            members = [end for end in common if groups_of(before[end])[0] == name]
            if not members:
                output.append(line([name, "all", "0", "-", "-", "-", "-", "-"], widths))
                continue
            smallest = min(before[end]["slack_ps"] for end in members)
            near = [end for end in members if before[end]["slack_ps"] <= smallest + NEAR_MARGIN]
            kept = [end for end in near if after[end]["hold_buffers"] == before[end]["hold_buffers"]]
            for label, chosen in (("all", members), ("near", near), ("near, kept", kept)):
                if not chosen:
                    output.append(line(["", label, "0", "-", "-", "-", "-", "-"], widths))
                    continue
                deltas = [after[end]["slack_ps"] - before[end]["slack_ps"] for end in chosen]
                output.append(line([name if label == "all" else "", label, str(len(deltas)), figure(min(deltas)),
                                    figure(percentile(deltas, 0.01)), figure(percentile(deltas, 0.05)),
                                    figure(statistics.median(deltas)), figure(smallest)], widths))
        only_tree = len(before.keys() - after.keys())
        only_final = len(after.keys() - before.keys())
        output.append(f"{len(common)} endpoints in both, {only_tree} only at the tree stage, "
                      f"{only_final} only in the routed database.")
        for end in common:
            worst.append((after[end]["slack_ps"] - before[end]["slack_ps"], corner, end,
                          before[end]["slack_ps"], after[end]["slack_ps"], groups_of(before[end])[0],
                          before[end]["hold_buffers"], after[end]["hold_buffers"]))
    output.append("")
    output.append("Largest losses from the tree stage to the routed database (hold buffers on the path):")
    for delta, corner, end, tree_slack, final_slack, name, tree_holds, final_holds in sorted(worst)[:10]:
        output.append(f"  {corner.upper()} {delta:6.1f} ps  {tree_slack:5.1f} -> {final_slack:5.1f} ps  "
                      f"({tree_holds:.0f} -> {final_holds:.0f})  {end}, {name}")
    output.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--final", default="final", help="tag of the routed runs, read as TAG_ss and TAG_ff")
    parser.add_argument("--tree", default="cts", help="tag of the tree-stage runs")
    parser.add_argument("--prehold", help="tag of the pre-repair tree runs, if any")
    parser.add_argument("--margin", type=float, required=True, help="hold repair margin in ps, flow(HOLD_MARGIN)")
    arguments = parser.parse_args()
    try:
        final = {corner: read_run(arguments.folder, arguments.final, corner) for corner in CORNERS}
        tree = {corner: read_run(arguments.folder, arguments.tree, corner) for corner in CORNERS}
        prehold = None
        if arguments.prehold:
            prehold = {}
            for corner in CORNERS:
                run = read_run(arguments.folder, arguments.prehold, corner, ["endpoints"])
                prehold[corner] = {row["endpoint"]: row for row in run["endpoints"]["rows"]}
        output = ["megrim_tag hold buffers and hold slack (scripts/hold_classes.py)", ""]
        for role, runs in (("final", final), ("tree", tree)):
            for corner in CORNERS:
                title = runs[corner]["endpoints"]["title"]
                output.append(f"{role} {corner.upper()}: {title[3]}, parasitics {title[4]}, "
                              f"{len(runs[corner]['endpoints']['rows'])} endpoints at most 60 ps, "
                              f"{len(runs[corner]['hold_buffers']['rows'])} hold buffers")
        if prehold is not None:
            for corner in CORNERS:
                output.append(f"pre-repair {corner.upper()}: {len(prehold[corner])} endpoints at most 60 ps")
        output.append("")
        table_one(final, prehold, arguments.margin, output)
        table_two(final, prehold, output)
        table_three(tree, final, output)
    except TableError as error:
        print(f"FAIL hold-classes join: {error}")
        sys.exit(1)
    print("\n".join(output).rstrip())


if __name__ == "__main__":
    main()
