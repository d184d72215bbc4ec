#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time
from pathlib import Path

NETLIST = "megrim_tag.v"
SCAN_DEF = "megrim_tag_scan.def"
CHAIN_FILE = "megrim_tag.chains"

VT = r"_ASAP7_75t_(R|L|SL)$"
BUFFER = re.compile(r"^(BUF|HB)\w*" + VT)
INVERTER = re.compile(r"^(INV|CKINV)\w*" + VT)
SCAN_FLOP = re.compile(r"^SDF(H|L)\w*" + VT)
CLOCK_GATE = re.compile(r"^ICG\w*" + VT)
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)\w*" + VT)
# Deeper than any buffer tree of this block, to stop on a loop.
MAX_DEPTH = 64
MAX_LINES = 20


class ReadError(Exception):
    pass


# NETLIST
# Tokens as the Verilog standard has them. An escaped identifier runs to the
# next white space, so a name with brackets stays one token.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=#]|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = [token for token in TOKEN.findall(self.text)
                       if not token.startswith(("//", "/*"))]
        self.index = 0
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.cells = {}       # instance -> cell
        self.pins = {}        # instance -> {pin: net}
        self.net_pins = {}    # net -> [(instance, pin)]
        self.parse()

    # A token number is turned into a line only for the error message.
    def error(self, message):
        count = 0
        line = self.text.count("\n") + 1
        for match in TOKEN.finditer(self.text):
            if match.group().startswith(("//", "/*")):
                continue
            if count == self.index:
                line = self.text.count("\n", 0, match.start()) + 1
                break
            count += 1
        raise ReadError(f"{self.path}:{line}: unparsed netlist line: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.error(f"'{expected}' expected, '{token}' found")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            # An escaped name that needs no escape is the plain name.
            return token[1:] if re.match(r"^[A-Za-z_][\w$]*$", token[1:]) else token
        if not re.match(r"^[A-Za-z_][\w$]*$", token):
            self.error(f"identifier expected, '{token}' found")
        return token

    # Nets are keyed as written: an escaped name keeps its backslash, a bit of
    # a bus is name[bit].
    def net(self):
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if not bit.isdigit():
                self.error(f"bit number expected, '{bit}' found")
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def expression(self):
        token = self.peek()
        if token == ")":
            return None
        if token == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return parts
        if re.match(r"^\d", token):
            self.take()
            return None
        return self.net()

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in DECLARATIONS:
                self.declaration()
            elif token == "assign":
                self.error("continuous assignments are not traced")
            else:
                self.instance()
        if self.index != len(self.tokens):
            self.error("text after endmodule")

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (min(high, low), max(high, low))
        while True:
            name = self.identifier()
            if kind in ("input", "output"):
                names = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.identifier()
        name = self.identifier()
        if name.startswith("\\"):
            name = name[1:]
        if name in self.cells:
            self.error(f"instance {name} defined twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            value = self.expression()
            self.take(")")
            if isinstance(value, list):
                for bit, part in enumerate(value):
                    if isinstance(part, str):
                        self.net_pins.setdefault(part, []).append((name, f"{pin}{{{bit}}}"))
            elif value is not None:
                pins[pin] = value
                self.net_pins.setdefault(value, []).append((name, pin))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins


# TRACING
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.buffers_on_paths = set()
        self.inverters_on_paths = set()

    def kind(self, instance):
        cell = self.netlist.cells[instance]
        for name, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("flop", SCAN_FLOP),
                              ("gate", CLOCK_GATE)):
            if pattern.match(cell):
                return name
        return None

    # Every scan input and scan output reached from a net through buffers and
    # inverters only, with the inversions and the cells on the way. Other
    # loads are functional logic and end the search.
    def scan_loads(self, start):
        found = []
        queue = collections.deque([(start, 0, [])])
        seen = {start}
        while queue:
            net, inversions, path = queue.popleft()
            if len(path) > MAX_DEPTH:
                raise ReadError(f"net {net} is more than {MAX_DEPTH} buffers deep")
            if net in self.netlist.outputs and net.startswith("scan_out["):
                found.append(("port", net, inversions, path))
            for instance, pin in self.netlist.net_pins.get(net, []):
                kind = self.kind(instance)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inversions, path))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.netlist.pins[instance].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + (kind == "inverter"), path + [instance]))
        return found

    def next_stop(self, net, origin):
        found = self.scan_loads(net)
        if len(found) != 1:
            names = ", ".join(name for _, name, _, _ in found) or "nothing"
            raise ReadError(f"{origin} reaches {len(found)} scan inputs or scan outputs ({names})")
        kind, name, inversions, path = found[0]
        for instance in path:
            if self.kind(instance) == "buffer":
                self.buffers_on_paths.add(instance)
            else:
                self.inverters_on_paths.add(instance)
        return kind, name, inversions, len(path)

    def chain(self, scan_in):
        if scan_in not in self.netlist.inputs:
            raise ReadError(f"{scan_in} is not an input of {self.netlist.module}")
        flops = []
        load_inversions = []
        stages = 0
        kind, name, inversions, cells = self.next_stop(scan_in, scan_in)
        parity = inversions
        visited = set()
        while kind == "flop":
            if name in visited:
                raise ReadError(f"{scan_in}: the chain runs into a loop at {name}")
            visited.add(name)
            flops.append(name)
            load_inversions.append(parity % 2)
            stages += cells
            output = self.netlist.pins[name].get("QN")
            if output is None:
                raise ReadError(f"{name} has no QN connection")
            kind, name, inversions, cells = self.next_stop(output, f"QN of {name}")
            parity += 1 + inversions
        stages += cells
        # Each flop's bit leaves through its own QN and every inversion after it.
        total = parity
        unload = [(total - load) % 2 for load in load_inversions]
        return {"scan_in": scan_in, "scan_out": name, "flops": flops, "load": load_inversions,
                "unload": unload, "cells": stages}

    # The clock pin is followed back through buffers, inverters and clock
    # gates to an input port.
    def clock_of(self, flop, cache):
        net = self.netlist.pins[flop].get("CLK")
        if net is None:
            raise ReadError(f"{flop} has no CLK connection")
        chain = []
        inversions = 0
        for _ in range(MAX_DEPTH):
            if net in cache:
                port, more = cache[net]
                inversions += more
                break
            if net in self.netlist.inputs:
                port = net
                break
            drivers = []
            for instance, pin in self.netlist.net_pins.get(net, []):
                kind = self.kind(instance)
                if (kind in ("buffer", "inverter") and pin == "Y") or (kind == "gate" and pin == "GCLK"):
                    drivers.append((instance, kind))
            if len(drivers) != 1:
                raise ReadError(f"clock net {net} of {flop} has {len(drivers)} buffer, inverter or "
                                f"clock gate drivers and is no input port")
            instance, kind = drivers[0]
            chain.append((net, inversions))
            inversions += kind == "inverter"
            net = self.netlist.pins[instance].get("CLK" if kind == "gate" else "A")
            if net is None:
                raise ReadError(f"{instance} on the clock of {flop} has no input connection")
        else:
            raise ReadError(f"clock of {flop} is more than {MAX_DEPTH} cells deep")
        for step_net, before in chain:
            cache[step_net] = (port, inversions - before)
        edge = "rising" if (self.netlist.cells[flop].startswith("SDFH")) == (inversions % 2 == 0) else "falling"
        return port, edge

    # The port that drives a pin through buffers and inverters, and the
    # parity of the inverters on the way.
    def driving_port(self, flop, pin, cache):
        net = self.netlist.pins[flop].get(pin)
        path = []
        inversions = 0
        while net not in self.netlist.inputs:
            if net in cache:
                port, more = cache[net]
                inversions += more
                break
            drivers = [(instance, self.kind(instance)) for instance, name in self.netlist.net_pins.get(net, [])
                       if name == "Y" and self.kind(instance) in ("buffer", "inverter")]
            if len(drivers) != 1 or len(path) > MAX_DEPTH:
                return None, 0
            path.append((net, inversions))
            inversions += drivers[0][1] == "inverter"
            net = self.netlist.pins[drivers[0][0]].get("A")
        else:
            port = net
        for step_net, before in path:
            cache[step_net] = (port, inversions - before)
        return port, inversions % 2


# CHAIN FILE
def read_chain_file(path):
    chains = []
    header = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path.name}:{number}"
        if current is None:
            if len(fields) == 2 and (fields[0] == "design"
                                     or fields[0] in ("chains", "flops") and fields[1].isdigit()):
                header[fields[0]] = fields[1]
            elif fields[0] == "chain" and len(fields) == 2 and fields[1].isdigit():
                current = {"chain": int(fields[1]), "flops": [], "load": [], "unload": []}
            else:
                raise ReadError(f"{where}: unparsed line: {line}")
            continue
        key = fields[0]
        if len(fields) == 2 and (key in ("scan_in", "scan_out") or key == "length" and fields[1].isdigit()):
            current[key] = fields[1]
        elif key in ("scan_enable", "test_mode") and len(fields) == 3 and fields[2] in ("0", "1"):
            current[key] = (fields[1], int(fields[2]))
        elif key == "clock" and len(fields) == 3 and fields[2] in ("rising", "falling"):
            current["clock"] = (fields[1], fields[2])
        elif key == "end" and fields[1:] == ["chain", str(current["chain"])]:
            for field in ("scan_in", "scan_out", "scan_enable", "test_mode", "clock", "length"):
                if field not in current:
                    raise ReadError(f"{where}: chain {current['chain']} has no {field} line")
            chains.append(current)
            current = None
        elif key.isdigit() and len(fields) == 4 and fields[1] in ("yes", "no") and fields[2] in ("yes", "no"):
            if int(key) != len(current["flops"]) + 1:
                raise ReadError(f"{where}: position {key} out of order")
            current["flops"].append(fields[3])
            current["load"].append(int(fields[1] == "yes"))
            current["unload"].append(int(fields[2] == "yes"))
        else:
            raise ReadError(f"{where}: unparsed line: {line}")
    if current is not None:
        raise ReadError(f"{path.name}: chain {current['chain']} has no end line")
    for field in ("design", "chains", "flops"):
        if field not in header:
            raise ReadError(f"{path.name}: no {field} line")
    return header, chains


# SCAN DEF
def def_name(token):
    return re.sub(r"\\(.)", r"\1", token)


def read_scan_def(path):
    words = []
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        words.extend(line.split())
    design = None
    count = None
    chains = []
    position = 0

    def word():
        nonlocal position
        if position >= len(words):
            raise ReadError(f"{path.name}: unexpected end of file")
        position += 1
        return words[position - 1]

    while position < len(words):
        token = word()
        if token == "DESIGN":
            design = word()
        elif token == "SCANCHAINS":
            count = int(word())
            if word() != ";":
                raise ReadError(f"{path.name}: SCANCHAINS count not closed by ';'")
            while True:
                token = word()
                if token == "END":
                    if word() != "SCANCHAINS":
                        raise ReadError(f"{path.name}: END SCANCHAINS expected")
                    break
                if token != "-":
                    raise ReadError(f"{path.name}: '-' expected before a chain, '{token}' found")
                chain = {"name": word(), "flops": [], "floating": False, "partition": None}
                token = word()
                while token != ";":
                    if token != "+":
                        raise ReadError(f"{path.name}: chain {chain['name']}: '+' expected, '{token}' found")
                    keyword = word()
                    if keyword in ("START", "STOP"):
                        if word() != "PIN":
                            raise ReadError(f"{path.name}: chain {chain['name']}: {keyword} is not on a PIN")
                        chain[keyword.lower()] = word()
                        token = word()
                    elif keyword == "PARTITION":
                        chain["partition"] = word()
                        token = word()
                    elif keyword in ("ORDERED", "FLOATING"):
                        chain["floating"] |= keyword == "FLOATING"
                        token = word()
                        while token not in ("+", ";"):
                            pins = [word() for _ in range(8)]
                            if pins[0:2] + pins[3:6] + pins[7:] != ["(", "IN", ")", "(", "OUT", ")"]:
                                raise ReadError(f"{path.name}: {token}: '( IN pin ) ( OUT pin )' expected")
                            chain["flops"].append((def_name(token), pins[2], pins[6]))
                            token = word()
                    else:
                        raise ReadError(f"{path.name}: chain {chain['name']}: '+ {keyword}' is not read")
                chains.append(chain)
        elif token == "END" and position < len(words) and words[position] == "DESIGN":
            break
    if count is None:
        raise ReadError(f"{path.name}: no SCANCHAINS section")
    if count != len(chains):
        raise ReadError(f"{path.name}: SCANCHAINS {count} announced, {len(chains)} found")
    return design, chains


# COMPARISON
def compare_order(label, chain, listed, traced, problems):
    if listed == traced:
        return
    differing = [index for index in range(max(len(listed), len(traced)))
                 if index >= len(listed) or index >= len(traced) or listed[index] != traced[index]]
    first = differing[0]
    have = listed[first] if first < len(listed) else "nothing"
    trace = traced[first] if first < len(traced) else "nothing"
    problems.append(f"{chain}: {len(differing)} positions differ from the trace, first at "
                    f"{first + 1}: {label} has {have}, the netlist {trace}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="hand-off folder with megrim_tag.v and the scan views")
    parser.add_argument("--netlist", help=f"netlist in place of HANDOFF/{NETLIST}")
    args = parser.parse_args()

    folder = Path(args.handoff)
    netlist_path = Path(args.netlist) if args.netlist else folder / NETLIST
    def_path = folder / SCAN_DEF
    chain_path = folder / CHAIN_FILE
    started = time.time()
    failed = False

    # READING
    results = {}
    for view, path, reader in ((NETLIST, netlist_path, Netlist), (SCAN_DEF, def_path, read_scan_def),
                               (CHAIN_FILE, chain_path, read_chain_file)):
        try:
            if not path.is_file():
                raise ReadError(f"{path} not found")
            results[view] = reader(path)
        except (ReadError, ValueError) as error:
            print(f"FAIL handoff: {view}: {error}")
    if len(results) != 3:
        return 1
    netlist = results[NETLIST]
    design, def_chains = results[SCAN_DEF]
    header, file_chains = results[CHAIN_FILE]

    # TRACE
    tracer = Tracer(netlist)
    scan_flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    other_flops = sorted(name for name, cell in netlist.cells.items() if OTHER_SEQUENTIAL.match(cell))
    ports = sorted((name for name in netlist.inputs if name.startswith("scan_in[")),
                   key=lambda name: int(name[8:-1]))
    traced = []
    problems = []
    for port in ports:
        try:
            traced.append(tracer.chain(port))
        except ReadError as error:
            problems.append(str(error))
    clocks = {}
    enables = {}
    clock_cache = {}
    enable_cache = {}
    for entry in traced:
        for flop in entry["flops"]:
            try:
                clocks[flop] = tracer.clock_of(flop, clock_cache)
            except ReadError as error:
                problems.append(str(error))
            enables[flop] = tracer.driving_port(flop, "SE", enable_cache)

    on_chains = [flop for entry in traced for flop in entry["flops"]]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop is traced on two chains")
    missed = sorted(set(scan_flops) - set(on_chains))
    if missed:
        problems.append(f"{len(missed)} scan flops of {NETLIST} on no chain, e.g. {missed[:3]}")
    if other_flops:
        problems.append(f"{len(other_flops)} flops without scan in {NETLIST}, e.g. {other_flops[:3]}")
    if problems:
        for problem in problems[:MAX_LINES]:
            print(f"FAIL handoff: {NETLIST}: {problem}")
        return 1
    by_port = {entry["scan_in"]: entry for entry in traced}

    # CHAIN FILE
    chain_problems = []
    if header["design"] != netlist.module:
        chain_problems.append(f"design {header['design']}, the netlist has {netlist.module}")
    if int(header["chains"]) != len(file_chains) or len(file_chains) != len(traced):
        chain_problems.append(f"{header['chains']} chains announced, {len(file_chains)} listed, "
                              f"{len(traced)} traced")
    if int(header["flops"]) != sum(len(chain["flops"]) for chain in file_chains) or \
            int(header["flops"]) != len(on_chains):
        chain_problems.append(f"{header['flops']} flops announced, "
                              f"{sum(len(chain['flops']) for chain in file_chains)} listed, {len(on_chains)} traced")
    listed_ports = sorted(chain["scan_in"] for chain in file_chains)
    if listed_ports != sorted(by_port):
        chain_problems.append(f"scan inputs {' '.join(listed_ports)}, traced {' '.join(sorted(by_port))}")
    for chain in file_chains:
        number = chain["chain"]
        entry = by_port.get(chain["scan_in"])
        if entry is None:
            chain_problems.append(f"chain {number}: {chain['scan_in']} is no scan input of the netlist")
            continue
        if chain["scan_out"] != entry["scan_out"]:
            chain_problems.append(f"chain {number}: scan_out {chain['scan_out']}, traced to {entry['scan_out']}")
        if int(chain["length"]) != len(chain["flops"]) or len(chain["flops"]) != len(entry["flops"]):
            chain_problems.append(f"chain {number}: length {chain['length']}, {len(chain['flops'])} listed, "
                                  f"{len(entry['flops'])} traced")
        compare_order(CHAIN_FILE, f"chain {number}", chain["flops"], entry["flops"], chain_problems)
        for label, key in (("load", "load"), ("unload", "unload")):
            wrong = [index for index, (listed, found) in enumerate(zip(chain[key], entry[key])) if listed != found]
            if wrong:
                chain_problems.append(f"chain {number}: {label} inversion differs at {len(wrong)} positions, "
                                      f"first at {wrong[0] + 1} ({entry['flops'][wrong[0]]})")
        wrong_clocks = [flop for flop in entry["flops"] if clocks[flop] != chain["clock"]]
        if wrong_clocks:
            flop = wrong_clocks[0]
            chain_problems.append(f"chain {number}: {len(wrong_clocks)} flops not on {' '.join(chain['clock'])}, "
                                  f"e.g. {flop} on {' '.join(clocks[flop])}")
        port, value = chain["scan_enable"]
        wrong_enables = [flop for flop in entry["flops"] if enables[flop] != (port, 1 - value)]
        if wrong_enables:
            chain_problems.append(f"chain {number}: {len(wrong_enables)} SE pins not driven by {port} "
                                  f"through buffers, e.g. {wrong_enables[0]}")
        if chain["test_mode"][0] not in netlist.inputs:
            chain_problems.append(f"chain {number}: {chain['test_mode'][0]} is no input of the netlist")

    # SCAN DEF
    def_problems = []
    if design != netlist.module:
        def_problems.append(f"DESIGN {design}, the netlist has {netlist.module}")
    if len(def_chains) != len(traced):
        def_problems.append(f"{len(def_chains)} chains, {len(traced)} traced")
    starts = sorted(str(chain.get("start")) for chain in def_chains)
    if starts != sorted(by_port):
        def_problems.append(f"START PINs {' '.join(starts)}, traced {' '.join(sorted(by_port))}")
    for chain in def_chains:
        label = chain["name"]
        entry = by_port.get(chain.get("start"))
        if entry is None:
            def_problems.append(f"{label}: START PIN {chain.get('start')} is no scan input of the netlist")
            continue
        if chain.get("stop") != entry["scan_out"]:
            def_problems.append(f"{label}: STOP PIN {chain.get('stop')}, traced to {entry['scan_out']}")
        names = [name for name, _, _ in chain["flops"]]
        if chain["floating"]:
            if sorted(names) != sorted(entry["flops"]):
                def_problems.append(f"{label}: the FLOATING flops are not those traced")
        else:
            compare_order(SCAN_DEF, label, names, entry["flops"], def_problems)
        pins = {(scan_in, scan_out) for _, scan_in, scan_out in chain["flops"]}
        if pins != {("SI", "QN")}:
            def_problems.append(f"{label}: pins {sorted(pins)}, only ( IN SI ) ( OUT QN ) is traced")
        partitions = {"_".join(clocks[flop]) for flop in entry["flops"]}
        if chain["partition"] is not None and {chain["partition"]} != partitions:
            def_problems.append(f"{label}: PARTITION {chain['partition']}, traced {sorted(partitions)}")

    # RESULTS
    for name, found in ((CHAIN_FILE, chain_problems), (SCAN_DEF, def_problems)):
        for problem in found[:MAX_LINES]:
            print(f"FAIL handoff: {name}: {problem}")
        if len(found) > MAX_LINES:
            print(f"FAIL handoff: {name}: {len(found) - MAX_LINES} more differences")
        failed |= bool(found)

    lengths = " ".join(str(len(entry["flops"])) for entry in traced)
    clock_names = sorted({clock for clock, _ in clocks.values()})
    print(f"NOTE {NETLIST}: traced {len(traced)} scan chains of {lengths} flops on {', '.join(clock_names)}, "
          f"{len(tracer.buffers_on_paths)} buffers and {len(tracer.inverters_on_paths)} inverters "
          f"on the scan paths, {time.time() - started:.1f} s")
    if failed:
        return 1
    print(f"PASS {CHAIN_FILE}: {len(traced)} chains, {len(on_chains)} flops, order, ports, scan enable, "
          f"clocks and inversion as traced in {NETLIST}")
    print(f"PASS {SCAN_DEF}: {len(traced)} chains, {len(on_chains)} flops, order, ports and clock partitions "
          f"as traced in {NETLIST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
