import argparse
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

failures = []
def check(condition, message):
    if not condition:
        failures.append(message)
    return condition

# SETTINGS
# Tcl evaluates the settings file, so derived values read as the flow reads them.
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
def number(name):
    return float(settings[name])

# LEF
masters = {}
master = None
for path in args.lef:
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"size": None, "outputs": set(), "class": None}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and master["class"] is None:
            master["class"] = words[1]
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            master["outputs"].add(pin)

# DEF
text = open(args.def_file).read().replace("\\", "")
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [(int(x), int(y), int(x) + int(count) * int(step), int(y)) for x, y, count, step in
        re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
check(rows, "outline: no rows")
def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []

components = {}
for item in section("COMPONENTS"):
    match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
    if match:
        name, cell, x, y, orient = match.groups()
        components[name] = (cell, int(x) / dbu, int(y) / dbu, orient)
    else:
        check(False, f"component not placed: {item.split()[1]}")

pins = {}
for item in section("PINS"):
    name = item.split()[1]
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
    special = "+ SPECIAL" in item
    if layer and place:
        pins[name] = (layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu, special)
    elif not special:
        check(False, f"pin not placed: {name}")

def layer_index(layer):
    return int(layer[3:]) if layer.startswith("met") else 0

nets = {}
for item in section("NETS"):
    name = item.split()[1]
    nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
        check(layer_index(layer) <= 4, f"routing layers: net {name} uses {layer}")
# Supply wires by layer; via stacks and their fill patches on met2 and met3 are not wires.
special_layers = {layer for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (met\d) (\d+) \+ SHAPE (\w+)", "\n".join(section("SPECIALNETS")))
                  if int(width) > 0 and shape in ("STRIPE", "FOLLOWPIN", "RING", "COREWIRE")}

def box(name):
    cell, x, y, orient = components[name]
    width, height = masters[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return tuple(round(value, 4) for value in (x, y, x + width, y + height))

# OUTLINE AND UTILIZATION
row_height = min(abs(a[1] - b[1]) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if a[1] != b[1])
core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
        max(row[2] for row in rows) / dbu, (max(row[1] for row in rows) + row_height) / dbu)
core_area = (core[2] - core[0]) * (core[3] - core[1])
die_width, die_height = die[2] - die[0], die[3] - die[1]
check(abs(die_width / die_height - number("core_aspect")) <= number("aspect_tolerance") * number("core_aspect"),
      f"outline: die aspect {die_width / die_height:.3f}, wanted {number('core_aspect')}")
for margin_ew, margin_ns in ((core[0] - die[0], core[1] - die[1]), (die[2] - core[2], die[3] - core[3])):
    check(abs(margin_ew - 3.5 * margin_ns) < 0.5, f"outline: east-west margin {margin_ew:.2f} is not 3.5 times {margin_ns:.2f}")

macros = [name for name, (cell, *_rest) in components.items() if masters.get(cell, {}).get("class") == "BLOCK"]
used = 0.0
for name, (cell, *_rest) in components.items():
    if cell not in masters:
        check(False, f"cell {cell} of {name} has no LEF")
        continue
    width, height = masters[cell]["size"]
    used += width * height
utilization = used / core_area
check(utilization <= number("utilization_ceiling"), f"utilization {100 * utilization:.1f}% over {100 * number('utilization_ceiling'):.0f}%")

# MACROS
orient_names = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
row_plan = settings["macro_row"].split()
planned = list(zip(row_plan[0::2], row_plan[1::2]))
placed = sorted(macros, key=lambda name: components[name][1])
check(len(placed) == len(planned), f"macros: {len(placed)} placed, {len(planned)} planned")
for (wrapper, orient), name in zip(planned, placed):
    check(name.startswith(wrapper + "."), f"macro order: {name} stands where {wrapper} belongs")
    check(components[name][3] == orient_names[orient], f"macro {name}: orientation {components[name][3]}, wanted {orient_names[orient]}")
    x0, y0, x1, y1 = box(name)
    check(all(round(v * 1000) % 5 == 0 for v in (x0, y0)), f"macro {name}: off the 0.005 um grid")
    check(abs(y0 - core[1] - number("south_channel")) <= number("south_channel_tolerance"),
          f"macro {name}: south edge {y0 - core[1]:.1f} um above the core, wanted {number('south_channel')}")
    check(core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3], f"macro {name}: outside the core")
edges = [core[0]] + [coordinate for name in placed for coordinate in (box(name)[0], box(name)[2])] + [core[2]]
for index in range(0, len(edges), 2):
    check(edges[index + 1] - edges[index] >= number("channel_min") - 0.01,
          f"channel {index // 2}: {edges[index + 1] - edges[index]:.1f} um, under {number('channel_min')}")

# KEEP-OUTS
halo = number("macro_halo")
keepouts = [(round(x0 - halo, 4), round(y0 - halo, 4), round(x1 + halo, 4), round(y1 + halo, 4), name)
            for name in macros for x0, y0, x1, y1 in [box(name)]]
for index, first in enumerate(placed):
    for second in placed[index + 1:]:
        a, b = box(first), box(second)
        check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1], f"macros {first} and {second} overlap")
intruders = 0
for name, (cell, x, y, orient) in components.items():
    if name in macros:
        continue
    x0, y0, x1, y1 = box(name)
    for kx0, ky0, kx1, ky1, macro in keepouts:
        if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
            intruders += 1
            if intruders <= 5:
                check(False, f"keep-out: {name} inside the halo of {macro}")
check(intruders <= 5, f"keep-out: {intruders} cells inside macro halos")

# PINS
sides = {"north": (settings["pin_layer_ns"], lambda x, y: abs(y - die[3]) < 1.0),
         "south": (settings["pin_layer_ns"], lambda x, y: abs(y - die[1]) < 1.0),
         "west": (settings["pin_layer_ew"], lambda x, y: abs(x - die[0]) < 1.0),
         "east": (settings["pin_layer_ew"], lambda x, y: abs(x - die[2]) < 1.0)}
groups = {"clock_pins": "north", "host_pins": "north", "formatter_pins": "south", "servo_pins": "west",
          "register_pins": "east", "test_pins": "east"}
signal_pins = {name: pin for name, pin in pins.items() if not pin[3]}
covered = set()
for group, side in groups.items():
    layer, on_edge = sides[side]
    for pattern in settings[group].split():
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in signal_pins if regex.match(name)]
        check(found, f"pins: {pattern} matches no pin")
        for name in found:
            covered.add(name)
            pin_layer, x, y, _ = signal_pins[name]
            check(pin_layer == layer, f"pin {name}: on {pin_layer}, wanted {layer}")
            check(on_edge(x, y), f"pin {name}: not on the {side} edge")
check(covered == set(signal_pins), f"pins without a side: {sorted(set(signal_pins) - covered)[:5]}")
middle = (die[0] + die[2]) / 2
for name in settings["clock_pins"].split():
    if name in signal_pins:
        check(abs(signal_pins[name][1] - middle) <= number("clock_pin_tolerance"), f"pin {name}: {signal_pins[name][1] - middle:+.1f} um from the middle")
for name, (layer, *_rest) in signal_pins.items():
    check(layer_index(layer) <= 4, f"routing layers: pin {name} on {layer}")

# ROUTING LAYERS
check(settings["signal_layers"] == "met1-met4", f"routing layers: signals on {settings['signal_layers']}")
check(special_layers <= set(settings["supply_layers"].split()), f"routing layers: supply wires on {sorted(special_layers)}")

# SCAN CHAINS
driver = {}
loads = defaultdict(list)
net_of = {}
for net, connections in nets.items():
    for inst, pin in connections:
        net_of[(inst, pin)] = net
        if inst == "PIN":
            continue
        cell = components.get(inst, ("",))[0]
        if pin in masters.get(cell, {}).get("outputs", ()):
            driver[net] = (inst, pin)
        else:
            loads[net].append((inst, pin))
port_of = defaultdict(list)
for net, connections in nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            port_of[net].append(pin)
buffer_cell = re.compile(r"__(buf|clkbuf)_\d+$")

# A chain's end reaches its scan output through an AND gate with scan_en.
def scan_gate(inst, pin):
    return (re.search(r"__and2_\d+$", components[inst][0]) is not None and pin == "A"
            and (inst, "X") in net_of and source(net_of.get((inst, "B"), "")) == "scan_en")

# Loads of a net, and the ports it reaches, looking through buffers that placement added.
def reach(net):
    found, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports.extend(port_of.get(current, []))
        for inst, pin in loads.get(current, []):
            if buffer_cell.search(components[inst][0]) and (inst, "X") in net_of:
                pending.append(net_of[(inst, "X")])
            elif scan_gate(inst, pin):
                pending.append(net_of[(inst, "X")])
            else:
                found.append((inst, pin))
    return found, ports

def source(net, seen=()):
    if port_of.get(net) and net not in driver:
        return port_of[net][0]
    if net not in driver or net in seen:
        return None
    inst, _ = driver[net]
    for pin in ("A", "CLK"):
        upstream = net_of.get((inst, pin))
        if upstream:
            return source(upstream, seen + (net,))
    return None

flops = [name for name, (cell, *_rest) in components.items() if (name, "SCD") in net_of or re.search(r"__s?e?df", cell)]
clock = {name: source(net_of.get((name, "CLK"), "")) for name in flops}
chains = []
scan_ins = sorted((name for name in pins if name.startswith("scan_in")), key=lambda n: int(re.search(r"\d+", n).group()))
for port in scan_ins:
    net = next((n for n, ports in port_of.items() if port in ports), None)
    chain, end = [], ""
    while net is not None:
        found, ports = reach(net)
        following = [inst for inst, pin in found if pin == "SCD"]
        end = next((p for p in ports if p.startswith("scan_out")), "")
        if len(following) != 1:
            break
        inst = following[0]
        if inst in chain:
            check(False, f"scan: loop at {inst}")
            break
        chain.append(inst)
        net = net_of.get((inst, "Q"))
    chains.append((port, chain, end))
check(len([c for c in chains if c[1]]) == number("scan_chains"), f"scan: {len([c for c in chains if c[1]])} chains, wanted {number('scan_chains'):.0f}")
in_chain = set()
for port, chain, end in chains:
    if not chain:
        continue
    in_chain.update(chain)
    domains = {clock[inst] for inst in chain}
    check(len(domains) == 1, f"scan {port}: clocks {sorted(map(str, domains))} in one chain")
    check(end.startswith("scan_out") and re.search(r"\d+", end).group() == re.search(r"\d+", port).group(),
          f"scan {port}: ends at {end or 'nothing'}")
    last = chain[-1]
    d_net = net_of.get((last, "D"))
    if d_net in driver and driver[d_net][0] in clock:
        check(clock[driver[d_net][0]] == clock[last], f"scan {port}: ends on the synchronizer stage {last}")
    print(f"scan {port}: {len(chain)} flops on {clock[chain[0]]}, out at {end}")
check(in_chain == set(flops), f"scan: {len(set(flops) - in_chain)} flops in no chain")
for inst in flops:
    enable = net_of.get((inst, "SCE"))
    check(enable is not None and source(enable) == "scan_en", f"scan: {inst} enable not from scan_en")
    if len(failures) > 40:
        break
# Clock gates, those of the RTL and those that synthesis adds, open in shift by scan_en.
gates = [name for name, (cell, *_rest) in components.items() if re.search(r"__sdlclkp_\d+$", cell)]
for inst in gates:
    enable = net_of.get((inst, "SCE"))
    check(enable is not None and source(enable) == "scan_en", f"scan: clock gate {inst} test enable not from scan_en")
print(f"scan: {len(gates)} clock gates with their test enable on scan_en")

print(f"outline: die {die_width:.2f} x {die_height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {100 * utilization:.1f}%")
print(f"macros: {' '.join(name.split('.')[0] + '/' + components[name][3] for name in placed)}")
if failures:
    for message in failures[:40]:
        print("FAIL", message)
    print(f"floorplan check: {len(failures)} failed")
    sys.exit(1)
print("floorplan check: passed")
