#!/usr/bin/env python3
import argparse
import filecmp
import mmap
import os
import re
import subprocess
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--constraints", required=True)
parser.add_argument("--func", help="the functional constraints, where they are not func.sdc of --constraints")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--lef", help="abstract to check in place of the one in the hand-off folder")
args = parser.parse_args()

failures = []
def check(condition, message):
    if not condition:
        failures.append(message)
    return condition

def readable(path):
    return check(os.path.isfile(path) and os.path.getsize(path) > 0, f"files: {path} is missing or empty")

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "I": "input", "O": "output", "B": "inout",
              "INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

# SETTINGS
script = "source " + args.settings + """
foreach name [lsort [info globals]] {
    if {[array exists $name]} continue
    puts "$name\t[string map {"\n" " "} [set $name]]"
}
"""
settings = {}
for line in subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines():
    name, _, value = line.partition("\t")
    settings[name] = value
fill_cells = set(settings["fill_cells"].split())
decap_cells = set(settings["decap_cells"].split())
supply_layer = settings["supply_layers"].split()[-1]
edge_layers = {settings["pin_layer_ns"]: ("north", "south"), settings["pin_layer_ew"]: ("east", "west")}
low, high = (int(n) for n in re.fullmatch(r"met(\d+)-met(\d+)", settings["signal_layers"]).groups())
signal_layers = {f"met{n}" for n in range(low, high + 1)}

# DEF DIE
design = die = dbu = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[:1] == ["DIEAREA"] and dbu:
            points = [int(v) for v in re.findall(r"-?\d+", line)]
            xs, ys = points[0::2], points[1::2]
            die = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
            break
if not check(design and die, f"def: no DESIGN, UNITS or DIEAREA in {args.def_file}"):
    design, die = "", (0, 0, 0, 0)
width, height = die[2] - die[0], die[3] - die[1]

# NETLISTS
def module_ports(path):
    """The first module's name and each port bit with its direction."""
    ports = {}
    name = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                match = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if match:
                    name = match.group(1)
                continue
            match = declaration.match(line)
            if match:
                direction, first, last, names = match.groups()
                for base in names.replace(",", " ").split():
                    if first is None:
                        ports[base] = direction
                    else:
                        step = 1 if int(last) >= int(first) else -1
                        for bit in range(int(first), int(last) + step, step):
                            ports[f"{base}[{bit}]"] = direction
            elif ports and re.match(r"^\s*(wire|assign|endmodule|\w+\s+\S+\s*\()", line):
                break
    return name, ports

def instance_counts(path):
    counts = Counter()
    instance = re.compile(r"^ ([A-Za-z_][\w$]*) +(?:\\\S+|[A-Za-z_][\w$.\[\]]*) *\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                counts[match.group(1)] += 1
    return counts

top, ports = module_ports(args.netlist)
check(top == design, f"netlist: top module {top} against DEF design {design}")
check(ports, f"netlist: no ports in {args.netlist}")
top = top or design
layout_cells = instance_counts(args.netlist)
kept_cells = Counter({master: count for master, count in layout_cells.items() if master not in fill_cells})
print(f"netlist: {top}, {len(ports)} port bits, {sum(kept_cells.values())} cells without "
      f"{sum(layout_cells.values()) - sum(kept_cells.values())} fill cells")

# ABSTRACT
lef_path = args.lef or os.path.join(args.handoff, f"{top}.lef")
macros = {}
if readable(lef_path):
    macro = pin = layer = None
    in_port = in_obs = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = macros[words[1]] = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": set()}
            elif macro is None:
                continue
            elif key == "END" and len(words) == 1:
                in_port = in_obs = False
            elif key == "END" and pin is not None and words[1] == pin["name"]:
                pin = None
            elif key == "END":
                macro = None
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = macro["pins"][words[1]] = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "PORT":
                in_port = True
            elif key == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].add(layer)
            elif key == "RECT" and in_port and pin is not None:
                pin["shapes"].append((layer, *(float(v) for v in words[-4:])))
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = DIRECTIONS.get(words[1])
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]

if check(list(macros) == [top], f"lef: macros {sorted(macros)}, wanted only {top}") and macros:
    macro = macros[top]
    check(macro["class"] == "BLOCK", f"lef: class {macro['class']}, wanted BLOCK")
    size = macro["size"] or (0, 0)
    check(abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
          f"lef: size {size[0]} by {size[1]}, DEF die {width} by {height}")
    check(macro["origin"] == (-die[0], -die[1]), f"lef: origin {macro['origin']} against the die's corner {die[:2]}")
    pins = macro["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        check(False, f"lef: port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        check(False, f"lef: pin {name} is no port of the netlist")
    for name, pin in sorted(signal_pins.items()):
        if name in ports:
            check(pin["direction"] == ports[name], f"lef: pin {name} is {pin['direction']}, the port {ports[name]}")
        check(pin["shapes"], f"lef: pin {name} has no shape")
        layers = {shape[0] for shape in pin["shapes"]}
        if not check(layers <= set(edge_layers), f"lef: pin {name} on {' '.join(sorted(layers))}"):
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            edges = {"north": y2 >= height - 0.001, "south": y1 <= 0.001, "east": x2 >= width - 0.001, "west": x1 <= 0.001}
            if not check(any(edges[edge] for edge in edge_layers[layer]),
                         f"lef: pin {name} on {layer} does not reach the {' or '.join(edge_layers[layer])} edge"):
                break
    uses = sorted(pin["use"] for pin in supply_pins.values())
    check(uses == ["GROUND", "POWER"], f"lef: supply pins {sorted(supply_pins)} with uses {uses}, wanted one power and one ground")
    for name, pin in sorted(supply_pins.items()):
        layers = {shape[0] for shape in pin["shapes"]}
        check(layers == {supply_layer}, f"lef: supply pin {name} on {sorted(layers)}, wanted {supply_layer}")
    check(signal_layers <= macro["obs"], f"lef: obstructions on {sorted(macro['obs'])}, missing {sorted(signal_layers - macro['obs'])}")
    print(f"lef: {top} {size[0]} by {size[1]} um, {len(signal_pins)} signal pins, supply pins {' '.join(sorted(supply_pins))}, "
          f"obstructions on {len(macro['obs'])} layers")
else:
    supply_pins = {}

for name, power in (("v", False), ("pg.v", True)):
    path = os.path.join(args.handoff, f"{top}.{name}")
    if not readable(path):
        continue
    module, handed = module_ports(path)
    wanted = dict(ports)
    if power:
        wanted.update({supply: "inout" for supply in supply_pins})
    check(module == top, f"{name}: module {module}, wanted {top}")
    for bit in sorted(set(wanted) | set(handed)):
        check(wanted.get(bit) == handed.get(bit), f"{name}: port {bit} is {handed.get(bit)}, wanted {wanted.get(bit)}")
    # Only the supply-pin netlist carries the decap, for LVS.
    cells = instance_counts(path)
    wanted_cells = kept_cells if power else Counter({master: count for master, count in kept_cells.items() if master not in decap_cells})
    for master in sorted(set(cells) | set(wanted_cells)):
        check(cells[master] == wanted_cells[master], f"{name}: {cells[master]} {master}, the layout {wanted_cells[master]} without fill")
    print(f"{name}: {len(handed)} port bits, {sum(cells.values())} cells")

# TIMING MODELS
def liberty_groups(path):
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0
    def group(kind, names):
        nonlocal position
        node = {"kind": kind, "names": names, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                end = tokens.index(";", position)
                node["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(token, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                else:
                    raise ValueError(f"unexpected '{tokens[position] if position < len(tokens) else 'end'}' after {token}")
            else:
                raise ValueError(f"unexpected '{token}'")
        if kind != "file":
            raise ValueError(f"group {kind} not closed")
        return node
    return group("file", [])

def model_pins(cell):
    """Each pin's attributes, a bus's included, and whether it has a timing arc."""
    pins = {}
    timed = set()
    for item in cell["groups"]:
        bits = [item] if item["kind"] == "pin" else item["groups"] if item["kind"] == "bus" else []
        for bit in bits:
            if bit["kind"] != "pin":
                continue
            name = bit["names"][0]
            pins[name] = {**item["attributes"], **bit["attributes"]}
            if any(group["kind"] == "timing" for group in bit["groups"]):
                timed.add(name)
    return pins, timed

conditions = {}
for corner in args.corners:
    path = os.path.join(args.handoff, f"{top}_{corner}.lib")
    if not readable(path):
        continue
    try:
        root = liberty_groups(path)
    except ValueError as error:
        check(False, f"lib {corner}: cannot be read ({error})")
        continue
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if not check(len(libraries) == 1, f"lib {corner}: {len(libraries)} libraries"):
        continue
    library = libraries[0]
    attributes = library["attributes"]
    name = library["names"][0]
    condition = tuple(attributes.get(key) for key in ("nom_process", "nom_voltage", "nom_temperature"))
    check(name not in [other[0] for other in conditions.values()], f"lib {corner}: library name {name} used by another corner")
    check(condition not in [other[1] for other in conditions.values()], f"lib {corner}: conditions {condition} as at another corner")
    conditions[corner] = (name, condition)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if not check([cell["names"][0] for cell in cells] == [top], f"lib {corner}: cells {[cell['names'][0] for cell in cells]}, wanted {top}"):
        continue
    pins, timed = model_pins(cells[0])
    for bit in sorted(set(ports) | set(pins)):
        have = DIRECTIONS.get(pins.get(bit, {}).get("direction"))
        check(have == ports.get(bit), f"lib {corner}: pin {bit} is {have}, the port {ports.get(bit)}")
    for clock in ("core_clk", "reg_clk"):
        check(pins.get(clock, {}).get("clock") == "true", f"lib {corner}: {clock} is not a clock pin")
    supplies = sorted(group["names"][0] for group in cells[0]["groups"] if group["kind"] == "pg_pin")
    check(supplies == sorted(supply_pins), f"lib {corner}: supply pins {supplies}, the abstract {sorted(supply_pins)}")
    untimed = [bit for bit in pins if bit not in timed]
    print(f"lib {corner}: {name}, process {condition[0]}, {condition[1]} V, {condition[2]} C, {len(pins)} pins, "
          f"without arcs: {' '.join(untimed) or 'none'}")

# PARASITICS
def spef_ports(path):
    design = None
    names = {}
    found = {}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE"):
                break
            elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                name = names.get(words[0], words[0]).replace("\\", "")
                found[name] = DIRECTIONS.get(words[1])
    return design, found

for corner in args.corners:
    path = os.path.join(args.handoff, f"{top}_{corner}.spef")
    if not readable(path):
        continue
    spef_design, spef_found = spef_ports(path)
    check(spef_design == top, f"spef {corner}: design {spef_design}, wanted {top}")
    for bit in sorted(set(ports) | set(spef_found)):
        check(spef_found.get(bit) == ports.get(bit), f"spef {corner}: port {bit} is {spef_found.get(bit)}, wanted {ports.get(bit)}")
    print(f"spef {corner}: {len(spef_found)} ports")

# LAYOUT AND CONSTRAINTS
path = os.path.join(args.handoff, f"{top}.gds")
if readable(path):
    with open(path, "rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        name = top.encode() + (b"\0" if len(top) % 2 else b"")
        check(data[:4] == b"\x00\x06\x00\x02", "gds: no GDSII header")
        check(data.find((4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name) >= 0, f"gds: no structure {top}")
    check(filecmp.cmp(path, args.gds, shallow=False), f"gds: differs from {args.gds}")
    print(f"gds: {os.path.getsize(path)} bytes")

# Each mode's constraints stand alone: nothing is sourced, and every port budget of the project's own
# constraints is there, against a clock port.
DELAY = re.compile(r"^(set_input_delay|set_output_delay) .*(-max|-min) .*(\[get_ports .*\]|\$\w+)$")
for name in ("func.sdc", "shift.sdc"):
    path = os.path.join(args.handoff, name)
    if not readable(path):
        continue
    with open(path) as sdc:
        lines = [line.strip() for line in sdc]
    source = args.func if name == "func.sdc" and args.func else os.path.join(args.constraints, name)
    with open(source) as sdc:
        source_lines = [line.strip() for line in sdc]
    wanted = [DELAY.match(line).groups() for line in source_lines if DELAY.match(line)]
    periods = [line for line in source_lines if line.startswith("set core_period ")]
    check(periods and periods[0] in lines, f"sdc: {name} does not keep {periods[0] if periods else 'a core period'} of {source}")
    check(not [line for line in lines if line.startswith("source ")], f"sdc: {name} sources another file")
    check(not [line for line in lines if "at_mean_arrival" in line or "/opt/" in line], f"sdc: {name} names a helper or an installed path")
    delays = [line for line in lines if DELAY.match(line)]
    check(all(" -clock " in line and "-reference_pin" not in line for line in delays), f"sdc: {name} has a port delay without its clock port")
    check([DELAY.match(line).groups() for line in delays] == wanted, f"sdc: {name} has {len(delays)} port delays, the constraints {len(wanted)}")
    check("create_clock -name core_clk" in "\n".join(lines), f"sdc: {name} creates no core_clk")
    print(f"sdc {name}: {len(delays)} port delays")

if failures:
    for message in failures[:40]:
        print("FAIL", message)
    print(f"handoff check: {len(failures)} failed")
    sys.exit(1)
print("handoff check: passed")
