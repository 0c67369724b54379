#!/usr/bin/env python3
"""Logic power of a finished layout on the workload, from sign-off's power table."""

import argparse
import collections
import json
import re
import sys

MEMORY_COUNT = 7
CLOCK_PORTS = ("core_clk", "reg_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(([^;]*?)\);", text):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\((\\\S+\s|[^()]*?)\)", body)}
        cells[name.strip().lstrip("\\")] = (master.replace("sky130_fd_sc_hd__", ""), pins)
    if not cells:
        fail(f"{path}: no cells")
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, master, pin))
    return cells, loads


# POWER TABLE
def read_power(path):
    power = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: not a power table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], *[float(value) for value in fields[2:6]])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    return power


# ACTIVITY
def read_activity(path):
    activity = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path}: no activity")
    return activity


# ROUTED WIRE OF CLOCK NETS
def read_wire(path, nets):
    wire = {}
    inside = False
    name = None
    length = 0.0
    scale = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            length = 0.0
        if name in nets:
            segment = re.split(r"\b(?:ROUTED|NEW)\b", line, maxsplit=1)
            previous = None
            if len(segment) == 2:
                points = re.sub(r"RECT \([^)]*\)", "", segment[1])
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", points):
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
            wire[name] = length / scale
        if line.rstrip().endswith(";"):
            name = None
    return wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--ir-limit-pct", type=float, required=True)
    parser.add_argument("--pending", required=True, help="open items, whose best figures a miss may not exceed")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    power_check = report.get("checks", {}).get("power", {})
    if power_check.get("status") != "pass":
        fail(f"{args.report}: sign-off's power check did not pass")
    totals = [item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"]
    if not totals or "on the run test=workload, mode func, corner tt_025C_1v80" not in totals[0]:
        fail(f"{args.report}: the power is not that of the workload in mode func at tt_025C_1v80")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} instances without power, such as {missing[0]}")

    def total(name):
        return power[name][4] * 1e3

    # CLOCK NETWORK
    clock_cells = set()
    sinks = {}
    buffers = collections.defaultdict(lambda: [0, 0.0])
    levels = collections.defaultdict(lambda: [0, 0.0, 0])
    clock_nets = {}
    gates = {}

    def walk(clock, net, gate, level):
        clock_nets[net] = (clock, gate is not None, level)
        for name, master, pin in loads[net]:
            if master.startswith(("clkbuf", "clkinv", "buf", "inv")) and pin == "A":
                clock_cells.add(name)
                key = (clock, "gated" if gate else "free", master)
                buffers[key][0] += 1
                buffers[key][1] += total(name)
                row = levels[(clock, "gated" if gate else "free", level)]
                row[0] += 1
                row[1] += total(name)
                out = cells[name][1].get("X", cells[name][1].get("Y"))
                walk(clock, out, gate, level + 1)
            elif master.startswith("sdlclkp") and pin == "CLK":
                clock_cells.add(name)
                gates[name] = (clock, gate is not None)
                walk(clock, cells[name][1]["GCLK"], name, 0)
            elif pin == "CLK" and master.startswith("sky130_sram"):
                continue
            elif pin == "CLK":
                sinks[name] = (clock, gate)

    for port in CLOCK_PORTS:
        walk(port, port, None, 0)

    memories = [name for name, row in power.items() if row[0].startswith("sky130_sram")]
    if len(memories) != MEMORY_COUNT:
        fail(f"{len(memories)} memories in the power table, {MEMORY_COUNT} expected")
    groups = collections.OrderedDict((group, 0.0) for group in ("clock network", "sequential", "combinational", "memories"))
    for name, row in power.items():
        if name in clock_cells:
            groups["clock network"] += total(name)
        elif name in memories:
            groups["memories"] += total(name)
        elif name in sinks or re.match(r"(s?e?df|dlx|dlr)[a-z]*_\d+$", row[0].replace("sky130_fd_sc_hd__", "")):
            groups["sequential"] += total(name)
        else:
            groups["combinational"] += total(name)
    logic = sum(groups.values()) - groups["memories"]

    print("GROUPS")
    for group, value in groups.items():
        print(f"  {group:<16} {value:8.3f} mW")
    print(f"  {'logic':<16} {logic:8.3f} mW")
    signoff_logic = sum(figures.get(f"{group}_power_mw", float("nan")) for group in ("clock", "sequential", "combinational"))
    print(f"  {'sign-off':<16} {signoff_logic:8.3f} mW (clock, sequential and combinational)")
    if not abs(signoff_logic - logic) <= 0.01:
        fail(f"the table's logic power {logic:.3f} mW is not the report's {signoff_logic:.3f} mW")

    print("CLOCK SUBTREES")
    for clock in CLOCK_PORTS:
        for kind in ("gated", "free"):
            names = [name for name, (sink_clock, gate) in sinks.items() if sink_clock == clock and bool(gate) == (kind == "gated")]
            print(f"  {clock} flops {kind:<6} {len(names):6d} {sum(total(name) for name in names):8.3f} mW")
        names = [name for name, (gate_clock, nested) in gates.items() if gate_clock == clock]
        print(f"  {clock} gates        {len(names):6d} {sum(total(name) for name in names):8.3f} mW")
        for (buffer_clock, kind, master), (count, value) in sorted(buffers.items()):
            if buffer_clock == clock:
                print(f"  {clock} buffers {kind:<6} {master:<10} {count:5d} {value:8.3f} mW")

    print("CLOCK LEVELS (buffers counted from the clock port or from a gate, and the wire of the nets that feed them)")
    wire = read_wire(args.def_file, set(clock_nets))
    level_wire = collections.defaultdict(float)
    for net, (clock, gated, level) in clock_nets.items():
        level_wire[(clock, "gated" if gated else "free", level)] += wire.get(net, 0.0)
    for key in sorted(set(levels) | set(level_wire)):
        count, value, _ = levels.get(key, (0, 0.0, 0))
        print(f"  {key[0]} {key[1]:<6} level {key[2]:2d} buffers {count:5d} {value:8.3f} mW  wire into the level {level_wire[key]:9.0f} um")

    print("SIGNAL WIRE")
    for corner in ("tt_025C_1v80", "ss_100C_1v60"):
        value = figures.get(f"wire_capacitance_{corner}_pf")
        if value is None:
            fail(f"{args.report}: no wire capacitance at {corner}")
        print(f"  {corner} {value:8.1f} pF")

    print("SWITCHING POWER BY DRIVER, OUTSIDE THE CLOCK NETWORK")
    others = sorted((row[2] * 1e3, name) for name, row in power.items() if name not in clock_cells and name not in memories)
    for value, name in reversed(others[-10:]):
        print(f"  {value:8.4f} mW  {name} ({power[name][0].replace('sky130_fd_sc_hd__', '')})")

    print("UNGATED REGISTERS ON core_clk (share of cycles in which a bit changes: largest bit, sum of bits)")
    cycles_per_second = 1e9 / args.period_ns
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (clock, gate) in sinks.items():
        if clock != "core_clk" or gate:
            continue
        group = re.sub(r"\[\d+\]", "[]", name)
        group = re.sub(r"\$_\w+$", "", group)
        rate = activity.get(f"{name}.Q", activity.get(f"{name}/Q", 0.0)) / cycles_per_second
        row = registers[group]
        row[0] += 1
        row[1] += total(name)
        row[2] = max(row[2], rate)
        row[3] += rate
    for group, (count, value, largest, summed) in sorted(registers.items(), key=lambda item: -item[1][1])[:40]:
        print(f"  {group:<48} {count:4d} {value:7.3f} mW  {largest:7.4f} {min(summed, 1.0):7.4f}")

    print("STATIC IR DROP (sign-off's ir check)")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
            print(f"  {match.group(1)} {item['text']}")
    if sorted(drops) != ["VGND", "VPWR"]:
        fail(f"{args.report}: no drop for VPWR and VGND")

    # OPEN ITEMS
    # A miss listed under its key stays open while the figure is no worse than the listed one.
    listed = {}
    for line in open(args.pending):
        match = re.match(r"(logic-power\S*)\s+([\d.]+)", line)
        if match:
            listed[match.group(1)] = float(match.group(2))

    results = [("logic-power", logic, args.limit_mw, f"logic power {logic:.3f} mW on the workload at the typical corner, limit {args.limit_mw} mW")]
    for net, drop in sorted(drops.items()):
        results.append((f"logic-power-ir-{net}", drop, args.ir_limit_pct, f"static IR drop {drop:.4f}% on {net}, limit {args.ir_limit_pct}%"))
    failed = False
    for key, value, limit, text in results:
        if value <= limit:
            verdict = "PASS"
        elif key in listed and round(value, 3) <= listed[key]:
            verdict = f"OPEN ({key} in signoff/pending at {listed[key]})"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{verdict} {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))
