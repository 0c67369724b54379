#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True, help="constraints of one mode, which source common.sdc")
parser.add_argument("--common", required=True)
parser.add_argument("--latency", nargs="+", required=True, help="files of 'LATENCY clock corner ns' lines")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CLOCK LATENCIES
# Each corner's session gives the mean clock arrival at the registers, which the block's own
# constraints take as the reference of every port budget.
latency = {}
for path in args.latency:
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "LATENCY":
                sys.exit(f"FAIL {path}: cannot read '{line.strip()}'")
            latency.setdefault(fields[1], {})[fields[2]] = float(fields[3])
for clock, corners in latency.items():
    if set(corners) != {"slow", "fast"}:
        sys.exit(f"FAIL {clock} has latencies for {sorted(corners)}, not slow and fast")

# A budget against the mean arrival becomes one against the clock port. Each bound takes the corner
# that makes it tighter: the late (slow) latency for an input's maximum and an output's minimum, the
# early (fast) one for an input's minimum and an output's maximum.
TIGHTER = {("set_input_delay", "-max"): ("slow", "+"), ("set_input_delay", "-min"): ("fast", "+"),
           ("set_output_delay", "-max"): ("fast", "-"), ("set_output_delay", "-min"): ("slow", "-")}
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+)_outside (-max|-min) (\[expr \{.*?\}\]|[0-9.]+) (.*)$")

with open(args.common) as common_file:
    common = common_file.read()

out = []
outside = {}
used = set()
with open(args.mode) as mode_file:
    for line in mode_file:
        line = line.rstrip("\n")
        if line.startswith("source [file join [file dirname [info script]] common.sdc]"):
            out.append(common.rstrip("\n"))
            continue
        if line.startswith("source "):
            continue
        found = re.match(r"^set (\w+)_outside \[at_mean_arrival (\w+)\]$", line)
        if found:
            prefix, clock = found.groups()
            if clock not in latency:
                sys.exit(f"FAIL no latency for {clock}")
            outside[prefix] = clock
            out.append(f"# {clock} reaches its registers {latency[clock]['slow']:.3f} ns (slow) and "
                       f"{latency[clock]['fast']:.3f} ns (fast) after its port.")
            out.append(f"set {prefix}_late {latency[clock]['slow']:.3f}")
            out.append(f"set {prefix}_early {latency[clock]['fast']:.3f}")
            continue
        found = DELAY.match(line)
        if found:
            command, prefix, bound, value, ports = found.groups()
            if prefix not in outside:
                sys.exit(f"FAIL {args.mode}: ${prefix}_outside is used before it is set")
            corner, sign = TIGHTER[(command, bound)]
            term = "late" if corner == "slow" else "early"
            value = value[len("[expr {"):-len("}]")] if value.startswith("[expr") else value
            out.append(f"{command} -clock {outside[prefix]} {bound} [expr {{{value} {sign} ${prefix}_{term}}}] {ports}")
            used.add(prefix)
            continue
        if "outside" in line or "at_mean_arrival" in line:
            sys.exit(f"FAIL {args.mode}: cannot resolve '{line}'")
        out.append(line)

if not used:
    sys.exit(f"FAIL {args.mode} has no port budget")
with open(args.out, "w") as sdc:
    sdc.write(f"# Written by flow/handoff_sdc.py from {args.mode} and {args.common}, with the latencies of the finished layout.\n")
    sdc.write("\n".join(out) + "\n")
print(f"HANDOFF {args.out}: {sum(1 for line in out if line.startswith(('set_input_delay', 'set_output_delay')))} port delays against the clock ports")
