import re
import sys

lef, target = sys.argv[1], sys.argv[2]
copies = sys.argv[3:]

# SIGNAL PINS OF THE BLOCK
pins = []
macro = None
current = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["PIN"]:
        current, direction, use = words[1], None, "SIGNAL"
    elif words[:1] == ["DIRECTION"]:
        direction = words[1]
    elif words[:1] == ["USE"]:
        use = words[1].rstrip(";")
    elif words == ["END", current]:
        if use == "SIGNAL":
            pins.append((current, direction))
        current = None
if macro is None or not pins:
    sys.exit(f"FAIL trial: no macro or no signal pins in {lef}")

# PORTS
# One top port per block pin and copy, named after the copy and the pin.
ports = []
for copy in copies:
    for name, direction in pins:
        keyword = {"INPUT": "input", "OUTPUT": "output"}.get(direction)
        if keyword is None:
            sys.exit(f"FAIL trial: pin {name} has direction {direction}")
        port = copy + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name).rstrip("_")
        ports.append((copy, name, keyword, port))
if len({port for _, _, _, port in ports}) != len(ports):
    sys.exit("FAIL trial: port names collide")

with open(target, "w") as stream:
    stream.write(f"// Written by trial/netlist.py from the pins of {macro} in {lef}\n")
    stream.write("module trial_top (\n")
    stream.write(",\n".join(f"    {port}" for _, _, _, port in ports) + "\n);\n")
    for _, _, keyword, port in ports:
        stream.write(f"  {keyword} {port};\n")
    for copy in copies:
        # OpenROAD groups bracketed LEF pins into buses, highest bit first,
        # so a bus is connected as one concatenation in that order.
        buses = {}
        for owner, name, _, port in ports:
            if owner == copy:
                match = re.fullmatch(r"(.+)\[(\d+)\]", name)
                base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
                buses.setdefault(base, []).append((bit, port))
        connections = []
        for base, bits in buses.items():
            if bits[0][0] is None:
                connections.append(f"    .{base}({bits[0][1]})")
            else:
                if sorted(bit for bit, _ in bits) != list(range(len(bits))):
                    sys.exit(f"FAIL trial: bus {base} is not contiguous from bit 0")
                ordered = ", ".join(port for _, port in sorted(bits, reverse=True))
                connections.append(f"    .{base}({{{ordered}}})")
        stream.write(f"\n  {macro} {copy} (\n" + ",\n".join(connections) + "\n  );\n")
    stream.write("endmodule\n")
print(f"netlist: {len(pins)} signal pins of {macro}, {len(ports)} ports for {len(copies)} copies")
