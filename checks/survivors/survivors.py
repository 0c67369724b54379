#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from netlist import clean_twins, connect_probes, cut_instances, equal_start, gate_clocks, tick_clocks

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
GENERATOR = "checks/survivors/survivors.py"
SEARCH_SECONDS = 240
INDUCTION_SECONDS = 300
WITNESS_SECONDS = 240


# REVISIONS
# The base's RTL is committed. The later revisions' RTL is the patched copy that make
# writes (make REV=drop drop-sources, make REV=metal metal-sources, make REV=fast
# fast-sources).
REVISIONS = {"base": "rtl", "drop": "build/drop/rtl", "metal": "build/metal/rtl", "fast": "build/fast/rtl"}


# A mutation names its file inside the revision's RTL folder. Further edits at other
# lines of the same file make up a change that one line cannot hold.
class Mutation:
    def __init__(self, number, path, line, old, new, more=()):
        self.number = number
        self.path = path
        self.line = line
        self.old = old
        self.new = new
        self.edits = [(line, old, new)] + list(more)

    def apply(self, text, where):
        lines = text.split("\n")
        for line, old, new in self.edits:
            found = lines[line - 1] if line <= len(lines) else ""
            if found.count(old) != 1:
                raise SystemExit(f"{where}:{line} no longer holds '{old}' exactly once: {found.strip()}")
            lines[line - 1] = found.replace(old, new)
        return "\n".join(lines)


# SURVIVORS
# Each formal check compares the module with a copy that carries the mutant, both
# leaving reset at the first step. Outputs named in "qualified" are compared only while
# the signal that the rest of the block reads them with is high. Inputs named in
# "driven" are given to both copies as the driving unit can give them, from a free
# input (prefix free_) and the unmutated copy's outputs (prefix gold_). Probes name
# nets inside either copy (prefix g_ or m_) for assumptions, lemmas and the witness.
# The witness is a divergence inside the pair that must be reachable, so that a proof
# is not vacuous. Each revision that a survivor is checked in gives its mutation and a
# mutant that its own bench catches (bad), from its own mutants.csv, and may override
# other keys where its RTL differs.
SLIP_END = Mutation(7, "tsg_merge.v", 392, "(slip_at <= end_position[11:0])", "1'b1")
SLIP_END_BAD = Mutation(93, "tsg_merge.v", 397, "slip_valid & slip_le_end &", "1'b1 &")

# The flop loads reg_req at every edge of reg_clk, also in reset, as a flop without its
# reset pin does. Its process is split from the others, which keep their reset.
LOST_REQUEST_RESET = Mutation(94, "tsg_regport.v", 80,
                              "always @(posedge reg_clk or negedge reg_rst_n) begin",
                              "always @(posedge reg_clk) request_pin <= reg_req;\n"
                              "  always @(posedge reg_clk or negedge reg_rst_n) begin",
                              more=[(82, "request_pin <= 1'b0;", ""), (88, "request_pin <= reg_req;", "")])
REQUEST_BAD = Mutation(91, "tsg_regport.v", 157, "~busy & ~answer", "1'b1 & ~answer")

SECOND_BEST_PROBES = [
    "offer_valid", "offer_tag", "offer_taken", "minimum_valid", "minimum_pass",
    "minimum_other_found", "minimum_other_lane", "best_other_found", "best_other_tag",
    "best_all_found", "best_all_tag",
]

SURVIVORS = {
    "wedge-multiple": {
        "method": "enumeration",
        "module": "tsg_order",
        "parameters": {"LANES": 6},
        "lanes": True,
        # the generate block whose registers the enumeration compares
        "block": "multiple",
        "base": {
            "mutation": Mutation(0, "tsg_order.v", 185, "product[12:0];",
                                 "product[12:0] | ((k == 17) ? 13'h0800 : 13'h0000);"),
            "bad": Mutation(29, "tsg_order.v", 181, "k * wedges;",
                            "(k * wedges) ^ ((k == 28) ? 14'h0020 : 14'h0000);"),
        },
        "drop": {
            "mutation": Mutation(0, "tsg_order.v", 194, "product[12:0];",
                                 "product[12:0] | ((k == 17) ? 13'h0800 : 13'h0000);"),
            "bad": Mutation(29, "tsg_order.v", 125, "curve_write & (curve_index == 2 * k + 1)",
                            "(curve_write ^ (k == 4)) & (curve_index == 2 * k + 1)"),
        },
        "metal": {
            "mutation": Mutation(0, "tsg_order.v", 195, "product[12:0];",
                                 "product[12:0] | ((k == 17) ? 13'h0800 : 13'h0000);"),
            # No caught mutant of the later draws lies in the multiples, so this one fails
            # the check's own condition that the mutant is inside the block.
            "bad": Mutation(29, "tsg_order.v", 126, "curve_write & (curve_index == 2 * k + 1)",
                            "(curve_write ^ (k == 4)) & (curve_index == 2 * k + 1)"),
        },
    },
    "target-wedge": {
        "method": "proof",
        "module": "tsg_xlate",
        "parts": ["tsg_divider.v"],
        "qualified": {
            # the target table loads the insert fields only with insert_valid
            "insert_wedge": "insert_valid",
        },
        "probes": {"target_wedge": "target_wedge"},
        "witness": "g_target_wedge != m_target_wedge",
        "base": {
            "mutation": Mutation(26, "tsg_xlate.v", 403, "& ~divide_start &", "& 1'b1 &"),
            "bad": Mutation(21, "tsg_xlate.v", 404, "divide_quotient[8:0];",
                            "divide_quotient[8:0] | 9'h020;"),
        },
        "drop": {
            "mutation": Mutation(26, "tsg_xlate.v", 404, "& ~divide_start &", "& 1'b1 &"),
            "bad": Mutation(23, "tsg_xlate.v", 405, "divide_quotient[8:0];",
                            "divide_quotient[8:0] | 9'h020;"),
        },
        "metal": {
            "mutation": Mutation(26, "tsg_xlate.v", 404, "& ~divide_start &", "& 1'b1 &"),
            "bad": Mutation(23, "tsg_xlate.v", 405, "divide_quotient[8:0];",
                            "divide_quotient[8:0] | 9'h020;"),
        },
    },
    "second-best": {
        "method": "proof",
        "module": "tsg_order",
        "parameters": {"LANES": 6},
        "lanes": True,
        "qualified": {
            # the merge engine reads the tag only at a take, which needs choice_valid
            "choice_tag": "choice_valid",
        },
        "driven": {
            # the merge engine takes only an offered choice (take = choice_valid & ...)
            "take": "free_take & gold_choice_valid",
            # the WEDGES register holds 128 to 512
            "wedges": "(free_wedges >= 10'd128 && free_wedges <= 10'd512) ? free_wedges : 10'd400",
        },
        "witness": "g_offer_tag != m_offer_tag",
        "base": {
            "mutation": Mutation(27, "tsg_order.v", 489, "if (best_live) begin",
                                 "if (!best_live) best_other_tag[0] <= 1'b1; if (best_live) begin"),
            "bad": Mutation(16, "tsg_order.v", 397, "(&beats_all);", "(&beats_all) & (i != 5);"),
            "probes": {name: name for name in SECOND_BEST_PROBES + [
                "minimum_other_cost", "best_other_cost", "best_all_cost",
            ]},
            "lemmas": "second_best.svh",
            "depth": 8,
            # registers that may differ between the copies; the lemmas bound them
            "dirty": [
                "offer_tag", "best_all_cost", "best_all_tag", "best_other_found", "best_other_cost",
                "best_other_tag", "minimum_other_found", "minimum_other_cost", "minimum_other_lane",
            ],
        },
        # The drop ranks by a key with the aged bit above the cost and counts pass-overs
        # from the taken tag. Revision 2 also reports a take of an aged command.
        "drop": {
            "mutation": Mutation(27, "tsg_order.v", 569, "if (best_live) begin",
                                 "if (!best_live) best_other_tag[0] <= 1'b1; if (best_live) begin"),
            "bad": Mutation(16, "tsg_order.v", 477, "(&beats_all);", "(&beats_all) & (i != 5);"),
            "probes": {name: name for name in SECOND_BEST_PROBES + [
                "minimum_other_key", "best_other_key", "best_all_key", "taken_tag",
            ]},
            "lemmas": ["second_best_key.svh"],
            # one step more than the base for the penalty stage; 8 leaves the pipeline's
            # pass order open at the start of the induction
            "depth": 9,
            # the witness lies a rank deeper than the base's, at step 29
            "witness_seconds": 900,
            "dirty": [
                "offer_tag", "best_all_key", "best_all_tag", "best_other_found", "best_other_key",
                "best_other_tag", "minimum_other_found", "minimum_other_key", "minimum_other_lane",
                "taken_tag",
            ],
        },
        "metal": {
            "mutation": Mutation(27, "tsg_order.v", 570, "if (best_live) begin",
                                 "if (!best_live) best_other_tag[0] <= 1'b1; if (best_live) begin"),
            "bad": Mutation(16, "tsg_order.v", 478, "(&beats_all);", "(&beats_all) & (i != 5);"),
            "probes": {name: name for name in SECOND_BEST_PROBES + [
                "minimum_other_key", "best_other_key", "best_all_key", "taken_tag",
                "publish_seen", "offer_fresh", "offer_fresh_now",
            ]},
            "lemmas": ["second_best_key.svh", "aged_take.svh"],
            "depth": 9,
            # the witness lies a rank deeper than the base's, at step 29
            "witness_seconds": 900,
            "dirty": [
                "offer_tag", "best_all_key", "best_all_tag", "best_other_found", "best_other_key",
                "best_other_tag", "minimum_other_found", "minimum_other_key", "minimum_other_lane",
                "taken_tag", "offer_fresh",
            ],
        },
    },
    "slip-end": {
        "method": "proof",
        "module": "tsg_merge",
        "parts": ["tsg_prefetch.v"],
        "qualified": {
            # the output FIFO stores the word only with push_valid
            "push_word": "push_valid",
            # the read ports take the index only with their enable
            "ext_read_addr": "ext_read_enable",
            "zone_read_index": "zone_read_enable",
            "slip_read_index": "slip_read_enable",
            "split_read_index": "split_read_enable",
        },
        # With legal slip, zone and extent tables every queued run starts inside the
        # current track. Only cycles that can cut depend on it.
        "assumptions": ["!(g_step & g_slip_valid) | (g_slip_at < g_sectors)"],
        "probes": {
            "step": "step",
            "slip_valid": "slip_valid",
            "slip_at": "slip_at",
            "sectors": "sectors",
            "slip_pop": "slip_pop",
            "track_active": "track_active",
            "new_track": "new_track",
            "stream_flush": "stream_flush",
            "busy": "busy",
            "ext_issue": "ext_issue",
            "ext_in_macro": "ext_in_macro",
            "ext_in_capture": "ext_in_capture",
            "ext_loaded": "ext_loaded",
            "zone_issue": "zone_issue",
            "zone_in_macro": "zone_in_macro",
            "zone_in_capture": "zone_in_capture",
            "zone_loaded": "zone_loaded",
            "partial_valid": "partial_valid",
            "product_valid": "product_valid",
            "base_loaded": "base_loaded",
            "split_index": "split_index",
            "split0_valid": "split0_valid",
            "split1_valid": "split1_valid",
            "split2_valid": "split2_valid",
            "split0": "split0",
            "split1": "split1",
            "split2": "split2",
            "slip_consumed": "slip_consumed",
            "claimed": "u_slip_fetch.claimed",
            "count": "u_slip_fetch.count",
            "first_valid": "u_slip_fetch.first_valid",
            "second_valid": "u_slip_fetch.second_valid",
            "read_pointer": "u_slip_fetch.read_pointer",
            "write_pointer": "u_slip_fetch.write_pointer",
            "first_entry": "u_slip_fetch.first_entry",
            "second_entry": "u_slip_fetch.second_entry",
            "address": "u_slip_fetch.address",
            "next_index": "u_slip_fetch.next_index",
            "issuing": "u_slip_fetch.issuing",
            "issue": "u_slip_fetch.issue",
            "slot0": "u_slip_fetch.gen_slot[0].value",
            "slot1": "u_slip_fetch.gen_slot[1].value",
            "slot2": "u_slip_fetch.gen_slot[2].value",
            "slot3": "u_slip_fetch.gen_slot[3].value",
        },
        "lemmas": "slip_end.svh",
        "depth": 2,
        "dirty": [
            "split_index", "split0_valid", "split1_valid", "split2_valid", "split0", "split1", "split2",
            "slip_consumed",
            "u_slip_fetch.count", "u_slip_fetch.first_valid", "u_slip_fetch.second_valid",
            "u_slip_fetch.read_pointer", "u_slip_fetch.first_entry", "u_slip_fetch.second_entry",
            "u_slip_fetch.address", "u_slip_fetch.next_index", "u_slip_fetch.gen_slot*.value",
        ],
        "witness": "m_slip_pop & ~g_slip_pop",
        # tsg_merge and tsg_prefetch are the same in every revision
        "base": {"mutation": SLIP_END, "bad": SLIP_END_BAD},
        "drop": {"mutation": SLIP_END, "bad": SLIP_END_BAD},
        "metal": {"mutation": SLIP_END, "bad": SLIP_END_BAD},
    },
    # A control mutant: the register-port flop that samples reg_req loses its reset.
    "port-request": {
        "method": "proof",
        "module": "tsg_regport",
        "parts": ["tsg_sync.v"],
        # both clocks are free, and each reset is asserted at the first step
        "clocks": ["reg_clk", "core_clk"],
        "resets": ["reg_rst_n", "core_rst_n"],
        # functional mode; with test_mode at 1 the port sees the core reset pin directly
        "fixed": {"test_mode": "1'b0"},
        "probes": {"request_pin": "request_pin", "reg_rst_n": "reg_rst_n"},
        # a stale sample of reg_req carried out of a port reset
        "witness": "(g_request_pin != m_request_pin) & g_reg_rst_n",
        # tsg_regport is the same in every revision, and the base keeps its four checks
        "drop": {"mutation": LOST_REQUEST_RESET, "bad": REQUEST_BAD},
        "metal": {"mutation": LOST_REQUEST_RESET, "bad": REQUEST_BAD},
    },
}

# SPEED GRADE
# The speed grade's sources are revision 2's, and its own draw puts every mutant below at
# revision 2's lines. It keeps revision 2's keys with these mutations.
FAST = {
    "wedge-multiple": (
        Mutation(0, "tsg_order.v", 195, "product[12:0];",
                 "product[12:0] | ((k == 17) ? 13'h0800 : 13'h0000);"),
        Mutation(29, "tsg_order.v", 126, "curve_write & (curve_index == 2 * k + 1)",
                 "(curve_write ^ (k == 4)) & (curve_index == 2 * k + 1)"),
    ),
    "target-wedge": (
        Mutation(26, "tsg_xlate.v", 404, "& ~divide_start &", "& 1'b1 &"),
        Mutation(23, "tsg_xlate.v", 405, "divide_quotient[8:0];", "divide_quotient[8:0] | 9'h020;"),
    ),
    "second-best": (
        Mutation(27, "tsg_order.v", 570, "if (best_live) begin",
                 "if (!best_live) best_other_tag[0] <= 1'b1; if (best_live) begin"),
        Mutation(16, "tsg_order.v", 478, "(&beats_all);", "(&beats_all) & (i != 5);"),
    ),
    "slip-end": (SLIP_END, SLIP_END_BAD),
    "port-request": (LOST_REQUEST_RESET, REQUEST_BAD),
}
for name, (mutation, bad) in FAST.items():
    SURVIVORS[name]["fast"] = dict(SURVIVORS[name]["metal"], mutation=mutation, bad=bad)


# The keys of one survivor in one revision, or None where it is not checked there.
def resolve(name, revision):
    survivor = SURVIVORS[name]
    if revision not in survivor:
        return None
    merged = {key: value for key, value in survivor.items() if key not in REVISIONS}
    merged.update(survivor[revision])
    merged["source"] = REVISIONS[revision]
    return merged


# TOOLS
def run(command, log, cwd, seconds=None):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=seconds)
        except FileNotFoundError:
            raise SystemExit(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            return None, time.time() - started
    return result.returncode, time.time() - started


def yosys(script, work, name):
    (work / f"{name}.ys").write_text(script)
    code, _ = run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], work / f"{name}.out", work)
    if code != 0:
        tail = (work / f"{name}.out").read_text().strip().splitlines()[-5:]
        raise SystemExit(f"yosys failed in {work / name}.ys:\n" + "\n".join(tail))


# SOURCES
def write_copies(survivor, mutation, work):
    where = f"{survivor['source']}/{mutation.path}"
    path = ROOT / where
    if mutation.path != f"{survivor['module']}.v":
        raise SystemExit(f"mutant {mutation.number} is not in {survivor['module']}")
    if not path.exists():
        raise SystemExit(f"{where} does not exist; make writes a later revision's RTL")
    original = path.read_text()
    pattern = re.compile(rf"^module\s+{survivor['module']}\b", re.M)
    if len(pattern.findall(original)) != 1:
        raise SystemExit(f"{where} does not declare {survivor['module']} once")
    copies = {"gold": original, "mutant": mutation.apply(original, where)}
    for role, text in copies.items():
        header = f"// Generated by {GENERATOR} from {where}"
        if role == "mutant":
            header += f", with mutant {mutation.number} at line {mutation.line}"
        renamed = pattern.sub(f"module {survivor['module']}_{role}", text)
        (work / f"{role}.v").write_text(header + "\n" + renamed)
    (work / "clock_gate_box.v").write_text(
        f"// Generated by {GENERATOR}\n"
        "(* blackbox *)\n"
        "module tsg_clkgate (input clk, input enable, input test_enable, output gated_clk);\n"
        "endmodule\n")


def read_commands(survivor, work):
    lines = [f"read_verilog -sv {work / 'clock_gate_box.v'}"]
    source = ROOT / survivor["source"]
    if survivor.get("lanes"):
        lines.append(f"read_verilog -sv -lib {source / 'tsg_lane.v'}")
    for part in survivor.get("parts", []):
        lines.append(f"read_verilog -sv {source / part}")
    lines.append(f"read_verilog -sv {work / 'gold.v'} {work / 'mutant.v'}")
    return lines


def parameter_text(survivor):
    pairs = [f".{name}({value})" for name, value in survivor.get("parameters", {}).items()]
    return f" #({', '.join(pairs)})" if pairs else ""


# PAIR
def module_nets(survivor, work):
    top = f"{survivor['module']}_gold"
    script = read_commands(survivor, work)
    script.append(f"hierarchy -top {top}")
    for name, value in survivor.get("parameters", {}).items():
        script.append(f"chparam -set {name} {value} {top}")
    script += ["proc", "flatten", "write_json nets.json"]
    yosys("\n".join(script) + "\n", work, "nets")
    module = json.loads((work / "nets.json").read_text())["modules"][top]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    return ports, widths


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


# Kinds: "miter" asserts that the outputs agree, "lemmas" adds the lemmas and the
# register pairs that they leave alone, "witness" asserts only that the witness
# never happens, so that a counterexample shows it happening.
def write_pair(survivor, ports, widths, kind, folder):
    fixed = survivor.get("fixed", {"scan_en": "1'b0"})
    driven = {name: f"free_{name} & !$initstate" for name in survivor.get("resets", ["rst_n"])}
    driven.update(survivor.get("driven", {}))
    for name in fixed:
        if name not in {port for port, direction, _ in ports if direction == "input"}:
            raise SystemExit(f"{survivor['module']} has no input {name}")
    inputs = [(name, width) for name, direction, width in ports if direction == "input" and name not in fixed]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    for name in list(survivor.get("qualified", {})) + list(survivor.get("qualified", {}).values()):
        if name not in dict(outputs):
            raise SystemExit(f"{survivor['module']} has no output {name}")
    for name in driven:
        if name not in dict(inputs):
            raise SystemExit(f"{survivor['module']} has no input {name}")

    def port(name):
        return f"free_{name}" if name in driven else name

    text = [f"// Generated by {GENERATOR} for mutant {survivor['mutation'].number}",
            "module pair ("]
    text.append(",\n".join(f"  input {vector(width)}{port(name)}" for name, width in inputs))
    text.append(");")
    text.append("")
    for name, value in fixed.items():
        text.append(f"  wire {name} = {value};")
    for role in ("gold", "mutant"):
        for name, width in outputs:
            text.append(f"  wire {vector(width)}{role}_{name};")
    for name, width in inputs:
        if name in driven:
            text.append(f"  wire {vector(width)}{name} = {driven[name]};")
    for alias, path in survivor.get("probes", {}).items():
        if path not in widths:
            raise SystemExit(f"{survivor['module']} has no net {path}")
        for role, prefix in (("gold", "g"), ("mutant", "m")):
            text.append(f"  wire {vector(widths[path])}\\probe.{role}.{path} ;")
            text.append(f"  wire {vector(widths[path])}{prefix}_{alias} = \\probe.{role}.{path} ;")
    text.append("")
    for role in ("gold", "mutant"):
        connections = [f"    .{name}({name})" for name, _ in inputs]
        connections += [f"    .{name}({name})" for name in fixed]
        connections += [f"    .{name}({role}_{name})" for name, _ in outputs]
        text.append(f"  {survivor['module']}_{role}{parameter_text(survivor)} {role} (")
        text.append(",\n".join(connections))
        text.append("  );")
        text.append("")
    for assumption in survivor.get("assumptions", []):
        text.append(f"  always @* assume ({assumption});")
    if kind == "witness":
        text.append(f"  always @* assert (!({survivor['witness']}));")
    else:
        terms = []
        for name, _ in outputs:
            term = f"(gold_{name} != mutant_{name})"
            if name in survivor.get("qualified", {}):
                term = f"(gold_{survivor['qualified'][name]} & {term})"
            terms.append(term)
        text.append("  wire mismatch = " + " |\n    ".join(terms) + ";")
        text.append("")
        text.append("  always @* assert (!mismatch);")
    if kind == "lemmas":
        text.append("")
        lemmas = survivor["lemmas"]
        for name in [lemmas] if isinstance(lemmas, str) else lemmas:
            text.append((HERE / name).read_text().rstrip())
    text.append("endmodule")
    (folder / "pair.sv").write_text("\n".join(text) + "\n")


def build_pair(survivor, work, ports, widths, kind):
    folder = work / kind
    folder.mkdir()
    write_pair(survivor, ports, widths, kind, folder)
    script = read_commands(survivor, work)
    script += ["read_verilog -sv -formal pair.sv", "hierarchy -top pair", "proc", "flatten",
               "write_json flat.json"]
    yosys("\n".join(script) + "\n", folder, "pair")
    design = json.loads((folder / "flat.json").read_text())
    module = design["modules"]["pair"]
    kept = ("tsg_lane",) if survivor.get("lanes") else ()
    gated = gate_clocks(module, kept)
    notes = [f"{len(gated['gates'])} clock gates turned into enables on {gated['flops']} registers"]
    if survivor.get("clocks"):
        ticked = tick_clocks(module, survivor["clocks"])
        notes.append(f"{' and '.join(survivor['clocks'])} turned into ticks of one step clock on {ticked} registers")
    if survivor.get("lanes"):
        count = cut_instances(module, "tsg_lane", gated["enables"], "lane_inputs_equal")
        notes.append(f"{count} lane pairs cut; their outputs are shared free inputs")
    probes = connect_probes(module)
    if probes:
        notes.append(f"{probes} probe bits")
    if kind == "lemmas":
        clean, dirty = clean_twins(module, survivor["dirty"])
        notes.append(f"{clean} register bit pairs asserted equal, {dirty} left to the lemmas")
    paired, lone = equal_start(module, "start_value")
    notes.append(f"{paired} register bits without reset start equal to their twins")
    if lone:
        notes.append(f"{lone} register bits without the reset of their twins start free")
    design["modules"] = {"pair": module}
    (folder / "pair.json").write_text(json.dumps(design))
    return folder, notes


# SEARCH
# ABC first merges the register pairs that induction shows equal. Gate-level
# abstraction then unrolls the pair, which finds any real counterexample in the frames
# it reaches, and keeps only the gates that the property needs there. Property
# directed reachability proves that abstraction, and the proof holds for the pair
# because removed gates become free inputs. Assumptions are folded into the property.
def write_aig(folder):
    yosys("\n".join([
        "read_json pair.json",
        "hierarchy -top pair",
        "async2sync",
        "setundef -undriven -anyseq",
        "opt -fast",
        "setundef -zero -init",
        "techmap",
        "opt -fast",
        # undefined bits (from indexed part-selects) may take any value in every step
        "setundef -anyseq",
        "formalff -clk2ff",
        "dffunmap",
        "simplemap",
        "aigmap",
        "delete t:$anyseq",
        "opt_clean",
        "stat",
        "write_aiger -zinit -map pair.aim pair.aig",
    ]) + "\n", folder, "aiger")


def search(folder, seconds):
    write_aig(folder)
    abstraction = seconds // 2
    script = ("read_aiger pair.aig; fold; orpos; strash; print_stats; scorr; print_stats; "
              f"&get; &gla -q -B 10 -T {abstraction} -v; print_status; "
              "&gla_derive; &put; print_stats; write_aiger abstract.aig")
    code, first = run(["yosys-abc", "-c", script], folder / "abstract.out", folder, abstraction + 60)
    if code is None:
        return "TIMEOUT", None, first
    text = (folder / "abstract.out").read_text()
    status = re.search(r"^Status = (-?\d+)", text, re.M)
    if code != 0 or not status:
        return "ERROR", None, first
    if status.group(1) == "1":
        return "PASS", None, first
    if status.group(1) == "0":
        return "FAIL", int(re.search(r"CEX: .* Frame = +(\d+)", text).group(1)), first
    left = max(seconds - int(first), 30)
    code, second = run(["yosys-abc", "-c", f"read_aiger abstract.aig; print_stats; pdr -T {left}; print_status"],
                       folder / "pdr.out", folder, left + 60)
    if code is None:
        return "TIMEOUT", None, first + second
    status = re.search(r"^Status = (-?\d+)", (folder / "pdr.out").read_text(), re.M)
    if code == 0 and status and status.group(1) == "1":
        return "PASS", None, first + second
    return "UNDECIDED", None, first + second


# Plain bounded model checking after the register merge, for a witness that lies
# deeper than the abstraction reaches in its time.
def unroll(folder, seconds):
    if not (folder / "pair.aig").exists():
        write_aig(folder)
    script = f"read_aiger pair.aig; fold; orpos; strash; scorr; bmc3 -F 200 -T {seconds}; print_status"
    code, elapsed = run(["yosys-abc", "-c", script], folder / "unroll.out", folder, seconds + 60)
    if code is None:
        return "TIMEOUT", None, elapsed
    text = (folder / "unroll.out").read_text()
    status = re.search(r"^Status = (-?\d+)", text, re.M)
    if code != 0 or not status:
        return "ERROR", None, elapsed
    if status.group(1) == "0":
        return "FAIL", int(re.search(r"CEX: .* Frame = +(\d+)", text).group(1)), elapsed
    return "UNDECIDED", None, elapsed


# INDUCTION
# With lemmas the pair is proved by k-induction, whose base case also checks every
# step up to the depth from the start.
def induction(folder, depth, seconds):
    config = f"""[options]
mode prove
depth {depth}
timeout {seconds}

[engines]
smtbmc yices

[script]
read_json pair.json
hierarchy -top pair

[files]
pair.json
"""
    (folder / "induction.sby").write_text(config)
    code, elapsed = run(["sby", "-f", "induction.sby"], folder / "induction.out", folder, seconds + 60)
    text = (folder / "induction.out").read_text()
    failed = [line.split("] ", 1)[-1] for line in text.splitlines() if "summary:   failed assertion" in line]
    if code is None or "TIMEOUT" in text:
        return "TIMEOUT", elapsed, failed
    if "DONE (PASS" in text:
        return "PASS", elapsed, failed
    if "returned FAIL for basecase" in text:
        return "FAIL", elapsed, failed
    if "DONE (FAIL" in text or "DONE (UNKNOWN" in text:
        return "UNDECIDED", elapsed, failed
    return "ERROR", elapsed, failed


# TRACE
def trace(folder, depth):
    config = f"""[options]
mode bmc
depth {depth}

[engines]
smtbmc yices

[script]
read_json pair.json
hierarchy -top pair

[files]
pair.json
"""
    (folder / "trace.sby").write_text(config)
    run(["sby", "-f", "trace.sby"], folder / "trace.out", folder)
    files = sorted((folder / "trace").glob("engine_*/trace*.vcd"))
    if not files:
        return [f"no trace within {depth} steps"]
    steps = read_vcd_inputs(files[0])
    lines = [f"{files[0]}, {len(steps)} steps; inputs as they change:"]
    previous = {}
    for index, step in enumerate(steps):
        changed = {name: value for name, value in step.items() if previous.get(name) != value}
        previous = step
        if changed:
            lines.append(f"  step {index}: " + " ".join(f"{name}={value}" for name, value in sorted(changed.items())))
    return lines


def read_vcd_inputs(path):
    codes = {}
    scope = []
    values = {}
    steps = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1 and not words[4].startswith(
                ("gold_", "mutant_", "g_", "m_", "mismatch", "$", "_")):
            codes[words[3]] = words[4]
        elif words[0].startswith("#"):
            # the checker toggles clk, so a step is every sample with clk high
            if values.get("clk") == "1":
                steps.append({name: value for name, value in values.items() if name != "clk"})
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            values[codes[words[0][1:]]] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            bits = words[0][1:]
            if len(bits) > 1 and set(bits) <= {"0", "1"}:
                bits = hex(int(bits, 2))
            values[codes[words[1]]] = bits
    if values.get("clk") == "1":
        steps.append({name: value for name, value in values.items() if name != "clk"})
    return steps


# ENUMERATION
def held_tables(survivor, work):
    script = read_commands(survivor, work)
    script.append("hierarchy")
    for role in ("gold", "mutant"):
        module = f"{survivor['module']}_{role}"
        for name, value in survivor["parameters"].items():
            script.append(f"chparam -set {name} {value} {module}")
    script.append("proc")
    for role in ("gold", "mutant"):
        shows = " ".join(f"-show $0\\multiple[{k}].held[12:0]" for k in range(2, 32))
        script.append(f"cd {survivor['module']}_{role}")
        script.append(f"tee -o {role}_table.txt eval -table wedges {shows}")
        script.append("cd ..")
    yosys("\n".join(script) + "\n", work, "tables")
    return {role: parse_table(work / f"{role}_table.txt") for role in ("gold", "mutant")}


def parse_table(path):
    rows = {}
    header = None
    expected = ["\\wedges"] + [f"$0\\multiple[{k}].held[12:0]" for k in range(2, 32)]
    for line in path.read_text().splitlines():
        if "|" not in line:
            continue
        left, right = line.split("|", 1)
        cells = left.split() + right.split()
        if header is None:
            header = cells
            if header != expected:
                raise SystemExit(f"unexpected table header in {path}")
            continue
        if set(line) <= {"-", " ", "|"}:
            continue
        values = []
        for cell in cells:
            match = re.fullmatch(r"(\d+)'([01]+)", cell)
            if not match:
                raise SystemExit(f"unparsed table line in {path}: {line}")
            values.append(int(match.group(2), 2))
        if len(values) != len(expected):
            raise SystemExit(f"short table line in {path}: {line}")
        rows[values[0]] = values[1:]
    if sorted(rows) != list(range(1024)):
        raise SystemExit(f"{path} does not hold one row for each of the 1024 WEDGES codes")
    return rows


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in spans) or "none"


# The enumeration compares only the registers of one generate block, so it can judge
# only a mutation whose every edit lies inside that block.
def block_lines(survivor, path):
    lines = (ROOT / survivor["source"] / path).read_text().split("\n")
    opening = [index for index, text in enumerate(lines, 1) if re.search(rf"\bbegin\s*:\s*{survivor['block']}\b", text)]
    if len(opening) != 1:
        raise SystemExit(f"{path} does not open block {survivor['block']} once")
    depth = 0
    for index in range(opening[0], len(lines) + 1):
        depth += len(re.findall(r"\bbegin\b", lines[index - 1])) - len(re.findall(r"\bend\b", lines[index - 1]))
        if depth == 0:
            return opening[0], index
    raise SystemExit(f"{path} does not close block {survivor['block']}")


def check_enumeration(survivor, mutation, work, low, high):
    first, last = block_lines(survivor, mutation.path)
    outside = [line for line, _, _ in mutation.edits if not first <= line <= last]
    if outside:
        print(f"  mutant {mutation.number} changes line {', '.join(map(str, outside))}, outside block "
              f"{survivor['block']} (lines {first} to {last}), which is all that the enumeration compares")
        return False
    tables = held_tables(survivor, work)
    gold, mutant = tables["gold"], tables["mutant"]
    differing = [wedges for wedges in range(1024) if gold[wedges] != mutant[wedges]]
    legal = [wedges for wedges in differing if low <= wedges <= high]
    index = 17 - 2
    saturated = [wedges for wedges in range(low, high + 1) if gold[wedges][index] == 4096]
    bit_clear = [wedges for wedges in range(low, high + 1)
                 if gold[wedges][index] != 4096 and not gold[wedges][index] & 0x800]
    print(f"  WEDGES {low} to {high}: multiples differ at {ranges(legal)}")
    print(f"  all 1024 codes: multiples differ at {ranges(differing)}")
    print(f"  17 x WEDGES held at 4096 for {ranges(saturated)}, bit 11 clear below it at {ranges(bit_clear)}")
    return not legal


# DRIVER
def check_proof(survivor, work, show_trace):
    ports, widths = module_nets(survivor, work)
    proved = False
    if survivor.get("lemmas"):
        folder, notes = build_pair(survivor, work, ports, widths, "lemmas")
        for note in notes:
            print(f"  {note}")
        status, seconds, failed = induction(folder, survivor["depth"], INDUCTION_SECONDS)
        print(f"  lemmas, {survivor['depth']}-induction: {status} in {seconds:.1f} s")
        for line in failed:
            print(f"    {line}")
        proved = status == "PASS"
    if not proved:
        folder, notes = build_pair(survivor, work, ports, widths, "miter")
        if not survivor.get("lemmas"):
            for note in notes:
                print(f"  {note}")
        # after failed lemmas only a real counterexample can still decide the claim
        if survivor.get("lemmas"):
            status, frame, seconds = unroll(folder, SEARCH_SECONDS)
            method = "outputs, bounded model checking"
        else:
            status, frame, seconds = search(folder, 2 * SEARCH_SECONDS)
            method = "outputs, abstraction and reachability"
        where = f" at step {frame}" if frame is not None else ""
        print(f"  {method}: {status}{where} in {seconds:.1f} s")
        if status == "FAIL" and show_trace:
            for line in trace(folder, frame + 1):
                print(f"    {line}")
        proved = status == "PASS"
    if not proved:
        return False
    folder, _ = build_pair(survivor, work, ports, widths, "witness")
    status, frame, seconds = search(folder, WITNESS_SECONDS // 2)
    if status == "PASS":
        print(f"  witness '{survivor['witness']}': never reached, so the proof says nothing ({seconds:.1f} s)")
        return False
    if status != "FAIL":
        status, frame, more = unroll(folder, survivor.get("witness_seconds", WITNESS_SECONDS))
        seconds += more
    reached = status == "FAIL"
    where = f" at step {frame}" if reached else ""
    print(f"  witness '{survivor['witness']}': {'reached' if reached else status}{where} in {seconds:.1f} s")
    if reached and show_trace:
        for line in trace(folder, frame + 1):
            print(f"    {line}")
    return reached


def check(survivor, name, bad, build, low, high, show_trace):
    mutation = survivor["bad"] if bad else survivor["mutation"]
    work = build / (f"{name}-bad" if bad else name)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    write_copies(survivor, mutation, work)
    print(f"{name}: mutant {mutation.number} ({survivor['source']}/{mutation.path}:{mutation.line}), {survivor['method']}")
    started = time.time()
    if survivor["method"] == "enumeration":
        passed = check_enumeration(survivor, mutation, work, low, high)
    else:
        passed = check_proof(survivor, work, show_trace)
    print(f"  {'PASS' if passed else 'FAIL'} in {time.time() - started:.1f} s")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help=", ".join(SURVIVORS))
    parser.add_argument("--bad", action="store_true",
                        help="run each check on a mutant that the bench catches; it must fail")
    parser.add_argument("--trace", action="store_true",
                        help="print the inputs of a counterexample, found again by bounded model checking")
    parser.add_argument("--rev", choices=list(REVISIONS), default="base",
                        help="revision whose RTL, mutants and bad mutants are checked")
    parser.add_argument("--free", action="append", default=[], metavar="INPUT",
                        help="leave an input that a check fixes free in both copies")
    parser.add_argument("--build", help="work folder (default build/survivors, or build/REV/survivors)")
    parser.add_argument("--low", type=int, default=128, help="lowest legal WEDGES")
    parser.add_argument("--high", type=int, default=512, help="highest legal WEDGES")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    unknown = [name for name in arguments.names if name not in SURVIVORS]
    if unknown:
        parser.error(f"unknown survivor {', '.join(unknown)}")
    survivors = {name: resolve(name, arguments.rev) for name in arguments.names or list(SURVIVORS)}
    missing = [name for name, survivor in survivors.items() if survivor is None and arguments.names]
    if missing:
        parser.error(f"{', '.join(missing)} is not checked in revision {arguments.rev}")
    survivors = {name: survivor for name, survivor in survivors.items() if survivor is not None}
    if not survivors:
        parser.error(f"no survivor is checked in revision {arguments.rev}")
    for name in arguments.free:
        if not any(name in survivor.get("fixed", {"scan_en": "1'b0"}) for survivor in survivors.values()):
            parser.error(f"no check fixes {name}")
        for survivor in survivors.values():
            survivor["fixed"] = {key: value for key, value in survivor.get("fixed", {"scan_en": "1'b0"}).items()
                                 if key != name}
    default = ROOT / "build" / ("survivors" if arguments.rev == "base" else f"{arguments.rev}/survivors")
    build = Path(arguments.build).resolve() if arguments.build else default
    results = {name: check(survivor, name, arguments.bad, build, arguments.low, arguments.high, arguments.trace)
               for name, survivor in survivors.items()}
    failed = [name for name, passed in results.items() if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
