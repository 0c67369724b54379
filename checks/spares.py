#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chain_file import read_chains

# A spare is placed at its site and then legalized, which moves its cells by up to about 10 um.
POSITION_TOLERANCE = 20.0   # um, Manhattan, from the planned point to each cell's centre
MESSAGES_PER_GROUP = 25
PORT_CLOCK = "reg_clk"
PORT_ROLE = "portflop"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "BLOCKAGES", "FILLS",
                    "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
SIMPLE_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                     "HISTORY", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}

# Repair buffers and inverters of the sky130_fd_sc_hd library, which a scan, clock or scan enable
# path may pass through.
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SETTINGS
# Tcl evaluates the settings file, so derived values read as the flow reads them.
def read_settings(path, names):
    if not os.path.isfile(path):
        raise InputError(f"no settings file {path}")
    script = "source " + path + """
foreach name [lsort [info globals]] {
    if {[array exists $name]} continue
    puts "$name\t[string map {"\n" " "} [set $name]]"
}
"""
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise InputError(f"{path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in names if name not in settings]
    if missing:
        raise InputError(f"{path}: no {' '.join(missing)}")
    return settings


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path, encoding="ascii", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                    name, pin = words[1], None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master["pins"][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    master["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        master = pin = None
    blocks = [name for name, master in masters.items() if master["class"].startswith("BLOCK")]
    if not blocks:
        raise InputError(f"no BLOCK master in {' '.join(paths)}")
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"master {name} has no SIZE")
    return masters


# DEF
# Only the units, components, pins and the connections of the signal nets are read. The wiring of
# each net is passed over line by line, which keeps the routed file cheap to read.
def read_layout(path, masters):
    layout = {"units": None, "components": {}, "ports": {}, "nets": {}, "net_of": {}, "notes": []}
    sections = set()
    number = 0
    ended = False

    def fail(message):
        raise InputError(f"{path}:{number}: {message}")

    def statements(lines, section):
        nonlocal number
        words = []
        for line in lines:
            number += 1
            text = line.strip()
            if not words and text == "END " + section:
                return
            if not text or text.startswith("#"):
                continue
            words.extend(text.split())
            if words[-1] == ";":
                yield words[:-1]
                words = []
        fail(f"file ends inside {section}")

    with open(path, encoding="ascii") as lines:
        for line in lines:
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END":
                if words[1:] != ["DESIGN"]:
                    fail(f"unexpected {line.strip()!r}")
                ended = True
                break
            if keyword in SIMPLE_STATEMENTS:
                if words[-1] != ";":
                    fail(f"{keyword} statement not closed on its line")
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                        fail(f"bad UNITS statement {line.strip()!r}")
                    layout["units"] = float(words[3])
                continue
            if keyword in SKIPPED_SECTIONS:
                sections.add(keyword)
                for line in lines:
                    number += 1
                    if line.strip() == "END " + keyword:
                        break
                else:
                    fail(f"file ends inside {keyword}")
                continue
            if keyword not in ("COMPONENTS", "PINS", "NETS") or len(words) != 3 or not words[1].isdigit():
                fail(f"unknown statement {line.strip()[:60]!r}")
            sections.add(keyword)
            declared, seen = int(words[1]), 0

            if keyword == "COMPONENTS":
                for item in statements(lines, keyword):
                    seen += 1
                    if len(item) < 3 or item[0] != "-":
                        fail(f"bad component {' '.join(item[:4])!r}")
                    name, master = plain(item[1]), item[2]
                    if master not in masters:
                        fail(f"component {name}: master {master} is in no LEF given")
                    status, location, orient = None, None, None
                    for index in range(len(item) - 1):
                        if item[index] == "+" and item[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                            status = item[index + 1]
                            if status != "UNPLACED":
                                place = item[index + 2:index + 6]
                                if len(place) != 4 or place[0] != "(" or place[3] != ")" or index + 6 >= len(item) \
                                        or item[index + 6] not in ORIENTS:
                                    fail(f"component {name}: bad placement")
                                location = (int(place[1]), int(place[2]))
                                orient = item[index + 6]
                    layout["components"][name] = (master, status, location, orient)

            elif keyword == "PINS":
                for item in statements(lines, keyword):
                    seen += 1
                    if len(item) < 2 or item[0] != "-":
                        fail(f"bad pin {' '.join(item[:4])!r}")
                    direction = None
                    for index in range(len(item) - 2):
                        if item[index] == "+" and item[index + 1] == "DIRECTION":
                            direction = item[index + 2]
                    if direction is None:
                        fail(f"pin {item[1]} has no DIRECTION")
                    layout["ports"][plain(item[1])] = direction

            else:
                inside = connecting = False
                name = None
                for line in lines:
                    number += 1
                    text = line.strip()
                    if not inside:
                        if text == "END NETS":
                            break
                        words = text.split()
                        if len(words) < 2 or words[0] != "-":
                            fail(f"bad net statement {text[:60]!r}")
                        name = plain(words[1])
                        if name in layout["nets"]:
                            fail(f"net {name} twice")
                        layout["nets"][name] = []
                        seen += 1
                        inside = connecting = True
                        index = 2
                    elif connecting:
                        words = text.split()
                        index = 0
                    if connecting:
                        while index < len(words):
                            if words[index] in ("+", ";"):
                                connecting = False
                                break
                            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                                fail(f"net {name}: unparsed connection {' '.join(words[index:index + 4])!r}")
                            pin = (plain(words[index + 1]), words[index + 2])
                            layout["nets"][name].append(pin)
                            layout["net_of"][pin] = name
                            index += 4
                    if text == ";" or text.endswith(" ;"):
                        inside = connecting = False
                else:
                    fail("file ends inside NETS")
            if seen != declared:
                # Every item up to the END line has been read, so a count that disagrees is only noted.
                layout["notes"].append(f"NOTE {keyword} declares {declared} items and holds {seen}")
    if not ended:
        raise InputError(f"{path}: file ends without END DESIGN")
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in sections:
            raise InputError(f"{path}: no {required} section")
    if not layout["units"]:
        raise InputError(f"{path}: no UNITS")
    return layout


# PLAN AND NETLIST
def read_plan(path, prefix):
    reach = None
    clusters = {}
    port_flop = None
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "reach" and reach is None:
                reach = float(words[1])
            elif len(words) == 4 and words[0] == "cluster" and re.fullmatch(re.escape(prefix) + r"\d+", words[1]) \
                    and words[1] not in clusters:
                clusters[words[1]] = (float(words[2]), float(words[3]))
            elif len(words) == 4 and words[0] == "port_flop" and port_flop is None \
                    and re.fullmatch(re.escape(prefix) + r"\d+_" + PORT_ROLE, words[1]):
                port_flop = (words[1], float(words[2]), float(words[3]))
            else:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if reach is None or not clusters:
        raise InputError(f"{path}: no reach or no cluster")
    return reach, clusters, port_flop


# A metal-only change's plan: each line joins a pin to a net, and each used flop holds a register.
def read_used(path):
    used = {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "connect":
                used[(words[1], words[2])] = words[3]
            elif not (len(words) == 3 and words[0] == "register"):
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not used:
        raise InputError(f"{path}: no connection")
    return used


def read_netlist(path):
    names = []
    instance = re.compile(r"\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\(")
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if not line.lstrip().startswith("sky130_"):
                continue
            match = instance.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed instance {line.strip()[:60]!r}")
            names.append(plain(match.group(2).strip()))
    if not names:
        raise InputError(f"{path}: no cell instances")
    return names


# ROUTE AROUND THE MEMORIES
def crosses(boxes, x0, y0, x1, y1):
    # A horizontal or vertical segment against the interiors of the boxes.
    low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    for left, bottom, right, top in boxes:
        if low_y == high_y:
            if bottom < low_y < top and high_x > left and low_x < right:
                return True
        elif left < low_x < right and high_y > bottom and low_y < top:
            return True
    return False


def blocking(boxes, x, y0, y1):
    # The box that a vertical leg at x crosses first, if any.
    low_y, high_y = min(y0, y1), max(y0, y1)
    crossed = [box for box in boxes if box[0] < x < box[2] and high_y > box[1] and low_y < box[3]]
    return min(crossed, key=lambda box: abs((box[1] if y1 > y0 else box[3]) - y0)) if crossed else None


def route(boxes, cell, cluster):
    (x0, y0), (x1, y1) = cell, cluster
    manhattan = abs(x1 - x0) + abs(y1 - y0)
    if not (crosses(boxes, x0, y0, x1, y0) or crosses(boxes, x1, y0, x1, y1)):
        return manhattan
    if not (crosses(boxes, x0, y0, x0, y1) or crosses(boxes, x0, y1, x1, y1)):
        return manhattan

    # Over the memories through the band, or under them through the south channel. An end that lies
    # under or over a memory first runs along to the nearer side of it.
    low_x, high_x = min(x0, x1), max(x0, x1)
    spanned = [box for box in boxes if box[2] >= low_x and box[0] <= high_x] or boxes
    best = float("inf")
    for y_via in (max(box[3] for box in spanned), min(box[1] for box in spanned)):
        ends = []
        for x, y in ((x0, y0), (x1, y1)):
            box = blocking(boxes, x, y, y_via)
            ends.append([x] if box is None else [box[0], box[2]])
        for side0 in ends[0]:
            for side1 in ends[1]:
                if crosses(boxes, side0, y_via, side1, y_via):
                    continue
                length = abs(x0 - side0) + abs(side0 - side1) + abs(side1 - x1) + abs(y0 - y_via) + abs(y1 - y_via)
                best = min(best, length)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="finished layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and memories")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True, help="planned clusters, reports/spare_plan.txt")
    parser.add_argument("--chains", required=True, help="chain order, reports/scan_chains.txt")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--used", help="plan of a metal-only change that uses spares, plan.txt of its stage")
    parser.add_argument("--port-flop", metavar="MASTER", help="master of the spare flop on reg_clk by the register port")
    args = parser.parse_args()

    # INPUTS
    wanted = ("spare_prefix", "spare_tie", "spare_cells", "macro_halo", "clock_buffers", "clock_root_buffer",
              "diode_cell") + (("scan_clock_chains",) if args.port_flop else ())
    try:
        settings = read_settings(args.settings, wanted)
        prefix = settings["spare_prefix"]
        masters = read_lef(args.lef)
        reach, plan, port_plan = read_plan(args.plan, prefix)
        chains, problems = read_chains(args.chains)
        if problems:
            raise InputError("; ".join(problems[:5]))
        netlist = read_netlist(args.netlist)
        layout = read_layout(args.layout, masters)
        used = read_used(args.used) if args.used else {}
    except (OSError, InputError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL cannot read {error}")
        print("spare check: failed, input not read")
        return 1
    # Connections to components that the layout does not list are left out, and noted.
    unknown = sorted({inst for net in layout["nets"].values() for inst, _ in net
                      if inst != "PIN" and inst not in layout["components"]})
    if unknown:
        layout["notes"].append(f"NOTE nets connect {len(unknown)} components that are not in COMPONENTS, "
                               f"such as {' '.join(unknown[:3])}")
        for name, net in layout["nets"].items():
            net[:] = [pin for pin in net if pin[0] == "PIN" or pin[0] in layout["components"]]
    for note in layout["notes"]:
        print(note)

    roles = settings["spare_cells"].split()
    roles = dict(zip(roles[0::2], roles[1::2]))
    roles["tie"] = settings["spare_tie"]
    clock_tree = set(settings["clock_buffers"].split()) | {settings["clock_root_buffer"]}
    diode = settings["diode_cell"]
    halo = float(settings["macro_halo"])
    units = layout["units"]
    components, nets, net_of, ports = layout["components"], layout["nets"], layout["net_of"], layout["ports"]

    failures = []
    groups = defaultdict(int)
    def fail(group, message):
        groups[group] += 1
        if groups[group] <= MESSAGES_PER_GROUP:
            failures.append(f"FAIL {group}: {message}")
    broken = set()

    def extent(name):
        master, _, location, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0] / units, location[1] / units
        return x, y, x + width, y + height

    def centre(name):
        x0, y0, x1, y1 = extent(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def pin_info(inst, pin):
        if inst == "PIN":
            return ("OUTPUT" if ports.get(pin) == "INPUT" else "INPUT"), "SIGNAL"
        if inst not in components:
            return "", ""
        return tuple(masters[components[inst][0]]["pins"].get(pin, ("", "")))

    def name_of(connection):
        inst, pin = connection
        return f"port {pin}" if inst == "PIN" else f"{inst} {pin}"

    def drivers(net):
        return [connection for connection in nets.get(net, []) if pin_info(*connection)[0] == "OUTPUT"]

    def loads(net, source):
        return [connection for connection in nets.get(net, []) if connection != source
                and not (connection[0] in components and components[connection[0]][0] == diode)]

    def single_input(inst):
        pins = [pin for pin, (direction, use) in masters[components[inst][0]]["pins"].items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]
        return pins[0] if len(pins) == 1 else None

    # Back from a net through buffers and inverters to the first other driver, with the number of
    # inverters passed.
    def trace_back(net):
        inverted = 0
        for _ in range(200):
            found = drivers(net)
            if len(found) != 1:
                return None, inverted, f"net {net} with {len(found)} drivers"
            inst = found[0][0]
            if inst == "PIN":
                return found[0], inverted, None
            master = components[inst][0]
            through = BUFFER.fullmatch(master) or INVERTER.fullmatch(master)
            source = single_input(inst) if through else None
            if source is None or (inst, source) not in net_of:
                return found[0], inverted, None
            inverted += bool(INVERTER.fullmatch(master))
            net = net_of[(inst, source)]
        return None, inverted, f"more than 200 stages behind net {net}"

    # Forward from a driver through buffers and inverters to the pins and ports at the far end, each
    # with the number of inverters on its way.
    def trace_forward(source):
        ends, stack, seen = [], [(source, 0)], set()
        while stack:
            driver, inverted = stack.pop()
            net = net_of.get(driver)
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in loads(net, driver):
                inst, pin = load
                master = components[inst][0] if inst in components else ""
                if BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
                    outputs = [p for p, (direction, _) in masters[master]["pins"].items() if direction == "OUTPUT"]
                    stack.extend(((inst, output), inverted + bool(INVERTER.fullmatch(master))) for output in outputs)
                else:
                    ends.append((load, inverted))
        return ends

    # USED SPARES
    # Every pin that the change names must be on its planned net, and every net that the change
    # made must reach exactly the pins that the plan puts on it.
    planned_loads = defaultdict(set)
    for (inst, pin), net in used.items():
        planned_loads[net].add((inst, pin))
        if net_of.get((inst, pin)) != net:
            cluster = re.match(re.escape(prefix) + r"\d+", inst)
            fail("used", f"{cluster.group(0) if cluster else inst}: {inst} {pin} is on "
                 f"{net_of.get((inst, pin), 'no net')}, planned {net}")
    for net, pins in planned_loads.items():
        if not net.startswith("metal_"):
            continue
        found = set(nets.get(net, []))
        for extra in sorted(found - pins):
            fail("used", f"net {net} reaches {name_of(extra)}, which the plan does not put on it")
    used_cells = {inst for inst, _ in used if inst.startswith(prefix)}

    # CHAINS
    position = {}
    for chain, (clock, order) in chains.items():
        for index, inst in enumerate(order):
            position[inst] = (chain, clock, index)

    # CORE RESET
    # The driver that most reset pins of the design trace back to is the root of the core reset.
    roots = defaultdict(int)
    for name, (master, _, _, _) in components.items():
        net = net_of.get((name, "RESET_B"))
        if net is None or name.startswith(prefix) or (name, "CLK") not in net_of:
            continue
        found, inverted, _ = trace_back(net)
        if found is not None and not inverted % 2:
            roots[found] += 1
    if not roots:
        raise InputError("no reset pin of the design traces back to a driver")
    core_reset = max(roots, key=roots.get)
    print(f"core reset {name_of(core_reset)}, {roots[core_reset]} reset pins")

    # REGISTER PORT RESET
    # The register port's flops are those clocked from port reg_clk, and its reset root is found as
    # the core's is, over their reset pins alone.
    port_name = port_owner = None
    if args.port_flop:
        if port_plan:
            port_name = port_plan[0]
            port_owner = port_name[:-len(PORT_ROLE) - 1]
        port_flops, port_roots = [], defaultdict(int)
        for name in components:
            net = net_of.get((name, "CLK"))
            if net is None or name.startswith(prefix):
                continue
            found, inverted, _ = trace_back(net)
            if found != ("PIN", PORT_CLOCK) or inverted % 2:
                continue
            port_flops.append(name)
            net = net_of.get((name, "RESET_B"))
            found, inverted, _ = trace_back(net) if net else (None, 0, None)
            if found is not None and not inverted % 2:
                port_roots[found] += 1
        if not port_roots:
            raise InputError(f"no reset pin of a {PORT_CLOCK} flop traces back to a driver")
        port_reset = max(port_roots, key=port_roots.get)
        print(f"register port reset {name_of(port_reset)}, {port_roots[port_reset]} reset pins of "
              f"{len(port_flops)} {PORT_CLOCK} flops")

    # A spare flop sits in a chain of its clock, with SCD from the flop before it and Q reaching only
    # the next one, and its clock comes from a clock tree buffer.
    def check_flop(flop, clock_port, problem):
        if flop not in position:
            problem("scan", f"{flop} is in no scan chain")
            return
        chain, clock, index = position[flop]
        order = chains[chain][1]
        if clock != clock_port:
            problem("scan", f"{flop} is in chain {chain} on {clock}, not on {clock_port}")

        expected = ("PIN", f"scan_in[{chain}]") if index == 0 else (order[index - 1], "Q")
        net = net_of.get((flop, "SCD"))
        found, inverted, error = trace_back(net) if net else (None, 0, "SCD on no net")
        if found != expected:
            problem("scan", f"{flop} SCD is driven by {name_of(found) if found else error}, "
                    f"not {name_of(expected)} before it in chain {chain}")
        elif inverted % 2:
            problem("scan", f"{flop} SCD passes through {inverted} inverters from {name_of(expected)}")

        following = (f"scan_out_gate_{chain}", "A") if index == len(order) - 1 else (order[index + 1], "SCD")
        ends = trace_forward((flop, "Q"))
        q_net = net_of.get((flop, "Q"))
        for (inst, pin), inverted in ends:
            scan_load = (pin == "SCD" and inst in position) or (pin == "A" and re.fullmatch(r"scan_out_gate_\d+", inst))
            if used.get((inst, pin)) == q_net:
                continue
            if inst == "PIN" or not scan_load:
                problem("output", f"spare output {flop} Q reaches {name_of((inst, pin))}")
            elif inverted % 2:
                problem("scan", f"{flop} Q reaches {name_of((inst, pin))} through {inverted} inverters")
        if following not in [end for end, _ in ends]:
            problem("scan", f"{flop} Q does not reach {name_of(following)} after it in chain {chain}")

        net = net_of.get((flop, "SCE"))
        found, inverted, error = trace_back(net) if net else (None, 0, "SCE on no net")
        if found != ("PIN", "scan_en"):
            problem("scan", f"{flop} SCE traces back to {name_of(found) if found else error}, not port scan_en")
        elif inverted % 2:
            problem("scan", f"{flop} SCE passes through {inverted} inverters from port scan_en")

        net = net_of.get((flop, "CLK"))
        leaf = drivers(net) if net else []
        if len(leaf) != 1 or leaf[0][0] == "PIN" or components[leaf[0][0]][0] not in clock_tree:
            problem("clock", f"{flop} CLK net {net or 'none'} is not driven by a clock tree buffer")
        found, inverted, error = trace_back(net) if net else (None, 0, "CLK on no net")
        if found != ("PIN", clock_port):
            through = f"{name_of(found)} ({components[found[0]][0]})" if found and found[0] != "PIN" else \
                (name_of(found) if found else error)
            problem("clock", f"{flop} CLK traces back to {through}, not port {clock_port}")
        elif inverted % 2:
            problem("clock", f"{flop} CLK passes through {inverted} inverters from port {clock_port}")

    # CLUSTER CELLS
    pattern = re.compile(re.escape(prefix) + r"(\d+)_(\w+)")
    for name in sorted(components):
        match = pattern.fullmatch(name)
        if match and (prefix + match.group(1) not in plan or match.group(2) not in roles) and name != port_name:
            fail("cell", f"{name} ({components[name][0]}) is in no planned cluster")
            broken.add(prefix + match.group(1))

    centres = {}
    for cluster, (plan_x, plan_y) in plan.items():
        def problem(group, message):
            fail(group, f"{cluster}: {message}")
            broken.add(cluster)
        cells = {role: f"{cluster}_{role}" for role in roles}
        present = []
        for role, inst in cells.items():
            if inst not in components:
                problem("cluster", f"{inst} missing")
                continue
            master, status, location, _ = components[inst]
            if master != roles[role]:
                problem("cluster", f"{inst} is {master}, planned {roles[role]}")
                continue
            if status != "FIXED" or location is None:
                problem("place", f"{inst} is {status or 'unplaced'}, not FIXED")
                if location is None:
                    continue
            x, y = centre(inst)
            distance = abs(x - plan_x) + abs(y - plan_y)
            if distance > POSITION_TOLERANCE:
                problem("place", f"{inst} at ({x:.2f} {y:.2f}) is {distance:.1f} um from its planned "
                        f"({plan_x:.2f} {plan_y:.2f}), over {POSITION_TOLERANCE:.0f}")
            present.append((x, y))
        if present:
            centres[cluster] = (sum(x for x, _ in present) / len(present), sum(y for _, y in present) / len(present))

        # TIE NETS
        tie = cells["tie"]
        low, high = f"{cluster}_lo", f"{cluster}_hi"
        for net, pin in ((low, "LO"), (high, "HI")):
            if net_of.get((tie, pin)) != net:
                problem("tie", f"{tie} {pin} is on {net_of.get((tie, pin), 'no net')}, not {net}")
            for load in loads(net, (tie, pin)):
                inst, load_pin = load
                own = (inst in cells.values() or (inst == port_name and cluster == port_owner)) and inst != tie \
                    and pin_info(inst, load_pin)[0] == "INPUT"
                if not own and used.get(load) != net:
                    problem("output", f"spare output {tie} {pin} reaches {name_of(load)}")

        # INPUTS AND OUTPUTS
        for role, inst in cells.items():
            if role == "tie" or inst not in components or components[inst][0] != roles[role]:
                continue
            for pin, (direction, use) in masters[roles[role]]["pins"].items():
                if use not in ("SIGNAL", "CLOCK"):
                    continue
                net = net_of.get((inst, pin))
                if (inst, pin) in used:
                    continue
                if direction == "INPUT":
                    if pin in ("CLK", "SCE", "SCD"):
                        continue
                    if pin == "RESET_B":
                        found, inverted, error = trace_back(net) if net else (None, 0, "RESET_B on no net")
                        if found != core_reset or inverted % 2:
                            problem("input", f"spare input {inst} RESET_B traces back to "
                                    f"{name_of(found) if found else error} through {inverted} inverters, "
                                    f"not to the core reset {name_of(core_reset)}")
                    elif net not in (low, high):
                        problem("input", f"spare input {inst} {pin} is on {net or 'no net'}, not {low} or {high}")
                elif direction == "OUTPUT" and pin != "Q" and net is not None:
                    reached = loads(net, (inst, pin))
                    if reached:
                        problem("output", f"spare output {inst} {pin} drives net {net}: "
                                + ", ".join(name_of(load) for load in reached[:4]))

        # SCAN FLOP
        flop = cells["flop"]
        if flop in components and components[flop][0] == roles["flop"]:
            check_flop(flop, "core_clk", problem)

    # REACH
    boxes = []
    for name, (master, _, location, _) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            if location is None:
                fail("memory", f"{name} is not placed")
                continue
            x0, y0, x1, y1 = extent(name)
            boxes.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    passing = {cluster: centres[cluster] for cluster in plan if cluster not in broken and cluster in centres}

    unit_cells, absent = [], 0
    for name in netlist:
        if name not in components:
            absent += 1
        elif not masters[components[name][0]]["class"].startswith("BLOCK") and components[name][2] is not None \
                and components[name][0] != settings["spare_tie"]:
            unit_cells.append(name)
    if not unit_cells:
        fail("reach", f"no cell of {args.netlist} is in the layout")

    served = defaultdict(int)
    counts, beyond = [], []
    farthest = (-1.0, None, None)
    for name in unit_cells:
        cell = centre(name)
        candidates = sorted((abs(cell[0] - x) + abs(cell[1] - y), cluster) for cluster, (x, y) in passing.items())
        best, nearest, within = float("inf"), None, 0
        for manhattan, cluster in candidates:
            if manhattan > reach and manhattan >= best:
                break
            distance = route(boxes, cell, passing[cluster])
            within += distance <= reach
            if distance < best:
                best, nearest = distance, cluster
        counts.append(within)
        if nearest is not None:
            served[nearest] += 1
        if best > farthest[0]:
            farthest = (best, name, nearest)
        if best > reach:
            beyond.append((best, name, nearest))

    # REGISTER PORT FLOP
    # The port flop's reach is counted as a cluster's is, by route around the memories from its centre
    # to each reg_clk flop's centre, and more than half of the register port's flops must lie within it.
    port_line = None
    if args.port_flop and port_name is None:
        fail("port", f"{args.plan} plans no port flop")
    elif args.port_flop:
        def port_problem(group, message):
            fail(group, f"{port_owner}: {message}")
        _, plan_x, plan_y = port_plan
        master, status, location, _ = components.get(port_name, (None, None, None, None))
        if port_owner not in plan:
            port_problem("port", f"{port_name} belongs to no planned cluster")
        if master is None:
            port_problem("port", f"{port_name} missing")
        elif master != args.port_flop:
            port_problem("port", f"{port_name} is {master}, planned {args.port_flop}")
        else:
            if status != "FIXED" or location is None:
                port_problem("place", f"{port_name} is {status or 'unplaced'}, not FIXED")
            if location is not None:
                x, y = centre(port_name)
                distance = abs(x - plan_x) + abs(y - plan_y)
                if distance > POSITION_TOLERANCE:
                    port_problem("place", f"{port_name} at ({x:.2f} {y:.2f}) is {distance:.1f} um from its planned "
                                 f"({plan_x:.2f} {plan_y:.2f}), over {POSITION_TOLERANCE:.0f}")
                routes = sorted(route(boxes, (x, y), centre(flop)) for flop in port_flops)
                within = sum(distance <= reach for distance in routes)
                port_line = (f"{port_name} plan {plan_x:8.2f} {plan_y:8.2f}   centre {x:8.2f} {y:8.2f}   "
                             f"{within} of {len(routes)} {PORT_CLOCK} flops within {reach:g} um "
                             f"(nearest {routes[0]:.1f} um, farthest {routes[-1]:.1f} um)")
                if 2 * within <= len(routes):
                    port_problem("reach", f"{port_name} has {within} of {len(routes)} {PORT_CLOCK} flops within "
                                 f"{reach:g} um, not more than half")

            low, high = f"{port_owner}_lo", f"{port_owner}_hi"
            for pin, (direction, use) in masters[master]["pins"].items():
                net = net_of.get((port_name, pin))
                if use not in ("SIGNAL", "CLOCK") or (port_name, pin) in used:
                    continue
                if direction == "INPUT" and pin == "RESET_B":
                    found, inverted, error = trace_back(net) if net else (None, 0, "RESET_B on no net")
                    if found != port_reset or inverted % 2:
                        core = " the core reset" if found == core_reset else ""
                        port_problem("input", f"spare input {port_name} RESET_B traces back to{core} "
                                     f"{name_of(found) if found else error} through {inverted} inverters, "
                                     f"not to the register port reset {name_of(port_reset)}")
                elif direction == "INPUT" and pin not in ("CLK", "SCE", "SCD") and net not in (low, high):
                    port_problem("input", f"spare input {port_name} {pin} is on {net or 'no net'}, not {low} or {high}")
                elif direction == "OUTPUT" and pin != "Q" and net is not None and loads(net, (port_name, pin)):
                    port_problem("output", f"spare output {port_name} {pin} drives net {net}")

            check_flop(port_name, PORT_CLOCK, port_problem)
            port_chain = dict(zip(*[iter(settings["scan_clock_chains"].split())] * 2)).get(PORT_CLOCK)
            if port_name in position and str(position[port_name][0]) != port_chain:
                port_problem("scan", f"{port_name} is in chain {position[port_name][0]}, not chain {port_chain} "
                             f"of {PORT_CLOCK}")
            elif port_name in position and port_line:
                chain, _, index = position[port_name]
                port_line += f", chain {chain} place {index + 1} of {len(chains[chain][1])}"

    # REPORT
    for cluster, (plan_x, plan_y) in plan.items():
        at = "centre {:8.2f} {:8.2f}".format(*centres[cluster]) if cluster in centres else "no cells"
        serves = f"nearest to {served[cluster]:5d} unit cells" if cluster in passing else "failed, serves none"
        print(f"{cluster:10s} plan {plan_x:8.2f} {plan_y:8.2f}   {at}   {serves}")
    if port_line:
        print(port_line)
    print(f"{len(unit_cells)} unit cells of the netlist in the layout, {absent} netlist cells not in it")
    if farthest[1] is not None:
        distance, name, cluster = farthest
        print(f"largest route to a spare cluster {distance:.1f} um, from {name} to {cluster or 'none'}")
        print(f"the median unit cell has {statistics.median(counts):g} clusters within {reach:g} um "
              f"(fewest {min(counts)}, most {max(counts)}); {counts.count(1)} cells have only one")
    if beyond:
        beyond.sort(reverse=True)
        listed = ", ".join(f"{name} {distance:.0f} um" for distance, name, _ in beyond[:10])
        fail("reach", f"{len(beyond)} unit cells beyond {reach:g} um of a passing cluster, farthest first: {listed}")

    for line in failures:
        print(line)
    total = sum(groups.values())
    if total:
        summary = ", ".join(f"{count} {group}" for group, count in sorted(groups.items()))
        print(f"spare check: failed, {total} problems ({summary})")
        return 1
    if used:
        clusters = sorted({re.match(re.escape(prefix) + r"\d+", inst).group(0) for inst in used_cells})
        print(f"used as planned: {len(used_cells)} spare cells in {' '.join(clusters)}, {len(used)} connections")
    port = f", port flop {port_name} on {PORT_CLOCK}" if args.port_flop else ""
    print(f"spare check: passed, {len(plan)} clusters{port}, {len(unit_cells)} unit cells within {reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
