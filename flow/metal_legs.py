#!/usr/bin/env python3
import argparse
import re
import sys


# DEF
# Components and, for each signal net, its connections and the text of its wiring, with the wire
# length on each layer.
def read_layout(path):
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                components[words[1].replace("\\", "")] = " ".join(words[2:])
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = []
                if current:
                    nets[current].append(text)
                if text.endswith(";"):
                    current = None
    if units is None or not components or not nets:
        sys.exit(f"FAIL {path}: no units, components or nets")
    return units, components, {name: " ".join(lines) for name, lines in nets.items()}


def wire_length(text, units):
    length = {}
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                length[layer] = length.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return length


def connections(text):
    head = re.split(r"\+", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_slack(path):
    slack = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            slack[fields[0]] = (fields[1], fields[2])
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--before", required=True, help="the drop's finished layout")
    parser.add_argument("--after", required=True, help="revision 2's layout")
    parser.add_argument("--slack", nargs=4, required=True,
                        help="setup before and after at the slow corner, hold before and after at the fast one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, before_cells, before_nets = read_layout(arguments.before)
    _, after_cells, after_nets = read_layout(arguments.after)
    slow_before, slow_after, fast_before, fast_after = [read_slack(path) for path in arguments.slack]
    edits = [line.split()[1:] for line in open(arguments.plan) if line.startswith("connect ")]
    if not edits:
        sys.exit("FAIL no connection in the plan")
    lines = []

    # CELLS
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    resized = moved = 0
    for name in set(before_cells) & set(after_cells):
        old, new = before_cells[name].split(), after_cells[name].split()
        if old[0] != new[0]:
            resized += 1
        elif old[1:] != new[1:]:
            moved += 1
    lines.append(f"cells added {len(added)}, removed {len(removed)}, resized {resized}, moved {moved}")

    # NETS
    rerouted = sorted(name for name in set(before_nets) & set(after_nets) if before_nets[name] != after_nets[name])
    new_nets = sorted(set(after_nets) - set(before_nets))
    gone = sorted(set(before_nets) - set(after_nets))
    planned = {net for _, _, net in edits}
    lines.append(f"nets new {len(new_nets)}, gone {len(gone)}, rerouted {len(rerouted)} "
                 f"({len([n for n in rerouted if n in planned])} of them joined by the change)")
    lines.append("rerouted: " + " ".join(rerouted))

    # LEGS
    lines.append("")
    lines.append(f"{'net':28s} {'routed before um':>17s} {'routed after um':>16s}  layers after")
    for net in sorted(planned | {n for n in rerouted}):
        length_before = wire_length(before_nets.get(net, ""), units)
        length_after = wire_length(after_nets.get(net, ""), units)
        layers = " ".join(f"{layer} {value:.0f}" for layer, value in sorted(length_after.items()))
        lines.append(f"{net:28s} {sum(length_before.values()):17.1f} {sum(length_after.values()):16.1f}  {layers}")

    # TAPS
    # The worst slack over the loads that each tapped net had before the change, which the new leg
    # may slow.
    def worst(slack, pins, column):
        values = [slack[pin][column] for pin in pins if pin in slack and slack[pin][column] not in ("inf", "Inf")]
        return min(values, key=float) if values else "-"

    lines.append("")
    lines.append(f"{'tapped net':28s} {'loads':>5s} {'setup ss before':>15s} {'after':>7s} {'hold ff before':>15s} {'after':>7s}")
    for net in sorted(planned):
        if net.startswith("metal_") or net not in before_nets:
            continue
        old_loads = [f"{inst}/{pin}" for inst, pin in connections(before_nets[net])
                     if inst != "PIN" and (inst, pin, net) not in [tuple(edit) for edit in edits]]
        if not old_loads:
            continue
        lines.append(f"{net:28s} {len(old_loads):5d} {worst(slow_before, old_loads, 0):>15s} {worst(slow_after, old_loads, 0):>7s} "
                     f"{worst(fast_before, old_loads, 1):>15s} {worst(fast_after, old_loads, 1):>7s}")

    # SLACK
    lines.append("")
    lines.append(f"{'pin':34s} {'net':26s} {'setup ss before':>15s} {'after':>7s} {'hold ff before':>15s} {'after':>7s}")
    for instance, pin, net in edits:
        key = f"{instance}/{pin}"
        if key not in slow_after:
            sys.exit(f"FAIL no slack for {key}")
        lines.append(f"{key:34s} {net:26s} {slow_before.get(key, ('-', '-'))[0]:>15s} {slow_after[key][0]:>7s} "
                     f"{fast_before.get(key, ('-', '-'))[1]:>15s} {fast_after[key][1]:>7s}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if added or removed or resized or moved:
        sys.exit("FAIL the change added, removed, resized or moved cells")


if __name__ == "__main__":
    main()
