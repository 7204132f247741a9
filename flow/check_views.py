#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  block LEF abstract against the routed layout
# ------------------------------------------------------------------

import argparse
import bisect
import os
import re
import subprocess
import sys
from collections import defaultdict

EXAMPLES = 10

# Placement orientations as (x, y) -> (x', y') about the origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Faults:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        print(f"FAIL: {text}")

    def add_many(self, kind, items):
        for item in items[:EXAMPLES]:
            self.add(f"{kind}: {item}")
        if len(items) > EXAMPLES:
            self.add(f"{kind}: and {len(items) - EXAMPLES} more")


def to_dbu(value, dbu):
    return int(round(float(value) * dbu))


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return "(" + " ".join(um(value, dbu) for value in box) + ")"


def interior_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

def read_settings(path):
    script = (f"source {{{path}}}\n"
              "puts $die_box\nputs $notch_box\nputs $pin_setback\nputs $tech_lef\nputs [concat $cell_lef $sram_lefs]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_views: {path} did not source: {result.stderr.strip()}")
    die_box, notch_box, setback, tech_lef, cell_lefs = result.stdout.splitlines()[-5:]
    return ([float(value) for value in die_box.split()], [float(value) for value in notch_box.split()],
            float(setback), tech_lef, cell_lefs.split())


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def lef_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#.*", "", text)
    for statement in re.split(r";|\n", text):
        words = statement.split()
        if words:
            yield words


def read_routing_layers(path):
    layers = []
    name = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
        elif words[0] == "TYPE" and name and words[1] == "ROUTING":
            layers.append(name)
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
    return layers


# Size, pins with their shapes by layer, and obstructions by layer
def read_macros(path, dbu):
    macros = {}
    macro = pin = None
    in_obs = in_port = False
    layer = None
    for words in lef_statements(path):
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "obs": defaultdict(list),
                     "layers": set(), "polygons": 0}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (to_dbu(words[1], dbu), to_dbu(words[3], dbu))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (to_dbu(words[1], dbu), to_dbu(words[2], dbu))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1].upper()
        elif key == "PORT":
            in_port = True
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER" and (in_port or in_obs):
            layer = words[1]
            macro["layers"].add(layer)
        elif key == "RECT" and (in_port or in_obs):
            values = words[3:] if words[1] == "MASK" else words[1:]
            box = tuple(to_dbu(value, dbu) for value in values[:4])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            target = macro["obs"] if in_obs else pin["shapes"]
            target[layer].append(box)
        elif key == "POLYGON" and (in_port or in_obs):
            macro["polygons"] += 1
        elif key == "END":
            name = words[1] if len(words) > 1 else None
            if in_port and name is None:
                in_port = False
            elif in_obs and name is None:
                in_obs = False
            elif pin is not None and name == pin["name"]:
                pin = None
            elif name == macro["name"]:
                macro = None
    return macros


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

# The nets are not read
def def_sections(path):
    header = {}
    sections = defaultdict(list)
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS"):
                    current = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                elif words[0] == "UNITS":
                    header["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement += words
            if statement[-1] == ";":
                sections[current].append(statement[:-1])
                statement = []
    return header, sections


def place_box(box, location, orientation):
    turn = ORIENTATIONS[orientation]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = sorted(location[0] + corner[0] for corner in corners)
    ys = sorted(location[1] + corner[1] for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def_pins(statements):
    pins = {}
    for words in statements:
        name = words[1]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1].lower()
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1].upper()
        text = " ".join(words)
        ports = re.split(r"\+ PORT\b", text)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            location = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pin["shapes"][layer].append(place_box([int(value) for value in box], location, place.group(3)))
        pins[name] = pin
    return pins


def read_components(statements, macros):
    placed = []
    unknown = set()
    for words in statements:
        name, master = words[1], words[2]
        text = " ".join(words)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not place:
            continue
        if master not in macros or macros[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        placed.append((name, master, (x, y, x + width, y + height)))
    return placed, unknown


# ------------------------------------------------------------------
# Netlist and pin list
# ------------------------------------------------------------------

# Bit-blasted ports of the first module
def read_netlist_ports(path):
    ports = {}
    with open(path) as handle:
        text = handle.read(1 << 20)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text + " endmodule", re.S)
    if not module:
        sys.exit(f"check_views: no module in {path}")
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", module.group(3), re.M):
        for name in (value.strip() for value in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return module.group(1), ports


def read_pin_list(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            values = line.split()
            if values:
                rows[values[0]] = dict(zip(header, values))
    return rows


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

# Edges of the L as (side, axis, position, low, high), named as in the pin list
def outline_edges(die, notch):
    x0, y0, x1, y1 = die
    nx0, ny0 = notch[0], notch[1]
    return [
        ("west", "x", x0, y0, y1),
        ("south", "y", y0, x0, x1),
        ("east", "x", x1, y0, ny0),
        ("notch_north", "y", ny0, nx0, x1),
        ("notch_east", "x", nx0, ny0, y1),
        ("north", "y", y1, x0, nx0),
    ]


def nearest_edge(edges, box):
    center_x = (box[0] + box[2]) / 2
    center_y = (box[1] + box[3]) / 2

    def distance(edge):
        _, axis, position, low, high = edge
        along, across = (center_y, center_x) if axis == "x" else (center_x, center_y)
        return abs(across - position) + max(low - along, 0, along - high)
    return min(edges, key=distance)


# Gap from the shape to its edge, and the way out: that gap and the
# outermost database unit of the shape
def edge_gap(edge, box):
    _, axis, position, _, _ = edge
    low, high = (box[0], box[2]) if axis == "x" else (box[1], box[3])
    if low + high >= 2 * position:
        gap, span = max(low - position, 0), (min(position, low), low + 1)
    else:
        gap, span = max(position - high, 0), (high - 1, max(position, high))
    if axis == "x":
        return gap, (span[0], box[1], span[1], box[3])
    return gap, (box[0], span[0], box[2], span[1])


# Union of the rectangles of one layer
class Cover:
    def __init__(self, boxes, bin_size):
        self.bin_size = bin_size
        self.bins = defaultdict(list)
        self.bands = {}
        for box in boxes:
            for index in range(box[1] // bin_size, box[3] // bin_size + 1):
                self.bins[index].append(box)

    def band(self, low, high):
        key = (low, high)
        if key in self.bands:
            return self.bands[key]
        boxes = {box for index in range(low // self.bin_size, high // self.bin_size + 1)
                 for box in self.bins.get(index, ()) if box[1] < high and box[3] > low}
        cuts = sorted({low, high} | {y for box in boxes for y in (box[1], box[3]) if low < y < high})
        covered = None
        for bottom, top in zip(cuts, cuts[1:]):
            spans = sorted((box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top)
            merged = []
            for start, end in spans:
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            covered = merged if covered is None else intersect(covered, merged)
            if not covered:
                break
        result = ([span[0] for span in covered or []], [span[1] for span in covered or []])
        self.bands[key] = result
        return result

    def holds(self, box):
        starts, ends = self.band(box[1], box[3])
        index = bisect.bisect_right(starts, box[0]) - 1
        return index >= 0 and ends[index] >= box[2]


def intersect(first, second):
    result = []
    i = j = 0
    while i < len(first) and j < len(second):
        start = max(first[i][0], second[j][0])
        end = min(first[i][1], second[j][1])
        if start < end:
            result.append([start, end])
        if first[i][1] < second[j][1]:
            i += 1
        else:
            j += 1
    return result


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_size(faults, block, die, frozen, dbu):
    width, height = block["size"]
    if block["origin"] != (0, 0):
        faults.add(f"LEF ORIGIN is {box_text(block['origin'], dbu)}, not (0 0)")
    if die[0] != 0 or die[1] != 0:
        faults.add(f"DEF DIEAREA starts at {box_text(die[:2], dbu)}, not at the origin of the abstract")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        faults.add(f"LEF SIZE {um(width, dbu)} x {um(height, dbu)} is not the DEF DIEAREA {box_text(die, dbu)}")
    if tuple(die) != tuple(frozen):
        faults.add(f"DEF DIEAREA {box_text(die, dbu)} is not the frozen die box {box_text(frozen, dbu)}")
    if (width, height) != (frozen[2] - frozen[0], frozen[3] - frozen[1]):
        faults.add(f"LEF SIZE {um(width, dbu)} x {um(height, dbu)} is not the frozen die box {box_text(frozen, dbu)}")


# An instance is covered when its whole outline lies in the union of the
# OBS rectangles of every routing layer that its master draws on.
def check_cover(faults, block, placed, macros, routing_layers, dbu):
    covers = {}
    misses = defaultdict(list)
    checked = defaultdict(int)
    for name, master, box in placed:
        for layer in sorted(macros[master]["layers"] & set(routing_layers)):
            if layer not in covers:
                covers[layer] = Cover(block["obs"].get(layer, []), 10 * dbu)
            checked[layer] += 1
            if not covers[layer].holds(box):
                misses[layer].append(f"{name} ({master}) at {box_text(box, dbu)}")
    for layer in routing_layers:
        if misses[layer]:
            faults.add_many(f"not under the {layer} obstruction of the LEF ({len(misses[layer])} of "
                            f"{checked[layer]} instances)", misses[layer])
    return checked


def check_notch(faults, block, notch, dbu):
    inside = []
    for layer, boxes in sorted(block["obs"].items()):
        inside += [f"OBS {layer} {box_text(box, dbu)}" for box in boxes if interior_overlap(box, notch)]
    for name, pin in sorted(block["pins"].items()):
        for layer, boxes in sorted(pin["shapes"].items()):
            inside += [f"PIN {name} {layer} {box_text(box, dbu)}" for box in boxes if interior_overlap(box, notch)]
    for shape in inside:
        faults.add(f"shape inside the notch {box_text(notch, dbu)}: {shape}")


def check_pins(faults, block, def_pins, netlist_ports, pin_rows, edges, setback, dbu):
    lef_signal = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    sources = {"LEF": set(lef_signal), "netlist": set(netlist_ports), "pin list": set(pin_rows), "DEF": set(def_signal)}
    for name in sorted(set.union(*sources.values())):
        missing = [source for source, names in sources.items() if name not in names]
        if missing:
            faults.add(f"port {name} is missing from the {', '.join(missing)}")

    for name in sorted(set(lef_signal) & set(def_signal)):
        lef_pin, def_pin = lef_signal[name], def_signal[name]
        lef_shapes = {layer: sorted(boxes) for layer, boxes in lef_pin["shapes"].items()}
        def_shapes = {layer: sorted(boxes) for layer, boxes in def_pin["shapes"].items()}
        if lef_shapes != def_shapes:
            faults.add(f"pin {name}: LEF {shape_text(lef_shapes, dbu)} is not DEF {shape_text(def_shapes, dbu)}")
        directions = {lef_pin["direction"], def_pin["direction"]}
        if name in netlist_ports:
            directions.add(netlist_ports[name])
        if name in pin_rows:
            directions.add(pin_rows[name]["direction"])
        if len(directions) != 1:
            faults.add(f"pin {name}: directions differ ({', '.join(sorted(str(value) for value in directions))})")

        shapes = [(layer, box) for layer, boxes in lef_shapes.items() for box in boxes]
        if len(shapes) != 1:
            faults.add(f"pin {name}: {len(shapes)} LEF shapes, one expected")
            continue
        layer, box = shapes[0]
        edge = nearest_edge(edges, box)
        side = edge[0]
        # A top router reaches the pin from outside, on its own layer
        gap, strip = edge_gap(edge, box)
        if gap > setback:
            faults.add(f"pin {name}: LEF shape {box_text(box, dbu)} is {um(gap, dbu)} um inside the {side} edge, "
                       f"more than the pin setback of {um(setback, dbu)}")
        blocked = [obstruction for obstruction in block["obs"].get(layer, []) if interior_overlap(obstruction, strip)]
        if blocked:
            faults.add(f"pin {name}: {layer} obstruction {box_text(blocked[0], dbu)} closes the pin's way out "
                       f"to the {side} edge")

        if name not in pin_rows:
            continue
        row = pin_rows[name]
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        listed = (float(row["x"]) * dbu, float(row["y"]) * dbu)
        width = box[2] - box[0] if edge[1] == "y" else box[3] - box[1]
        if side != row["side"]:
            faults.add(f"pin {name}: LEF edge {side}, pin list {row['side']}")
        if layer != row["layer"]:
            faults.add(f"pin {name}: LEF layer {layer}, pin list {row['layer']}")
        # The pin list rounds to 0.001 um, so a centre on a half unit may differ by 0.5
        if abs(center[0] - listed[0]) > 0.5 + 1e-6 or abs(center[1] - listed[1]) > 0.5 + 1e-6:
            faults.add(f"pin {name}: LEF centre ({um(center[0], dbu)} {um(center[1], dbu)}) is not the pin list's "
                       f"({row['x']} {row['y']})")
        if abs(width - float(row["width"]) * dbu) > 0.5 + 1e-6:
            faults.add(f"pin {name}: LEF width {um(width, dbu)}, pin list {row['width']}")
    return len(lef_signal)


def check_supply_pins(faults, block, def_pins, dbu):
    lef_supply = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    def_supply = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(lef_supply) ^ set(def_supply)):
        faults.add(f"supply pin {name} is only in the {'LEF' if name in lef_supply else 'DEF'}")
    for name in sorted(set(lef_supply) & set(def_supply)):
        lef_shapes = {layer: sorted(boxes) for layer, boxes in lef_supply[name]["shapes"].items()}
        def_shapes = {layer: sorted(boxes) for layer, boxes in def_supply[name]["shapes"].items()}
        if lef_shapes != def_shapes:
            faults.add(f"supply pin {name}: LEF shapes differ from the DEF's")


def shape_text(shapes, dbu):
    return "; ".join(f"{layer} {box_text(box, dbu)}" for layer, boxes in sorted(shapes.items()) for box in boxes) or "none"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the block's LEF abstract against its DEF, netlist and pin list.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--die-box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--notch-box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--tech-lef")
    parser.add_argument("--cell-lef", action="append")
    args = parser.parse_args()

    die_box, notch_box, setback, tech_lef, cell_lefs = read_settings(args.settings)
    die_box = args.die_box or die_box
    notch_box = args.notch_box or notch_box
    tech_lef = args.tech_lef or tech_lef
    cell_lefs = args.cell_lef or cell_lefs
    for path in [args.lef, args.def_file, args.netlist, args.pins, tech_lef] + cell_lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_views: {path} not found")

    header, sections = def_sections(args.def_file)
    dbu = header["dbu"]
    die = header["die"]
    frozen = [to_dbu(value, dbu) for value in die_box]
    notch = [to_dbu(value, dbu) for value in notch_box]

    macros = {}
    for path in cell_lefs:
        macros.update(read_macros(path, dbu))
    routing_layers = read_routing_layers(tech_lef)

    blocks = read_macros(args.lef, dbu)
    module, netlist_ports = read_netlist_ports(args.netlist)
    if module not in blocks:
        sys.exit(f"check_views: {args.lef} has no MACRO {module}")
    block = blocks[module]
    pin_rows = read_pin_list(args.pins)
    def_pins = read_def_pins(sections["PINS"])
    placed, unknown = read_components(sections["COMPONENTS"], macros)

    faults = Faults()
    if unknown:
        faults.add(f"masters without a LEF view, not checked: {' '.join(sorted(unknown))}")
    if block["polygons"]:
        faults.add(f"{block['polygons']} POLYGON shapes in the LEF, which this check does not read")

    check_size(faults, block, die, frozen, dbu)
    checked = check_cover(faults, block, placed, macros, routing_layers, dbu)
    check_notch(faults, block, notch, dbu)
    signal_pins = check_pins(faults, block, def_pins, netlist_ports, pin_rows, outline_edges(frozen, notch),
                             to_dbu(setback, dbu), dbu)
    check_supply_pins(faults, block, def_pins, dbu)

    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(checked.items()))
    summary = (f"{module}: size {um(block['size'][0], dbu)} x {um(block['size'][1], dbu)}, "
               f"{len(placed)} placed instances under the obstructions ({layers}), "
               f"{signal_pins} signal pins against netlist, pin list and DEF, notch {box_text(notch, dbu)} free")
    if faults.count:
        print(f"FAIL: {faults.count} {'fault' if faults.count == 1 else 'faults'} in {args.lef}")
        sys.exit(1)
    print(f"PASS: {summary}")


if __name__ == "__main__":
    main()
