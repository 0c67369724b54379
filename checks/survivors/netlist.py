import fnmatch

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


def word(value):
    return format(value, "032b")


def is_one(value):
    return int(str(value), 2) == 1


class Module:
    def __init__(self, module):
        self.module = module
        used = [bit for port in module["ports"].values() for bit in port["bits"]]
        used += [bit for cell in module["cells"].values()
                 for bits in cell["connections"].values() for bit in bits]
        used += [bit for net in module["netnames"].values() for bit in net["bits"]]
        self.next_bit = max(bit for bit in used if isinstance(bit, int)) + 1

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add(self, name, kind, parameters, connections, directions):
        # internal names, apart from the wires that share the namespace
        name = f"$survivor${name}"
        if name in self.module["cells"]:
            raise SystemExit(f"cell {name} exists already")
        self.module["cells"][name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def gate(self, name, kind, a, b):
        y = self.new_bits(1)
        parameters = {"A_SIGNED": word(0), "A_WIDTH": word(len(a)), "Y_WIDTH": word(1)}
        connections = {"A": a, "Y": y}
        directions = {"A": "input", "Y": "output"}
        if b is not None:
            parameters.update({"B_SIGNED": word(0), "B_WIDTH": word(len(b))})
            connections["B"] = b
            directions["B"] = "input"
        self.add(name, kind, parameters, connections, directions)
        return y


# CLOCK GATES
# A latch clock gate followed by a rising-edge register loads the register exactly
# when enable or test_enable was high before the edge, so each register behind a gate
# becomes an enabled register on the ungated clock.
def gate_clocks(module, kept_types=()):
    netlist = Module(module)
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "tsg_clkgate"}
    enables = {}
    for name, cell in gates.items():
        pins = cell["connections"]
        enable = netlist.gate(f"{name}.load", "$or", pins["enable"], pins["test_enable"])
        enables[pins["gated_clk"][0]] = (pins["clk"][0], enable[0])
    for name in gates:
        del cells[name]
    for clock, _ in enables.values():
        if clock in enables:
            raise SystemExit("a clock gate is fed by another gated clock")

    flops = enable_flops(module, netlist, enables, kept_types, "gated clock")
    return {"gates": sorted(gates), "flops": flops, "enables": enables}


# Each register clocked by a key of enables moves to the clock of its value and loads
# only with the enable of its value.
def enable_flops(module, netlist, enables, kept_types, what):
    flops = 0
    for name, cell in list(module["cells"].items()):
        for pin, bits in list(cell["connections"].items()):
            if not any(bit in enables for bit in bits):
                continue
            if cell["type"] in kept_types:
                continue
            if cell["type"] not in FLOPS or pin != "CLK":
                raise SystemExit(f"{what} reaches {name} ({cell['type']}) at pin {pin}")
            if not is_one(cell["parameters"]["CLK_POLARITY"]):
                raise SystemExit(f"{name} is clocked on the falling edge of a {what}")
            clock, enable = enables[bits[0]]
            if "EN" in cell["connections"]:
                if not is_one(cell["parameters"]["EN_POLARITY"]):
                    raise SystemExit(f"{name} has an active-low enable")
                both = netlist.gate(f"{name}.load", "$and", cell["connections"]["EN"], [enable])
                cell["connections"]["EN"] = both
            else:
                cell["type"] = FLOPS[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["connections"]["EN"] = [enable]
                cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock]
            flops += 1
    for name, port in module["ports"].items():
        if any(bit in enables for bit in port["bits"]) and port["direction"] == "output":
            raise SystemExit(f"{what} leaves at port {name}")
    return flops


# CLOCK TICKS
# A unit with clocks of unrelated frequency is stepped on one new clock (clk). Each of
# its clock inputs then says whether that clock has a rising edge in the step, so any
# order of the two clocks' edges, both in one step included, is a run of the pair.
def tick_clocks(module, names):
    netlist = Module(module)
    if "clk" in module["ports"]:
        raise SystemExit("a unit with clock ticks has an input clk already")
    step = netlist.new_bits(1)
    module["ports"]["clk"] = {"direction": "input", "bits": step}
    enables = {}
    for name in names:
        port = module["ports"].get(name)
        if port is None or port["direction"] != "input" or len(port["bits"]) != 1:
            raise SystemExit(f"the pair has no one-bit input {name}")
        enables[port["bits"][0]] = (step[0], port["bits"][0])
    return enable_flops(module, netlist, enables, (), "clock tick")


# CUT INSTANCES
# Both copies' instances of a cut module are removed. Their outputs become one shared
# free input, which over-approximates the instance, and an assertion holds that the
# two copies drive every input of the instance alike (a gated clock by its enable),
# so that the shared output stays sound.
def cut_instances(module, kind, enables, check_name):
    netlist = Module(module)
    cells = module["cells"]
    copies = {}
    for role in ("gold", "mutant"):
        copies[role] = {name[len(role) + 1:]: name for name, cell in cells.items()
                        if cell["type"] == kind and name.startswith(f"{role}.")}
    if not copies["gold"] or set(copies["gold"]) != set(copies["mutant"]):
        raise SystemExit(f"the copies do not hold matching {kind} instances")

    def compared(bits):
        return [enables[bit][1] if bit in enables else bit for bit in bits]

    equal = []
    for path in sorted(copies["gold"]):
        gold = cells.pop(copies["gold"][path])
        mutant = cells.pop(copies["mutant"][path])
        for pin, direction in gold["port_directions"].items():
            gold_bits = gold["connections"][pin]
            mutant_bits = mutant["connections"][pin]
            if direction == "output":
                module["ports"][f"cut.{path}.{pin}"] = {"direction": "input", "bits": gold_bits}
                parameters = {"A_SIGNED": word(0), "A_WIDTH": word(len(gold_bits)),
                              "Y_WIDTH": word(len(mutant_bits))}
                netlist.add(f"cut.{path}.{pin}", "$pos", parameters,
                            {"A": gold_bits, "Y": mutant_bits}, {"A": "input", "Y": "output"})
            elif direction == "input":
                equal += netlist.gate(f"cut.{path}.{pin}.equal", "$eq", compared(gold_bits),
                                      compared(mutant_bits))
            else:
                raise SystemExit(f"{kind} pin {pin} is {direction}")

    every = netlist.gate(f"{check_name}.all", "$reduce_and", equal, None)
    module["netnames"][check_name] = {"hide_name": 0, "bits": every, "attributes": {}}
    netlist.add(f"{check_name}.assert", "$assert", {}, {"A": every, "EN": ["1"]},
                {"A": "input", "EN": "input"})
    return len(copies["gold"])


# TWINS
# A register bit of the unmutated copy and the bit of the same name in the mutant copy.
def twin_bits(module, kinds):
    flops = set()
    for cell in module["cells"].values():
        if cell["type"] in kinds:
            flops.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = {"gold": {}, "mutant": {}}
    for name, net in sorted(module["netnames"].items()):
        for role in names:
            if name.startswith(f"{role}."):
                for index, bit in enumerate(net["bits"]):
                    names[role].setdefault(bit, []).append((name[len(role) + 1:], index))
    mutant_by_key = {key: bit for bit, keys in names["mutant"].items() for key in keys}

    pairs = []
    for bit in sorted(bit for bit in flops if bit in names["gold"]):
        keys = [key for key in names["gold"][bit] if mutant_by_key.get(key) in flops]
        if not keys:
            raise SystemExit(f"register bit {names['gold'][bit][0]} has no twin in the mutant copy")
        pairs.append((bit, mutant_by_key[keys[0]], [name for name, _ in keys]))
    matched = {bit for gold, mutant, _ in pairs for bit in (gold, mutant)}
    if len(matched) != 2 * len(pairs) or matched != flops:
        raise SystemExit("registers do not pair up between the copies")
    return pairs


# EQUAL START
# Registers without reset power up with unknown contents, the same in both copies. At
# the first step every such register bit and its twin read one shared free input. A
# register bit that has lost the reset of its twin reads a free input of its own.
def equal_start(module, port_name):
    netlist = Module(module)
    cells = module["cells"]
    plain_kinds = ("$dff", "$dffe")
    kinds = {bit: cell["type"] for cell in cells.values() if cell["type"] in FLOPS
             for bit in cell["connections"]["Q"] if isinstance(bit, int)}
    pairs = twin_bits(module, tuple(FLOPS))
    shared_pairs = [(gold, mutant) for gold, mutant, _ in pairs
                    if kinds[gold] in plain_kinds and kinds[mutant] in plain_kinds]
    lone = [bit for gold, mutant, _ in pairs for bit, twin in ((gold, mutant), (mutant, gold))
            if kinds[bit] in plain_kinds and kinds[twin] not in plain_kinds]
    plain = {bit for gold, mutant in shared_pairs for bit in (gold, mutant)} | set(lone)

    shared = netlist.new_bits(len(shared_pairs) + len(lone))
    module["ports"][port_name] = {"direction": "input", "bits": shared}
    raw = {bit: netlist.new_bits(1)[0] for bit in plain}
    for name, cell in list(cells.items()):
        if cell["type"] not in plain_kinds:
            continue
        pins = cell["connections"]
        seen = list(pins["Q"])
        pins["Q"] = [raw[bit] for bit in seen]
        # An enabled register holds what it shows, so the start value is held too
        if cell["type"] == "$dffe":
            if not is_one(cell["parameters"]["EN_POLARITY"]):
                raise SystemExit(f"{name} has an active-low enable")
            loaded = netlist.new_bits(len(seen))
            netlist.add(f"{name}.hold", "$mux", {"WIDTH": word(len(seen))},
                        {"A": seen, "B": pins["D"], "S": pins["EN"], "Y": loaded},
                        {"A": "input", "B": "input", "S": "input", "Y": "output"})
            cell["type"] = "$dff"
            del cell["parameters"]["EN_POLARITY"]
            del pins["EN"]
            cell["port_directions"].pop("EN", None)
            pins["D"] = loaded
    first = netlist.new_bits(1)
    netlist.add("start.first", "$initstate", {}, {"Y": first}, {"Y": "output"})
    seen = [bit for gold, mutant in shared_pairs for bit in (gold, mutant)] + lone
    start = [value for value in shared[:len(shared_pairs)] for _ in range(2)] + shared[len(shared_pairs):]
    netlist.add("start.select", "$mux", {"WIDTH": word(len(seen))},
                {"A": [raw[bit] for bit in seen], "B": start, "S": first, "Y": seen},
                {"A": "input", "B": "input", "S": "input", "Y": "output"})
    return len(shared_pairs), len(lone)


# PROBES
# A harness wire named probe.<copy>.<path> is joined to the flattened net <copy>.<path>,
# so that lemmas can name registers inside either copy.
def connect_probes(module):
    nets = module["netnames"]
    alias = {}
    for name, net in nets.items():
        if not name.startswith("probe."):
            continue
        target = nets.get(name[len("probe."):])
        if target is None:
            raise SystemExit(f"{name} names no net")
        if len(target["bits"]) != len(net["bits"]):
            raise SystemExit(f"{name} is {len(net['bits'])} bits wide, the net is {len(target['bits'])}")
        for probe, bit in zip(net["bits"], target["bits"]):
            alias[probe] = bit
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if any(bit in alias for bit in bits) and cell["port_directions"].get(pin) == "output":
                raise SystemExit(f"a probe wire is driven by {cell['type']}")
            cell["connections"][pin] = [alias.get(bit, bit) for bit in bits]
    for net in nets.values():
        net["bits"] = [alias.get(bit, bit) for bit in net["bits"]]
    return len(alias)


# CLEAN TWINS
# Every register pair outside the listed patterns is asserted equal in every step, which
# the lemmas about the listed registers need as their induction hypothesis.
def clean_twins(module, dirty):
    netlist = Module(module)
    kinds = ("$dff", "$dffe", "$adff", "$adffe")
    pairs = twin_bits(module, kinds)
    def listed(names, pattern):
        return any(fnmatch.fnmatchcase(name, pattern) for name in names)

    clean = [(gold, mutant) for gold, mutant, names in pairs
             if not any(listed(names, pattern) for pattern in dirty)]
    for pattern in dirty:
        if not any(listed(names, pattern) for _, _, names in pairs):
            raise SystemExit(f"no register matches {pattern}")
    alike = netlist.gate("twins.equal", "$eq", [gold for gold, _ in clean], [mutant for _, mutant in clean])
    netlist.add("twins.assert", "$assert", {}, {"A": alike, "EN": ["1"]}, {"A": "input", "EN": "input"})
    return len(clean), len(pairs) - len(clean)
