#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
WIDTH = 1024
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_functions(paths):
    functions = {}
    sequential = set()
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                sequential.add(cell)
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?output", line)
            if match and cell and pin:
                outputs[cell].add(pin)
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    return functions, sequential, outputs


def python_expression(expression):
    if expression.strip() in ("0", "1"):
        return "MASK" if expression.strip() == "1" else "0"
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'v["\1"]', text)


# NETLIST AND PLACEMENT
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin.group(1)] = value.lstrip("\\")
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    return instances


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0)
    return places


def register_name(instance):
    return instance.split("$")[0]


# SIMULATION
# Every register output, port and macro output gets the same random word in both netlists, keyed by
# register or pin name, and the combinational cells are evaluated in order. Nets are then compared
# by the words that they carry.
class Simulation:
    def __init__(self, instances, library, seed, sparse, extra=None):
        functions, sequential, outputs = library
        self.instances = instances
        self.seed = seed
        self.sparse = sparse
        self.values = {}
        self.driver = {}
        drivers = {}
        loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
        combinational = []
        for name, (cell, pins) in instances.items():
            if cell in sequential or not functions.get(cell):
                for pin, net in pins.items():
                    if pin == "HI":
                        self.values[net] = MASK
                    elif pin == "LO":
                        self.values[net] = 0
                    elif pin in OUTPUTS or pin.split("[")[0] in outputs.get(cell, ()):
                        self.values[net] = self.word(register_name(name) + "/" + pin)
                if "Q_N" in pins and "Q" in pins:
                    self.values[pins["Q_N"]] = ~self.values[pins["Q"]] & MASK
                continue
            combinational.append(name)
            for pin, net in pins.items():
                if pin in functions[cell]:
                    drivers[net] = name
        for net, value in (extra or {}).items():
            self.values[net] = value
        nets = {net for _, pins in instances.values() for net in pins.values()}
        for net in nets:
            if net not in self.values and net not in drivers:
                self.values[net] = self.word(net)
        waiting = {}
        for name in combinational:
            cell, pins = instances[name]
            missing = [net for pin, net in pins.items() if pin not in functions[cell] and pin not in SUPPLIES
                       and net not in self.values]
            waiting[name] = len(missing)
            for net in missing:
                loads[net].append(name)
        ready = [name for name in combinational if waiting[name] == 0]
        compiled = {}
        while ready:
            name = ready.pop()
            cell, pins = instances[name]
            inputs = {pin: self.values[net] for pin, net in pins.items() if pin not in functions[cell] and pin not in SUPPLIES}
            for pin, expression in functions[cell].items():
                if pin not in pins or pins[pin] in self.values:
                    continue
                code = compiled.get((cell, pin))
                if code is None:
                    code = compiled[(cell, pin)] = compile(python_expression(expression), cell, "eval")
                self.values[pins[pin]] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
                for load in loads.get(pins[pin], []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        left = [name for name in combinational if waiting[name] > 0]
        if left:
            sys.exit(f"FAIL simulation: {len(left)} cells in a loop or undriven, such as {left[0]}")

    def word(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        value = int.from_bytes(hashlib.shake_256(digest).digest(WIDTH // 8), "little")
        for pattern, thin in self.sparse:
            if re.fullmatch(pattern, key):
                for _ in range(thin):
                    value &= int.from_bytes(hashlib.shake_256(digest + b"x" + bytes([_])).digest(WIDTH // 8), "little")
        return value & MASK

    def register(self, name, pin="Q"):
        return self.word(name + "/" + pin)


def invert(value):
    return ~value & MASK


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the drop's finished netlist")
    parser.add_argument("--def", dest="layout", required=True, help="the drop's finished layout")
    parser.add_argument("--spares", required=True, help="the spare plan of the drop's layout")
    parser.add_argument("--target", required=True, help="revision 2's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um of route that a spare drives within its limits")
    parser.add_argument("--slack", required=True, help="setup and hold slack of the register file's input pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_functions(arguments.liberty)
    functions, sequential, outputs = library
    drop = read_netlist(arguments.netlist)
    target = read_netlist(arguments.target)
    places = read_places(arguments.layout)
    # Address bits above 2 are mostly 0, so that the register decodes are exercised.
    sparse = [(r"u_regs\.address\[([3-9]|1[0-5])\]/Q", 5)]
    report = open(arguments.report, "w")
    reach = arguments.reach
    slack = {}
    for line in open(arguments.slack):
        fields = line.split()
        slack[fields[0]] = float(fields[1])
    failures = []

    def say(text):
        print(text)
        report.write(text + "\n")

    # REGISTERS BY NAME
    by_register = {}
    for name, (cell, pins) in drop.items():
        if "Q" in pins:
            by_register[register_name(name)] = name

    def register(name):
        if name not in by_register:
            sys.exit(f"FAIL register {name} not in the drop's netlist")
        return by_register[name]

    before = Simulation(drop, library, 1, sparse)

    def q(name):
        return before.register(name)

    # FUNCTIONS OF THE TAPPED NETS
    address = [q(f"u_regs.address[{bit}]") for bit in range(16)]
    in_low = MASK
    for bit in range(3, 16):
        in_low &= invert(address[bit])

    def low_address(value):
        word = in_low
        for bit in range(3):
            word &= address[bit] if (value >> bit) & 1 else invert(address[bit])
        return word

    write_q = q("u_regs.write_q")
    performing = q("u_regs.performing")
    passes = (32 + arguments.lanes - 1) // arguments.lanes
    pass_bits = 3 if passes > 4 else 2 if passes > 2 else 1
    last_pass = MASK
    for bit in range(pass_bits):
        value = q(f"u_order.minimum_pass[{bit}]")
        last_pass &= value if ((passes - 1) >> bit) & 1 else invert(value)
    publish = q("u_order.minimum_valid") & invert(q("u_servo.valid")) & last_pass
    functions_wanted = {
        "status_read": low_address(1) & invert(write_q),
        "status_clear_n": invert(low_address(1) & write_q & performing),
        "capability_n": invert(low_address(2)),
        "write_n": invert(write_q),
        "publish": publish,
    }
    by_value = defaultdict(list)
    for net, value in before.values.items():
        if net in before.driver:
            by_value[value].append(net)

    def pin_place(instance, pin=None):
        if instance not in places:
            sys.exit(f"FAIL no place for {instance}")
        return places[instance]

    def net_points(net):
        return [pin_place(name) for name, pins in [(n, drop[n][1]) for n in users[net]]]

    users = defaultdict(list)
    for name, (cell, pins) in drop.items():
        for pin, net in pins.items():
            if pin not in SUPPLIES:
                users[net].append(name)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest(nets, point):
        best = None
        for net in nets:
            for place in net_points(net):
                length = distance(place, point)
                if best is None or length < best[0]:
                    best = (length, net)
        return best

    # Setup slack of a net: the least over its loads.
    def net_slack(net):
        values = [slack[f"{name}/{pin}"] for name in users[net] for pin, other in drop[name][1].items()
                  if other == net and pin not in OUTPUTS and f"{name}/{pin}" in slack]
        return min(values) if values else float("inf")

    # Of the nets that carry a function, those within the spare reach are taken by setup slack, so
    # that a leg loads the copy with the most room; with none in reach, the nearest.
    def choose(nets, point):
        near = [(nearest([net], point)[0], net) for net in nets if net and users.get(net)]
        within = [(net_slack(net), -length, net) for length, net in near if length <= reach]
        if within:
            chosen = max(within)[2]
        else:
            chosen = min(near)[1]
        return [length for length, net in near if net == chosen][0], chosen

    # Copies of a register's output through its buffers and inverters, each with its polarity.
    def copies(net, polarity=0, found=None):
        found = found if found is not None else []
        found.append((net, polarity))
        for name in users[net]:
            cell, pins = drop[name]
            kind = re.search(r"__(buf|clkbuf|inv|clkinv)_\d+$", cell)
            if pins.get("A") == net and kind:
                out = pins.get("Y", pins.get("X"))
                copies(out, polarity ^ kind.group(1).endswith("inv"), found)
        return found

    # CLUSTERS
    clusters = {}
    for line in open(arguments.spares):
        fields = line.split()
        if fields and fields[0] == "cluster":
            clusters[fields[1]] = (float(fields[2]), float(fields[3]))
    if not clusters:
        sys.exit("FAIL no clusters in the spare plan")
    taken = defaultdict(set)

    def cluster_for(roles, points, exclude=()):
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for name, place in clusters.items():
            if name in exclude or taken[name] & set(roles):
                continue
            if not all(f"{name}_{role}" in drop for role in roles):
                continue
            cost = sum(distance(place, p) for p in points)
            if best is None or cost < best[0]:
                best = (cost, name)
        if best is None:
            sys.exit(f"FAIL no free cluster with {roles}")
        taken[best[1]] |= set(roles)
        return best[1]

    # THE TAPPED NETS
    def tap(purpose, point):
        candidates = by_value.get(functions_wanted[purpose], [])
        if not candidates:
            failures.append(f"tap {purpose}: no net carries it")
            return None
        length, net = choose(candidates, point)
        say(f"TAP {purpose} {net} of {len(candidates)} nets with its function, {length:.0f} um from {point[0]:.0f} {point[1]:.0f}, setup slack {net_slack(net):.3f} ns")
        return net

    # The root of a net's buffer tree, and the polarity of the net against it.
    def tree_root(net):
        sign = 0
        while net in before.driver:
            name, pin = before.driver[net]
            cell, pins = drop[name]
            kind = re.search(r"__(buf|clkbuf|inv|clkinv)_\d+$", cell)
            if not kind:
                break
            sign ^= kind.group(1).endswith("inv")
            net = pins["A"]
        return net, sign

    def tap_copy(purpose, register_pin_net, polarity, point):
        root, sign = tree_root(register_pin_net)
        candidates = [net for net, own in copies(root) if own ^ sign == polarity]
        length, net = choose(candidates, point)
        say(f"TAP {purpose} {net} of {len(candidates)} copies of {register_pin_net}, {length:.0f} um from {point[0]:.0f} {point[1]:.0f}, setup slack {net_slack(net):.3f} ns")
        return net

    # INJECTION POINTS
    # Each read-data bit whose next state differs from revision 2's is found by simulation of both
    # netlists from equal register states.
    after_target = Simulation(target, library, 1, sparse)
    target_registers = {register_name(name): name for name, (cell, pins) in target.items() if "D" in pins and cell in sequential}
    drop_registers = {register_name(name): name for name, (cell, pins) in drop.items() if "D" in pins and cell in sequential}
    new_registers = sorted(set(target_registers) - set(drop_registers))
    changed = []
    for name in sorted(set(target_registers) & set(drop_registers)):
        if before.values[drop[drop_registers[name]][1]["D"]] != after_target.values[target[target_registers[name]][1]["D"]]:
            changed.append(name)
    say(f"REGISTERS new in revision 2: {' '.join(new_registers)}")
    say(f"REGISTERS whose next state changes: {' '.join(changed)}")
    expected_new = ["u_order.offer_fresh", "u_order.publish_seen", "u_regs.aged_flag"]
    expected_changed = ["u_regs.rdata[16]", "u_regs.rdata[17]", "u_regs.rdata[6]"]
    if new_registers != expected_new or changed != expected_changed:
        sys.exit(f"FAIL the change is not the planned one: new {new_registers}, changed {changed}")

    edits = []

    def connect(instance, pin, net):
        edits.append((instance, pin, net))

    aged = "u_regs.aged_flag"
    rdata6 = register("u_regs.rdata[6]")
    rdata16 = register("u_regs.rdata[16]")
    rdata17 = register("u_regs.rdata[17]")

    # The cone of a register's next state, nearest gates first.
    def cone(net, depth):
        gates = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                source = before.driver.get(item)
                if not source:
                    continue
                cell, pins = drop[source[0]]
                if cell in sequential or source[0] in [g for g in gates]:
                    continue
                gates.append(source[0])
                following += [n for p, n in pins.items() if p not in OUTPUTS and p not in SUPPLIES]
            frontier = following
        return gates

    # AGED FLAG, WITH THE STATUS READ AND BIT 17
    # The flag sits where the STATUS decode, the clear and the capability decode are, and bit 17's
    # read term is found near it.
    anchor_names = [by_value[functions_wanted["status_read"]][0], by_value[functions_wanted["capability_n"]][0]]
    anchors = [pin_place(before.driver[n][0]) for n in anchor_names]
    hub = cluster_for(["flop", "oai", "nand0", "nand1", "inv0", "aoi", "inv1"], anchors)
    hub_place = clusters[hub]
    say(f"CLUSTER {hub} at {hub_place[0]:.0f} {hub_place[1]:.0f}: the AGED flag, its clear and set, the STATUS read term and bit 17 of CAPABILITY")

    status_read = tap("status_read", hub_place)
    status_clear_n = tap("status_clear_n", hub_place)
    capability_n = tap("capability_n", hub_place)
    write_n = tap("write_n", hub_place)
    wdata6_n = tap_copy("wdata6_n", drop[register("u_regs.wdata[6]")][1]["Q"], 1, hub_place)
    flag_q = drop[f"{hub}_flop"][1]["Q"]
    connect(f"{hub}_oai", "A1", status_clear_n)
    connect(f"{hub}_oai", "A2", wdata6_n)
    connect(f"{hub}_oai", "B1", flag_q)
    connect(f"{hub}_oai", "Y", "metal_aged_keep_n")
    connect(f"{hub}_nand0", "A", "metal_aged_keep_n")
    connect(f"{hub}_nand0", "B", "metal_aged_set_n")
    connect(f"{hub}_nand0", "Y", "metal_aged_next")
    connect(f"{hub}_flop", "D", "metal_aged_next")
    connect(f"{hub}_nand1", "A", status_read)
    connect(f"{hub}_nand1", "B", flag_q)
    connect(f"{hub}_nand1", "Y", "metal_status_aged_n")

    # Bit 17: an active-high term of the read value gains capability and not write.
    candidates = []
    for gate in cone(drop[rdata17][1]["D"], 6):
        cell, pins = drop[gate]
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in SUPPLIES:
                continue
            trial = dict(drop)
            trial["metal_trial_inv0"] = ("sky130_fd_sc_hd__inv_2", {"A": capability_n, "Y": "metal_trial_capability"})
            trial["metal_trial_aoi"] = ("sky130_fd_sc_hd__a21oi_2", {"A1": "metal_trial_capability", "A2": write_n, "B1": net, "Y": "metal_trial_n"})
            trial["metal_trial_inv1"] = ("sky130_fd_sc_hd__inv_2", {"A": "metal_trial_n", "Y": "metal_trial"})
            trial[gate] = (cell, dict(pins, **{pin: "metal_trial"}))
            check = Simulation(trial, library, 1, sparse)
            if check.values[drop[rdata17][1]["D"]] == after_target.values[target[target_registers["u_regs.rdata[17]"]][1]["D"]]:
                candidates.append((gate, pin, net))
    if not candidates:
        sys.exit("FAIL bit 17: no read term takes the capability term")
    # The term with the most setup slack takes the two added cells.
    listed = " ".join("%s/%s %.3f" % (g, p, slack.get(g + "/" + p, 0.0)) for g, p, n in candidates)
    say(f"CANDIDATES bit17 {listed}")
    gate17, pin17, net17 = max(candidates, key=lambda item: slack.get(f"{item[0]}/{item[1]}", float("-inf")))

    # Bit 16: the input that brings the capability decode in is tied off.
    tie16 = None
    for gate in cone(drop[rdata16][1]["D"], 16):
        cell, pins = drop[gate]
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in SUPPLIES or net != capability_n and before.values.get(net) != functions_wanted["capability_n"]:
                continue
            for level, tie in ((1, "hi"), (0, "lo")):
                trial = dict(drop)
                trial[gate] = (cell, dict(pins, **{pin: "metal_trial_tie"}))
                check = Simulation(trial, library, 1, sparse, {"metal_trial_tie": MASK if level else 0})
                if check.values[drop[rdata16][1]["D"]] == after_target.values[target[target_registers["u_regs.rdata[16]"]][1]["D"]]:
                    tie16 = (gate, pin, net, tie)
                    break
            if tie16:
                break
        if tie16:
            break
    if not tie16:
        sys.exit("FAIL bit 16: no input of the capability decode can be tied off")

    # Bit 6: the read value's term from a two-input NAND becomes an AND-OR-invert with the STATUS term.
    rdata6_d = drop[rdata6][1]["D"]
    bit6_candidates = []
    for gate in cone(rdata6_d, 3):
        cell, pins = drop[gate]
        if not re.search(r"__nand2_\d+$", cell):
            continue
        out = pins["Y"]
        for load in users[out]:
            if load == gate:
                continue
            load_cell, load_pins = drop[load]
            load_pin = [p for p, n in load_pins.items() if n == out and p not in OUTPUTS][0]
            trial = dict(drop)
            trial["metal_trial_aoi"] = ("sky130_fd_sc_hd__a21oi_2", {"A1": pins["A"], "A2": pins["B"], "B1": "metal_trial_term", "Y": "metal_trial"})
            trial[load] = (load_cell, dict(load_pins, **{load_pin: "metal_trial"}))
            term = functions_wanted["status_read"] & before.register(aged)
            check = Simulation(trial, library, 1, sparse, {"metal_trial_term": term})
            if check.values[rdata6_d] == after_target.values[target[target_registers["u_regs.rdata[6]"]][1]["D"]]:
                bit6_candidates.append((gate, load, load_pin))
    if not bit6_candidates:
        sys.exit("FAIL bit 6: no NAND term of the read value can take the STATUS term")
    listed = " ".join("%s/%s %.3f" % (l, p, slack.get(l + "/" + p, 0.0)) for g, l, p in bit6_candidates)
    say(f"CANDIDATES bit6 {listed}")
    bit6 = max(bit6_candidates, key=lambda item: slack.get(f"{item[1]}/{item[2]}", float("-inf")))

    connect(f"{hub}_inv0", "A", capability_n)
    connect(f"{hub}_inv0", "Y", "metal_capability")
    connect(f"{hub}_aoi", "A1", "metal_capability")
    connect(f"{hub}_aoi", "A2", write_n)
    connect(f"{hub}_aoi", "B1", net17)
    connect(f"{hub}_aoi", "Y", "metal_revision_n")
    connect(f"{hub}_inv1", "A", "metal_revision_n")
    connect(f"{hub}_inv1", "Y", "metal_revision")
    connect(gate17, pin17, "metal_revision")
    say(f"BIT17 {gate17}/{pin17} takes capability and not write, through {hub}")

    gate16, pin16, net16, level16 = tie16
    tie_cluster = cluster_for([], [pin_place(gate16)])
    connect(gate16, pin16, f"{tie_cluster}_{level16}")
    say(f"BIT16 {gate16}/{pin16} leaves {net16} for the tie {tie_cluster}_{level16}")

    # The STATUS term crosses to bit 6 through one repeater, which makes it active high.
    nand6, load6, load_pin6 = bit6
    bit6_place = pin_place(load6)
    bit6_cluster = cluster_for(["aoi"], [pin_place(nand6), bit6_place])
    middle = ((hub_place[0] + clusters[bit6_cluster][0]) / 2, (hub_place[1] + clusters[bit6_cluster][1]) / 2)
    repeater = cluster_for(["inv0"], [middle])
    connect(f"{repeater}_inv0", "A", "metal_status_aged_n")
    connect(f"{repeater}_inv0", "Y", "metal_status_aged")
    connect(f"{bit6_cluster}_aoi", "A1", drop[nand6][1]["A"])
    connect(f"{bit6_cluster}_aoi", "A2", drop[nand6][1]["B"])
    connect(f"{bit6_cluster}_aoi", "B1", "metal_status_aged")
    connect(f"{bit6_cluster}_aoi", "Y", "metal_status_term")
    connect(load6, load_pin6, "metal_status_term")
    say(f"BIT6 {load6}/{load_pin6} takes {bit6_cluster}_aoi in place of {nand6}, with the repeater {repeater}_inv0")

    # OFFER MARK
    # The publishing edge is kept one cycle, and the running best's top key bit then gives the
    # offered command's mark, which a multiplexer holds.
    best_key = drop[register("u_order.best_all_key[15]")][1]["Q"]
    publish_driver = pin_place(before.driver[by_value[publish][0]][0])
    mark = cluster_for(["flop", "mux"], [pin_place(register("u_order.best_all_key[15]")), publish_driver, hub_place])
    publish_cluster = cluster_for(["flop"], [publish_driver, clusters[mark]])
    publish_net = tap("publish", clusters[publish_cluster])
    mark_q = drop[f"{mark}_flop"][1]["Q"]
    publish_q = drop[f"{publish_cluster}_flop"][1]["Q"]
    connect(f"{publish_cluster}_flop", "D", publish_net)
    connect(f"{mark}_mux", "S", publish_q)
    connect(f"{mark}_mux", "A1", best_key)
    connect(f"{mark}_mux", "A0", mark_q)
    connect(f"{mark}_mux", "X", "metal_offer_fresh")
    connect(f"{mark}_flop", "D", "metal_offer_fresh")
    say(f"CLUSTER {publish_cluster}: the publishing edge one cycle late")
    say(f"CLUSTER {mark}: the offered command's mark")

    # The set term is made where the take and the mark meet, between the mark and the flag.
    take_net = drop[register("u_order.offer_taken")][1]["D"]
    take_root = pin_place(before.driver[tree_root(take_net)[0]][0])
    setter = cluster_for(["inv0", "nand0"], [clusters[mark], hub_place, take_root], exclude=(hub, mark))
    take = tap_copy("take", take_net, 0, clusters[setter])
    connect(f"{setter}_inv0", "A", "metal_offer_fresh")
    connect(f"{setter}_inv0", "Y", "metal_offer_aged")
    connect(f"{setter}_nand0", "A", take)
    connect(f"{setter}_nand0", "B", "metal_offer_aged")
    connect(f"{setter}_nand0", "Y", "metal_aged_set_n")
    say(f"CLUSTER {setter}: the set term, take and the offered command's mark")

    # CHECK BY SIMULATION
    # The rewired netlist, with each used spare flop holding its register's state, must give every
    # register the next state of revision 2's netlist.
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in drop.items()}
    for instance, pin, net in edits:
        patched[instance][1][pin] = net
    flops = {f"{hub}_flop": "u_regs.aged_flag", f"{mark}_flop": "u_order.offer_fresh", f"{publish_cluster}_flop": "u_order.publish_seen"}
    extra = {drop[name][1]["Q"]: before.register(register) for name, register in flops.items()}
    after = Simulation(patched, library, 1, sparse, extra)
    compared = 0
    for name, target_name in target_registers.items():
        if name in drop_registers:
            mine = after.values[patched[drop_registers[name]][1]["D"]]
        else:
            mine = after.values[patched[[f for f, r in flops.items() if r == name][0]][1]["D"]]
        compared += 1
        if mine != after_target.values[target[target_name][1]["D"]]:
            failures.append(f"next state of {name} differs from revision 2's")
    say(f"CHECK {compared} registers compared with revision 2's synthesized netlist over {WIDTH} random states")

    # LEGS
    # Each new connection's length from the spare pin to the nearest pin of the net that it joins,
    # taken before the change.
    legs = []
    for instance, pin, net in edits:
        if pin in OUTPUTS:
            continue
        sources = [n for n in users.get(net, []) if n != instance]
        if net.startswith("metal_"):
            sources = [i for i, p, n in edits if n == net and p in OUTPUTS]
        if not sources:
            continue
        length = min(distance(pin_place(instance), pin_place(s)) for s in sources)
        legs.append((instance, pin, net, length))
        say(f"LEG {instance}/{pin} {net} {length:.0f} um")

    used = sorted({instance for instance, pin, net in edits if instance.startswith("spare_")})
    say(f"SPARES used: {' '.join(used)}")
    for failure in failures:
        say(f"FAIL {failure}")
    with open(arguments.out, "w") as plan:
        for instance, pin, net in edits:
            plan.write(f"connect {instance} {pin} {net}\n")
        for name, register in flops.items():
            plan.write(f"register {name} {register}\n")
    if failures:
        sys.exit(1)
    say(f"PLAN PASS {len(edits)} connections, {len(used)} spare cells")


if __name__ == "__main__":
    main()
