#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"NETS", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES",
                    "SLOTS", "PINPROPERTIES"}
SIMPLE_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
MESSAGES_PER_GROUP = 25


class ParseError(Exception):
    pass


# TOKEN READER
# Sections that the comparison does not use are passed over line by line, without tokens, which keeps
# the routed nets (most of the file) cheap.
class Reader:
    def __init__(self, path):
        self.path = path
        self.file = open(path, encoding="ascii")
        self.line_number = 0
        self.pending = []
        self.section = None

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line_number}: {message}")

    def read_line(self):
        line = self.file.readline()
        if not line:
            return None
        self.line_number += 1
        return line

    def token(self):
        while not self.pending:
            line = self.read_line()
            if line is None:
                return None
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = re.findall(r'"[^"]*"|\S+', text) if '"' in text else text.split()
            self.pending = words[::-1]
        return self.pending.pop()

    def push(self, word):
        self.pending.append(word)

    def statement(self):
        first = self.token()
        if first is None:
            return None
        if first == "END":
            name = self.token()
            if name is None:
                self.fail("file ends after END")
            return ["END", name]
        words = [first]
        while True:
            word = self.token()
            if word is None:
                self.fail(f"file ends inside {self.section or 'a ' + first + ' statement'}")
            if word == ";":
                return words
            words.append(word)

    def skip_section(self, name):
        end = "END " + name
        if self.pending:
            while True:
                words = self.statement()
                if words is None:
                    self.fail(f"file ends inside {name}")
                if words == ["END", name]:
                    return
        while True:
            line = self.read_line()
            if line is None:
                self.fail(f"file ends inside {name}")
            if line.strip() == end:
                return

    def skip_extension(self):
        while True:
            word = self.token()
            if word is None:
                self.fail("file ends inside BEGINEXT")
            if word == "ENDEXT":
                return


def number(reader, word):
    try:
        return int(word)
    except ValueError:
        try:
            return float(word)
        except ValueError:
            reader.fail(f"number expected, found {word!r}")


def point(reader, words, index, previous=None):
    # ( x y ) or ( x y ext ), with * repeating the previous point's coordinate.
    if index >= len(words) or words[index] != "(":
        reader.fail(f"point expected at {' '.join(words[index:index + 4])!r}")
    try:
        close = words.index(")", index)
    except ValueError:
        reader.fail("point without a closing parenthesis")
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        reader.fail(f"bad point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None or axis > 1:
                reader.fail("* with no previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(reader, value))
    return tuple(coordinates), close + 1


def options(reader, words, start):
    groups = []
    for word in words[start:]:
        if word == "+":
            groups.append([])
        elif not groups:
            reader.fail(f"unexpected {word!r} before the first +")
        else:
            groups[-1].append(word)
    return groups


# SECTIONS
def read_pin(reader, words):
    if len(words) < 2 or words[0] != "-":
        reader.fail(f"bad pin statement {' '.join(words[:4])!r}")
    name = words[1]
    attributes = {}
    ports = [{"shapes": [], "place": None}]
    explicit_ports = False
    for group in options(reader, words, 2):
        if not group:
            reader.fail(f"pin {name}: empty option")
        key, rest = group[0], group[1:]
        if key == "PORT":
            if explicit_ports:
                ports.append({"shapes": [], "place": None})
            elif ports[0]["shapes"] or ports[0]["place"]:
                reader.fail(f"pin {name}: shapes ahead of its first PORT")
            explicit_ports = True
        elif key in ("LAYER", "POLYGON"):
            head, index = [rest[0]], 1
            while index < len(rest) and rest[index] != "(":
                head.append(rest[index])
                index += 1
            points = []
            while index < len(rest):
                coordinates, index = point(reader, rest, index, points[-1] if points else None)
                points.append(coordinates)
            if key == "LAYER" and len(points) != 2:
                reader.fail(f"pin {name}: LAYER needs two points")
            ports[-1]["shapes"].append((key, tuple(head), tuple(points)))
        elif key == "VIA":
            if "(" not in rest:
                reader.fail(f"pin {name}: VIA without a point")
            index = rest.index("(")
            coordinates, _ = point(reader, rest, index)
            ports[-1]["shapes"].append((key, tuple(rest[:index]), (coordinates,)))
        elif key in ("PLACED", "FIXED", "COVER"):
            coordinates, index = point(reader, rest, 0)
            if index != len(rest) - 1 or rest[index] not in ORIENTS:
                reader.fail(f"pin {name}: bad placement {' '.join(group)!r}")
            ports[-1]["place"] = (key, coordinates, rest[index])
        else:
            attributes.setdefault(key, []).append(" ".join(rest))
    # The net behind a pin is named by the netlist, like the supply nets' cell connections, so it is
    # left out of the comparison.
    attributes.pop("NET", None)
    canonical = [(tuple(sorted(port["shapes"])), port["place"]) for port in ports]
    return name, {key: tuple(values) for key, values in attributes.items()}, canonical


def read_component(reader, words, blocks, keep_names):
    if len(words) < 3 or words[0] != "-":
        reader.fail(f"bad component statement {' '.join(words[:4])!r}")
    name, master = words[1], words[2]
    if master not in blocks:
        reader.fail(f"component {name}: master {master} is in no LEF given")
    if not blocks[master] and name not in keep_names:
        return None
    status = location = orient = None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("FIXED", "COVER", "PLACED", "UNPLACED"):
            status = words[index + 1]
            if status != "UNPLACED":
                location, after = point(reader, words, index + 2)
                if after >= len(words) or words[after] not in ORIENTS:
                    reader.fail(f"component {name}: no orientation")
                orient = words[after]
    return name, (master, status, location, orient)


def read_routing(reader, net, words, index, status):
    # layer width [+ SHAPE s] [+ STYLE n] then points, vias and masks up to NEW, + or the end.
    if index + 1 >= len(words):
        reader.fail(f"net {net}: wiring ends early")
    layer, width = words[index], number(reader, words[index + 1])
    index += 2
    extras = []
    while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
        if index + 2 >= len(words):
            reader.fail(f"net {net}: {words[index + 1]} without a value")
        extras.append((words[index + 1], words[index + 2]))
        index += 3
    path = []
    last = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            last, index = point(reader, words, index, last)
            path.append(last)
        elif word == "MASK":
            path.append(("MASK", words[index + 1]))
            index += 2
        elif word == "DO":
            if index + 6 >= len(words) or words[index + 2] != "BY" or words[index + 4] != "STEP":
                reader.fail(f"net {net}: bad via array")
            path.append(tuple(words[index:index + 7]))
            index += 7
        elif re.match(r"[A-Za-z_]", word) and last is not None:
            orient = ""
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            path.append(("VIA", word, orient, last))
            index += 1
        else:
            reader.fail(f"net {net}: unexpected {word!r} in a wire")
    if not path:
        reader.fail(f"net {net}: wire on {layer} without points")
    return (status, layer, width, tuple(extras), tuple(path)), index


def read_special_net(reader, words):
    if len(words) < 2 or words[0] != "-":
        reader.fail(f"bad special net statement {' '.join(words[:4])!r}")
    net = words[1]
    index = 2

    # Connections to cell pins change with every netlist, so they are passed over.
    while index < len(words) and words[index] == "(":
        try:
            index = words.index(")", index) + 1
        except ValueError:
            reader.fail(f"net {net}: connection without a closing parenthesis")

    attributes = {}
    shapes = Counter()
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            reader.fail(f"net {net}: unexpected {words[index]!r}")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            status = key
            if key == "SHIELD":
                status = "SHIELD " + words[index]
                index += 1
            while True:
                element, index = read_routing(reader, net, words, index, status)
                shapes[element] += 1
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif key in ("POLYGON", "RECT", "VIA"):
            head = []
            while index < len(words) and words[index] not in ("(", "+"):
                head.append(words[index])
                index += 1
            points = []
            while index < len(words) and words[index] == "(":
                coordinates, index = point(reader, words, index, points[-1] if points else None)
                points.append(coordinates)
            if not points:
                reader.fail(f"net {net}: {key} without points")
            shapes[(key, tuple(head), tuple(points))] += 1
        else:
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            attributes.setdefault(key, []).append(" ".join(values))
    return net, {key: tuple(values) for key, values in attributes.items()}, shapes


def read_layout(path, blocks, keep_components=frozenset()):
    reader = Reader(path)
    layout = {"path": path, "units": None, "die": None, "rows": {}, "tracks": Counter(), "pins": {},
              "macros": {}, "special": {}, "vias": {}, "found": set()}
    ended = False
    try:
        while True:
            first = reader.token()
            if first is None:
                break
            if first == "BEGINEXT":
                reader.skip_extension()
                continue
            if first == "PROPERTYDEFINITIONS":
                reader.skip_section(first)
                continue
            reader.push(first)
            words = reader.statement()
            keyword = words[0]
            if keyword == "END":
                if words[1] != "DESIGN":
                    reader.fail(f"END {words[1]} outside its section")
                ended = True
                break
            if keyword in SIMPLE_STATEMENTS:
                layout["found"].add(keyword)
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                        reader.fail(f"bad UNITS statement {' '.join(words)!r}")
                    layout["units"] = number(reader, words[3])
                elif keyword == "DIEAREA":
                    points, index = [], 1
                    while index < len(words):
                        coordinates, index = point(reader, words, index)
                        points.append(coordinates)
                    if len(points) < 2:
                        reader.fail("DIEAREA needs two points or more")
                    layout["die"] = tuple(points)
                elif keyword == "ROW":
                    if len(words) < 6 or words[5] not in ORIENTS:
                        reader.fail(f"bad ROW statement {' '.join(words[:6])!r}")
                    row = (words[2], number(reader, words[3]), number(reader, words[4]), words[5]) + tuple(words[6:])
                    if words[1] in layout["rows"]:
                        reader.fail(f"row {words[1]} twice")
                    layout["rows"][words[1]] = row
                elif keyword == "TRACKS":
                    layout["tracks"][tuple(words[1:])] += 1
                continue
            if len(words) != 2 or not words[1].isdigit():
                reader.fail(f"unknown statement {' '.join(words[:4])!r}")
            section, declared = keyword, int(words[1])
            layout["found"].add(section)
            if section in SKIPPED_SECTIONS:
                reader.skip_section(section)
                continue
            if section not in ("PINS", "COMPONENTS", "SPECIALNETS", "VIAS"):
                reader.fail(f"unknown section {section}")
            seen = 0
            reader.section = section
            while True:
                item = reader.statement()
                if item is None:
                    reader.fail(f"file ends inside {section}")
                if item[0] == "END":
                    if item[1] != section:
                        reader.fail(f"END {item[1]} inside {section}")
                    break
                seen += 1
                if section == "PINS":
                    name, attributes, ports = read_pin(reader, item)
                    if name in layout["pins"]:
                        reader.fail(f"pin {name} twice")
                    layout["pins"][name] = (attributes, ports)
                elif section == "COMPONENTS":
                    found = read_component(reader, item, blocks, keep_components)
                    if found:
                        layout["macros"][found[0]] = found[1]
                elif section == "SPECIALNETS":
                    net, attributes, shapes = read_special_net(reader, item)
                    if net in layout["special"]:
                        reader.fail(f"special net {net} twice")
                    layout["special"][net] = (attributes, shapes)
                elif section == "VIAS":
                    if len(item) < 2 or item[0] != "-":
                        reader.fail(f"bad via statement {' '.join(item[:4])!r}")
                    layout["vias"][item[1]] = tuple(item[2:])
            reader.section = None
            if seen != declared:
                reader.fail(f"{section} declares {declared} items and holds {seen}")
    except UnicodeDecodeError as error:
        raise ParseError(f"{path}:{reader.line_number + 1}: not an ASCII DEF ({error.reason})")
    finally:
        reader.file.close()
    if not ended:
        raise ParseError(f"{path}: file ends without END DESIGN")
    for required in ("UNITS", "DIEAREA", "ROW", "PINS", "COMPONENTS", "SPECIALNETS"):
        if required not in layout["found"]:
            raise ParseError(f"{path}: no {required} found")
    return layout


# Only the master's class is taken from each LEF: a BLOCK master makes a macro.
def read_classes(paths):
    blocks = {}
    for path in paths:
        master = None
        with open(path, encoding="ascii", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    blocks.setdefault(master, False)
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    blocks[master] = blocks[master] or words[1] == "BLOCK"
                elif master and words[:2] == ["END", master]:
                    master = None
    if not any(blocks.values()):
        raise ParseError(f"no BLOCK master in {' '.join(paths)}")
    return blocks


# The core is the box of the rows, one row height above the top row.
def core_box(rows):
    heights = sorted({row[2] for row in rows})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    right = max(row[1] + (int(row[5]) * int(row[9]) if len(row) >= 10 and row[4] == "DO" else 0) for row in rows)
    return (min(row[1] for row in rows), heights[0]), (right, heights[-1] + height)


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--layout", required=True, help="DEF to hold to it")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--net", action="append", default=None, help="supply net that must be present (VPWR, VGND)")
    args = parser.parse_args()
    supplies = args.net or ["VPWR", "VGND"]

    start = time.monotonic()
    try:
        blocks = read_classes(args.lef)
        frozen = read_layout(args.frozen, blocks)
        layout = read_layout(args.layout, blocks, keep_components=frozenset(frozen["macros"]))
    except (OSError, ParseError) as error:
        print(f"FAIL cannot read {error}")
        print("frozen layout check: failed, input not read")
        return 1

    failures = []
    groups = Counter()
    def differ(group, message):
        groups[group] += 1
        if groups[group] <= MESSAGES_PER_GROUP:
            failures.append(f"{group} {message}")

    units = frozen["units"]
    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")
    def at(coordinates):
        return "(" + " ".join(um(value) for value in coordinates) + ")"

    # Inputs that hold nothing to compare are not a match.
    for side in (frozen, layout):
        for net in supplies:
            if net not in side["special"] or not side["special"][net][1]:
                differ("grid", f"{net}: no wiring in {side['path']}")
        if not side["pins"]:
            differ("pin", f"no pins in {side['path']}")
    if not frozen["macros"]:
        differ("macro", f"no macro in {args.frozen}")

    # OUTLINE
    if layout["units"] != units:
        differ("outline", f"units {layout['units']} per micron, frozen {units}")
    if layout["die"] != frozen["die"]:
        differ("outline", f"die {' '.join(map(at, layout['die']))}, frozen {' '.join(map(at, frozen['die']))}")
    for name in sorted(frozen["rows"].keys() - layout["rows"].keys()):
        differ("rows", f"{name}: missing")
    for name in sorted(layout["rows"].keys() - frozen["rows"].keys()):
        differ("rows", f"{name}: not in the frozen layout")
    for name in sorted(frozen["rows"].keys() & layout["rows"].keys()):
        if frozen["rows"][name] != layout["rows"][name]:
            differ("rows", f"{name}: {' '.join(map(str, layout['rows'][name]))}, frozen {' '.join(map(str, frozen['rows'][name]))}")
    for track in sorted((frozen["tracks"] - layout["tracks"]).elements()):
        differ("tracks", f"TRACKS {' '.join(track)}: missing")
    for track in sorted((layout["tracks"] - frozen["tracks"]).elements()):
        differ("tracks", f"TRACKS {' '.join(track)}: not in the frozen layout")

    # PINS
    for name in sorted(frozen["pins"].keys() - layout["pins"].keys()):
        differ("pin", f"{name}: missing")
    for name in sorted(layout["pins"].keys() - frozen["pins"].keys()):
        differ("pin", f"{name}: not in the frozen layout")
    for name in sorted(frozen["pins"].keys() & layout["pins"].keys()):
        (old_attributes, old_ports), (new_attributes, new_ports) = frozen["pins"][name], layout["pins"][name]
        for key in sorted(old_attributes.keys() | new_attributes.keys()):
            old, new = old_attributes.get(key), new_attributes.get(key)
            if old != new:
                differ("pin", f"{name}: {key} {' '.join(new) if new else 'absent'}, frozen {' '.join(old) if old else 'absent'}")
        if len(old_ports) != len(new_ports):
            differ("pin", f"{name}: {len(new_ports)} ports, frozen {len(old_ports)}")
            continue
        for index, ((old_shapes, old_place), (new_shapes, new_place)) in enumerate(zip(old_ports, new_ports)):
            if old_place != new_place:
                def placement(place):
                    return f"{place[0]} {at(place[1])} {place[2]}" if place else "unplaced"
                differ("pin", f"{name}: port {index} {placement(new_place)}, frozen {placement(old_place)}")
            if old_shapes != new_shapes:
                def shapes(items):
                    return ", ".join(f"{' '.join(head)} {' '.join(map(at, points))}" for _key, head, points in items) or "none"
                differ("pin", f"{name}: port {index} shapes {shapes(new_shapes)}, frozen {shapes(old_shapes)}")

    # MACROS
    fields = ("master", "status", "location", "orientation")
    for name in sorted(frozen["macros"]):
        old = frozen["macros"][name]
        new = layout["macros"].get(name)
        if new is None:
            differ("macro", f"{name}: missing")
            continue
        for field, old_value, new_value in zip(fields, old, new):
            if old_value != new_value:
                if field == "location":
                    old_value, new_value = (at(value) if value else "none" for value in (old_value, new_value))
                differ("macro", f"{name}: {field} {new_value}, frozen {old_value}")
    for name in sorted(layout["macros"].keys() - frozen["macros"].keys()):
        master, status, location, orient = layout["macros"][name]
        differ("macro", f"{name}: {master} {status} at {at(location) if location else 'none'} {orient}, not in the frozen layout")

    # POWER GRID
    def element_text(element):
        if element[0] in ("POLYGON", "RECT", "VIA"):
            return f"{element[0]} {' '.join(element[1])} {' '.join(map(at, element[2]))}"
        status, layer, width, extras, path = element
        words = [status, layer, um(width)] + [f"{key} {value}" for key, value in extras]
        for item in path:
            if item[0] == "VIA":
                words.append(f"{item[1]}{' ' + item[2] if item[2] else ''}")
            elif item[0] in ("MASK", "DO"):
                words.append(" ".join(item))
            else:
                words.append(at(item))
        return " ".join(words)

    used_vias = set()
    grid_counts = {}
    for net in sorted(frozen["special"].keys() | layout["special"].keys()):
        if net not in layout["special"]:
            differ("grid", f"{net}: special net missing")
            continue
        if net not in frozen["special"]:
            differ("grid", f"{net}: special net not in the frozen layout")
            continue
        (old_attributes, old_shapes), (new_attributes, new_shapes) = frozen["special"][net], layout["special"][net]
        for key in sorted(old_attributes.keys() | new_attributes.keys()):
            old, new = old_attributes.get(key), new_attributes.get(key)
            if old != new:
                differ("grid", f"{net}: {key} {' '.join(new) if new else 'absent'}, frozen {' '.join(old) if old else 'absent'}")
        for element in sorted((old_shapes - new_shapes).elements(), key=repr):
            differ("grid", f"{net}: missing {element_text(element)}")
        for element in sorted((new_shapes - old_shapes).elements(), key=repr):
            differ("grid", f"{net}: not in the frozen layout {element_text(element)}")
        grid_counts[net] = sum(old_shapes.values())
        for side in (old_shapes, new_shapes):
            for element in side:
                if element[0] == "VIA":
                    used_vias.add(element[1][0])
                elif element[0] not in ("POLYGON", "RECT"):
                    used_vias.update(item[1] for item in element[4] if item[0] == "VIA")
    for side in (frozen, layout):
        for attributes, ports in side["pins"].values():
            for shapes, _place in ports:
                used_vias.update(head[0] for key, head, _points in shapes if key == "VIA")
    for name in sorted(used_vias):
        old, new = frozen["vias"].get(name), layout["vias"].get(name)
        if old != new:
            differ("via", f"{name}: {' '.join(new) if new else 'not defined'}, frozen {' '.join(old) if old else 'not defined'}")

    # RESULT
    seconds = time.monotonic() - start
    print(f"frozen {args.frozen}")
    print(f"layout {args.layout}")
    print(f"outline: die {' '.join(map(at, frozen['die']))}, core {' '.join(map(at, core_box(frozen['rows'].values())))}, {len(frozen['rows'])} rows")
    print(f"pins: {len(frozen['pins'])} in the frozen layout, {len(layout['pins'])} in the layout")
    print(f"macros: {len(frozen['macros'])} in the frozen layout, {len(layout['macros'])} in the layout")
    for net in sorted(grid_counts):
        print(f"grid {net}: {grid_counts[net]} wires and vias in the frozen layout, {sum(layout['special'][net][1].values())} in the layout")
    for message in failures:
        print("FAIL", message)
    for group, count in sorted(groups.items()):
        if count > MESSAGES_PER_GROUP:
            print(f"FAIL {group}: {count - MESSAGES_PER_GROUP} more differences not listed")
    if failures:
        count = sum(groups.values())
        print(f"frozen layout check: failed, {count} difference{'' if count == 1 else 's'} ({seconds:.0f} s)")
        return 1
    print(f"frozen layout check: passed ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
