#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

DERATE = 0.7 * 0.5
BUDGET = {
    "Metal1": 0.35, "Metal2": 0.70, "Metal3": 0.70, "Metal4": 0.70, "Metal5": 0.70,
    "TopMetal1": 5.25, "TopMetal2": 5.6,
    "Via1": 0.14, "Via2": 0.14, "Via3": 0.14, "Via4": 0.14, "TopVia1": 0.49, "TopVia2": 3.5,
}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000


class Unreadable(Exception):
    pass


def lef_statements(path):
    # statements with the blocks that hold them, as ((KIND, name), ...), [tokens]
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    stack = []
    statement = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        word = token.upper()
        top = stack[-1][0] if stack else None
        if not statement and word == "END":
            if not stack:
                return
            kind, name = stack.pop()
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] == name else 1
            continue
        if not statement and index + 1 < len(tokens):
            named = (top is None and word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")) or (top == "MACRO" and word == "PIN")
            plain = (top is None and word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING")) or (top == "MACRO" and word == "OBS") or (top == "PIN" and word == "PORT")
            if named:
                stack.append((word, tokens[index + 1]))
                index += 2
                if index < len(tokens) and tokens[index].upper() in ("DEFAULT", "GENERATE"):
                    index += 1
                continue
            if plain:
                stack.append((word, token if top is None else None))
                index += 1
                continue
        if token == ";":
            yield tuple(stack), statement
            statement = []
        else:
            statement.append(token)
        index += 1
    if stack:
        raise Unreadable(f"{path}: {stack[-1][0]} {stack[-1][1]} has no end")


def read_tech(path):
    layers, vias = {}, {}
    for blocks, statement in lef_statements(path):
        if len(blocks) != 1 or not statement:
            continue
        kind, name = blocks[0]
        word = statement[0].upper()
        if kind == "LAYER":
            layer = layers.setdefault(name, {"name": name, "type": None, "width": None, "dc": None})
            if word == "TYPE":
                layer["type"] = statement[1].upper()
            elif word == "WIDTH" and len(statement) == 2:
                layer["width"] = float(statement[1])
            elif word == "DCCURRENTDENSITY":
                if len(statement) != 3 or statement[1].upper() != "AVERAGE":
                    raise Unreadable(f"{path}: DCCURRENTDENSITY of {name} is a table, which is not read")
                layer["dc"] = float(statement[2])
        elif kind == "VIA":
            via = vias.setdefault(name, {"cuts": defaultdict(list), "layer": None})
            if word == "LAYER":
                via["layer"] = statement[1]
            elif word == "RECT" and via["layer"]:
                via["cuts"][via["layer"]].append([float(value) for value in statement[1:] if value not in ("(", ")")][-4:])
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    layers = {name: layers[name] for name in order}
    for via in vias.values():
        via["cuts"] = {layer: boxes for layer, boxes in via["cuts"].items() if layers.get(layer, {}).get("type") == "CUT"}
    return layers, order, vias


def limits(layers, order):
    # mA/um on routing layers, mA a cut on cut layers
    table, below = {}, {}
    for name in order:
        if layers[name]["dc"] is not None:
            table[name] = DERATE * layers[name]["dc"]
    for index, name in enumerate(order):
        if layers[name]["type"] == "CUT" and 0 < index < len(order) - 1:
            down, up = order[index - 1], order[index + 1]
            if layers[down]["type"] == "ROUTING" and layers[up]["type"] == "ROUTING":
                below[(down, up)] = name
    return table, below


def read_macros(paths):
    macros = {}
    for path in paths:
        port_layer = None
        for blocks, statement in lef_statements(path):
            if not blocks or blocks[0][0] != "MACRO" or not statement:
                continue
            macro = macros.setdefault(blocks[0][1], {"class": "", "size": (0.0, 0.0), "pins": defaultdict(list)})
            word = statement[0].upper()
            if len(blocks) == 1 and word == "CLASS":
                macro["class"] = " ".join(statement[1:]).upper()
            elif len(blocks) == 1 and word == "SIZE":
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif len(blocks) == 3 and blocks[2][0] == "PORT" and word == "LAYER":
                port_layer = statement[1]
            elif len(blocks) == 3 and blocks[2][0] == "PORT" and word == "RECT":
                values = [float(value) for value in statement[1:] if value not in ("(", ")") and not value.isalpha()]
                macro["pins"][blocks[1][1]].append((port_layer, values[-4:]))
    return macros


def orient(box, orientation, width, height):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        moved.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation])
    (a, b), (c, d) = moved
    return min(a, c), min(b, d), max(a, c), max(b, d)


def def_statements(path, section):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    inside = False
    statement = []
    with stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " ") or line.strip() == section:
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for token in line.split():
                if token == ";":
                    yield statement
                    statement = []
                else:
                    statement.append(token)
    if inside:
        raise Unreadable(f"{path}: {section} has no end")


def read_def(path, nets, macros, tech_vias, cut_layers):
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    break
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")

    # cut layer, cut count and cut outline of each via
    vias = {}
    for name, via in tech_vias.items():
        for layer, boxes in via["cuts"].items():
            scaled = [[round(value * units) for value in box] for box in boxes]
            vias[name] = (layer, len(boxes), (min(b[0] for b in scaled), min(b[1] for b in scaled),
                                              max(b[2] for b in scaled), max(b[3] for b in scaled)))
    for tokens in def_statements(path, "VIAS"):
        name = tokens[1]
        fields = " ".join(tokens[2:])
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
        if layers:
            size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", fields).groups()]
            spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", fields).groups()]
            rows, columns = (1, 1)
            match = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
            if match:
                rows, columns = int(match.group(1)), int(match.group(2))
            shift = [0, 0]
            match = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", fields)
            if match:
                shift = [int(match.group(1)), int(match.group(2))]
            if "+ PATTERN" in fields:
                raise Unreadable(f"{path}: via {name} has a cut pattern, which is not read")
            span_x = columns * size[0] + (columns - 1) * spacing[0]
            span_y = rows * size[1] + (rows - 1) * spacing[1]
            vias[name] = (layers.group(2), rows * columns,
                          (shift[0] - span_x // 2, shift[1] - span_y // 2, shift[0] + span_x // 2, shift[1] + span_y // 2))
        else:
            cuts = defaultdict(list)
            for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields):
                cuts[layer].append([int(value) for value in box])
            for layer, boxes in cuts.items():
                if layer in cut_layers:
                    vias[name] = (layer, len(boxes), (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                      max(b[2] for b in boxes), max(b[3] for b in boxes)))

    # placed cells, pads and macros
    components = {}
    for tokens in def_statements(path, "COMPONENTS"):
        if len(tokens) < 3 or tokens[2] not in macros:
            continue
        text = " ".join(tokens)
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            components[tokens[1]] = (tokens[2], int(match.group(1)), int(match.group(2)), match.group(3))

    # supply ports
    ports = defaultdict(list)
    for tokens in def_statements(path, "PINS"):
        text = " ".join(tokens)
        match = re.search(r"\+ NET (\S+)", text)
        if not match or match.group(1) not in nets:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                r"(?:(?!\+ LAYER).)*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
            layer, *values, orientation = port.groups()
            x1, y1, x2, y2, x, y = (int(value) for value in values)
            if orientation != "N":
                raise Unreadable(f"{path}: port of {match.group(1)} in orientation {orientation}, which is not read")
            ports[match.group(1)].append((tokens[1], layer, (x + x1, y + y1, x + x2, y + y2)))

    # special wiring and the pins on each supply net
    shapes = {net: defaultdict(list) for net in nets}
    pins = {net: defaultdict(list) for net in nets}
    placed = {net: [] for net in nets}
    for tokens in def_statements(path, "SPECIALNETS"):
        if len(tokens) < 2 or tokens[1] not in nets:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            instance, pin = tokens[index + 1], tokens[index + 2]
            for name, (master, x, y, orientation) in components.items():
                if instance in ("*", name) and pin in macros[master]["pins"]:
                    width, height = (round(value * units) for value in macros[master]["size"])
                    kind = "PIN" if macros[master]["class"].startswith(("PAD", "BLOCK", "COVER")) else "CELL"
                    for layer, box in macros[master]["pins"][pin]:
                        left, bottom, right, top = orient([round(value * units) for value in box], orientation, width, height)
                        shapes[net][layer].append((x + left, y + bottom, x + right, y + top, kind))
                        if kind == "PIN":
                            pins[net][name].append((layer, (x + left, y + bottom, x + right, y + top)))
            index += 4
        read_wiring(path, net, tokens[index:], vias, shapes[net], placed[net])
    return units, vias, components, ports, shapes, pins, placed



def read_wiring(path, net, tokens, vias, shapes, placed):
    index = 0
    layer = None
    width = 0
    kind = ""
    points = []

    def point(at):
        if tokens[at] != "(":
            raise Unreadable(f"{path}: {net}: a point was expected at '{' '.join(tokens[at:at + 6])}'")
        closing = tokens.index(")", at)
        values = tokens[at + 1:closing]
        return values, closing + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
            layer, width, kind, points = tokens[index], int(tokens[index + 1]), "", []
            index += 2
        elif token == "NEW":
            layer, width, kind, points = tokens[index + 1], int(tokens[index + 2]), "", []
            index += 3
        elif token == "+" and tokens[index + 1] == "SHAPE":
            kind = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] in ("MASK", "STYLE"):
            index += 3
        elif token == "+" and tokens[index + 1] == "RECT":
            rect_layer = tokens[index + 2]
            (x1, y1), after = point(index + 3)
            (x2, y2), after = point(after)
            shapes[rect_layer].append((min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)), max(int(y1), int(y2)), "RECT"))
            index = after
        elif token == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
        elif token == "+" and tokens[index + 1] == "SHIELD":
            raise Unreadable(f"{path}: {net}: shield wiring is not read")
        elif token == "(":
            values, index = point(index)
            x = int(values[0]) if values[0] != "*" else points[-1][0]
            y = int(values[1]) if values[1] != "*" else points[-1][1]
            if points and layer is not None:
                (x0, y0) = points[-1]
                half = width // 2
                if x0 == x:
                    box = (x - half, min(y0, y), x + half, max(y0, y))
                elif y0 == y:
                    box = (min(x0, x), y - half, max(x0, x), y + half)
                else:
                    raise Unreadable(f"{path}: {net}: a diagonal wire on {layer}")
                shapes[layer].append(box + (kind,))
            points.append((x, y))
        elif token in vias:
            x, y = points[-1]
            placed.append((token, x, y))
            index += 1
            if index < len(tokens) and tokens[index] == "DO":
                raise Unreadable(f"{path}: {net}: via arrays (DO ... BY) are not read")
        else:
            raise Unreadable(f"{path}: {net}: unknown item '{' '.join(tokens[index:index + 6])}'")


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(column, row)].append((box, item))

    def at(self, x, y, reach=0):
        found = []
        for column in range((x - reach) // BUCKET, (x + reach) // BUCKET + 1):
            for row in range((y - reach) // BUCKET, (y + reach) // BUCKET + 1):
                for box, item in self.buckets.get((column, row), ()):
                    if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found.append((box, item))
        return found


def cross_section(candidates, across, low_at, high_at):
    spans = sorted((box[across], box[across + 2]) for box in candidates)
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for low, high in merged:
        if low <= min(low_at, high_at) and max(low_at, high_at) <= high:
            return high - low
    return 0


def segment_width(index, a, b):
    horizontal = abs(b[0] - a[0]) >= abs(b[1] - a[1])
    across = 1 if horizontal else 0
    both = [(box, kind) for box, kind in index.at(*a) if box[0] <= b[0] <= box[2] and box[1] <= b[1] <= box[3]]
    if both:
        return cross_section([box for box, _ in both], across, a[across], b[across]), {kind for _, kind in both}
    # the segment joins two abutting shapes
    widths, kinds = [], set()
    for end in (a, b):
        found = index.at(*end)
        if not found:
            return 0, set()
        widths.append(cross_section([box for box, _ in found], across, end[across], end[across]))
        kinds.update(kind for _, kind in found)
    return min(widths), kinds


def read_currents(path, known):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Unreadable(f"{path}: header is {header}, not {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(value) for value in (row[1], row[2], row[4], row[5], row[6])]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number}: not read: {','.join(row)}")
            for layer in (row[0], row[3]):
                if layer not in known:
                    raise Unreadable(f"{path} line {number}: unknown layer {layer}")
            rows.append((row[0], (round(values[0] * 1000), round(values[1] * 1000)),
                         row[3], (round(values[2] * 1000), round(values[3] * 1000)), abs(values[4])))
    if not rows:
        raise Unreadable(f"{path}: no segments")
    return rows


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise Unreadable(f"{path}: columns {reader.fieldnames}, not {sorted(wanted)}")
        voltages = []
        for number, row in enumerate(reader, start=2):
            try:
                voltages.append((float(row["Voltage"]), row["Instance"]))
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {number}: not read")
    if not voltages:
        raise Unreadable(f"{path}: no pins")
    return voltages


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description="supply current of every wire, via, ring segment and pad connection against the derated DC limit")
    parser.add_argument("--ir", default="build/signoff/fog_chip/ir", help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="layout", default="build/pnr/final.def")
    parser.add_argument("--workload-mw", type=float, required=True, help="core-rail power that the currents were solved at")
    parser.add_argument("--peak-mw", type=float, required=True, help="largest core-rail power of the workload, scan shift and memory BIST")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", default=str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--macro-lef", nargs="*", default=[
        str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), str(kit / "sg13g2_io/lef/sg13g2_io.lef"), str(flow / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"),
        str(kit / "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")])
    arguments = parser.parse_args()

    try:
        failed = check(arguments)
    except Unreadable as error:
        print(f"em: FAIL, {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"em: FAIL, an input could not be read ({type(error).__name__}: {error})")
        return 1
    return 1 if failed else 0


def check(arguments):
    if arguments.workload_mw <= 0 or arguments.peak_mw < arguments.workload_mw:
        raise Unreadable(f"peak {arguments.peak_mw} mW must be at least the workload's {arguments.workload_mw} mW")
    scale = 1.25 * arguments.peak_mw / arguments.workload_mw
    print(f"currents scaled by 1.25 x {arguments.peak_mw:g} mW / {arguments.workload_mw:g} mW of core-rail power = {scale:.3f}")

    layers, order, tech_vias = read_tech(arguments.tech_lef)
    table, below = limits(layers, order)
    failed = False
    for name, budget in BUDGET.items():
        if name not in table or abs(table[name] - budget) > 1e-9:
            print(f"limit of {name}: {table.get(name)} from the LEF, {budget} in the budget")
            failed = True
    if failed:
        raise Unreadable("the LEF's DC limits disagree with the budget")

    macros = read_macros(arguments.macro_lef)
    units, vias, components, ports, shapes, pins, placed = read_def(
        arguments.layout, set(arguments.nets), macros, tech_vias, {name for name in order if layers[name]["type"] == "CUT"})
    routing = {name for name in order if layers[name]["type"] == "ROUTING"}

    worst = {}
    over = []
    grid_layers = defaultdict(set)
    inside_counts = defaultdict(int)
    die = read_die(arguments.layout)

    # items listed apart repeat a judged item, so they are not counted again
    def judge(key, fraction, text, apart=False):
        if key not in worst or fraction > worst[key][0]:
            worst[key] = (fraction, text)
        if fraction > 1.0 and not apart:
            over.append(f"{key}: {fraction:.3f} {text}")

    for net in arguments.nets:
        folder = Path(arguments.ir)
        rows = read_currents(folder / f"{net}.current.csv", routing)
        voltages = read_voltages(folder / f"{net}.voltage.csv")
        solved = solved_power(folder / f"{net}.log")
        if solved is None:
            print(f"{net}: no solver log, the currents are taken as solved at {arguments.workload_mw:g} mW")
        elif abs(solved - arguments.workload_mw) > 0.01 * arguments.workload_mw:
            print(f"{net}: the currents were solved at {solved:g} mW, not at the workload's {arguments.workload_mw:g} mW of core-rail power")
            failed = True
        else:
            print(f"{net}: currents solved at {solved:g} mW")

        wires = {layer: Index() for layer in routing}
        rings = {layer: Index() for layer in routing}
        for layer, boxes in shapes[net].items():
            if layer not in wires:
                raise Unreadable(f"{net}: a wire or pin on {layer}, which is no routing layer")
            for box in boxes:
                wires[layer].add(box[:4], box[4])
                if box[4] == "RING":
                    rings[layer].add(box[:4], box[:4])
            if boxes:
                grid_layers[layer].update(box[4] for box in boxes)
        cuts = defaultdict(Index)
        for name, x, y in placed[net]:
            layer, count, (x1, y1, x2, y2) = vias[name]
            cuts[layer].add((x + x1, y + y1, x + x2, y + y2), (name, x, y, count))

        unmatched = []
        inside_cells = 0
        via_current = defaultdict(float)
        for layer0, a, layer1, b, current in rows:
            current *= scale
            where = f"({a[0] / units:g}, {a[1] / units:g})-({b[0] / units:g}, {b[1] / units:g})"
            if layer0 == layer1:
                width, kinds = segment_width(wires[layer0], a, b)
                if width <= 0:
                    unmatched.append(f"{layer0} {where}")
                    continue
                # A standard cell's own pins are the library's, and only the rails and straps are judged.
                if kinds == {"CELL"}:
                    inside_cells += 1
                    inside_counts[layer0] += 1
                    continue
                limit = table[layer0] * width / units
                text = f"{net} {current * 1e3:.3f} mA in {width / units:g} um at {where}"
                judge(layer0, current * 1e3 / limit, text)
                if "RING" in kinds:
                    judge(f"ring {layer0}", current * 1e3 / limit, text)
                    segment = [box for box, _ in rings[layer0].at(*a) if inside(b, box)]
                    if segment:
                        judge(f"ring {net} {layer0} {ring_side(segment[0], die)}", current * 1e3 / limit, text, apart=True)
                continue
            pair = (layer0, layer1) if (layer0, layer1) in below else (layer1, layer0)
            if pair not in below:
                raise Unreadable(f"{net}: a segment joins {layer0} and {layer1}, which no cut layer joins")
            cut = below[pair]
            middle = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
            near = cuts[cut].at(*middle, reach=5 * units)
            if not near:
                unmatched.append(f"{cut} {where}")
                continue
            box, item = min(near, key=lambda entry: math.dist(middle, ((entry[0][0] + entry[0][2]) / 2, (entry[0][1] + entry[0][3]) / 2)))
            via_current[(cut, item)] += current
        for (cut, (name, x, y, count)), current in via_current.items():
            text = f"{net} {current * 1e3:.3f} mA in {count} cuts of {name} at ({x / units:g}, {y / units:g})"
            judge(cut, current * 1e3 / (table[cut] * count), text)
            judge(f"via {name}", current * 1e3 / (table[cut] * count), text, apart=True)
            grid_layers[cut].add("VIA")
        if unmatched:
            print(f"{net}: {len(unmatched)} segments lie on no wire, pin or via of the layout, first {unmatched[0]}")
            failed = True
        print(f"{net}: {inside_cells} segments inside standard-cell pins, not judged")

        # pad connections
        if not ports[net]:
            print(f"{net}: no supply port")
            failed = True
        pads = [name for name in pins[net] if macros[components[name][0]]["class"].startswith("PAD")]
        for port, layer, box in ports[net]:
            entering = scale * sum(current for layer0, a, layer1, b, current in rows if inside(a, box) != inside(b, box))
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if not pads:
                raise Unreadable(f"{net}: no pad cell has a pin on the net")
            name = min(pads, key=lambda pad: math.dist(centre, outline_centre(components[pad], macros, units)))
            outline = pad_outline(components[name], macros, units)
            along = 1 if outline[2] - outline[0] > outline[3] - outline[1] else 0
            edge = outline[along + 2] - outline[along]
            # the pad's rails run along the ring through its whole width, and straps may join them to the core ring
            parts = []
            for pin_layer, pin in pins[net][name]:
                if pin[along + 2] - pin[along] == edge and pin_layer in table:
                    parts.append((pin_layer, pin[3 - along] - pin[1 - along], "rail"))
            for wire_layer, boxes in shapes[net].items():
                for wire in boxes:
                    if wire[4] not in ("PIN", "CELL") and wire_layer in table and overlaps(wire, outline):
                        parts.append((wire_layer, min(wire[2] - wire[0], wire[3] - wire[1]), "strap"))
            capacity = sum(table[part_layer] * width / units for part_layer, width, _ in parts)
            if capacity <= 0:
                print(f"{net}: pad {name} joins the ring by no rail or strap")
                failed = True
                continue
            text = ", ".join(f"{kind} {part_layer} {width / units:g}" for part_layer, width, kind in parts)
            judge("pad connection", entering * 1e3 / capacity, f"{net} {entering * 1e3:.2f} mA into {name} against {capacity:.1f} mA")
            judge(f"pad {name}", entering * 1e3 / capacity, f"{net} {entering * 1e3:.2f} mA against {capacity:.1f} mA", apart=True)
            print(f"{net} pad {name}: {entering * 1e3:.2f} mA against {capacity:.1f} mA ({text} um), {entering * 1e3 / capacity:.3f}")

        low = min(voltages)
        high = max(voltages)
        print(f"{net}: {len(rows)} segments, pin voltages {low[0]:.4f} to {high[0]:.4f} V at workload power")

    print()
    print(f"{'layer':<16} {'limit':>13} {'worst':>7}  place")
    for name in order:
        unit = "mA a cut" if layers[name]["type"] == "CUT" else "mA/um"
        limit = f"{table[name]:.3g} {unit}" if name in table else "none"
        if name in worst:
            note = f", {inside_counts[name]} segments inside standard-cell pins not judged" if inside_counts[name] else ""
            print(f"{name:<16} {limit:>13} {worst[name][0]:7.3f}  {worst[name][1]}{note}")
        elif name not in table:
            print(f"{name:<16} {limit:>13} {'-':>7}  not judged: the technology LEF gives no DC limit"
                  f"{', and the grid has shapes on it' if grid_layers[name] else ''}")
            if grid_layers[name]:
                failed = True
        elif inside_counts[name]:
            print(f"{name:<16} {limit:>13} {'-':>7}  not judged: its {inside_counts[name]} segments lie inside standard-cell pins, which the library sizes")
        elif not grid_layers[name]:
            print(f"{name:<16} {limit:>13} {'-':>7}  not judged: no supply wire or via on this layer")
        elif grid_layers[name] <= {"PIN", "CELL"}:
            print(f"{name:<16} {limit:>13} {'-':>7}  not judged: only pins of cells, pads or SRAMs, in which the solver gives no current")
        else:
            print(f"{name:<16} {limit:>13} {'-':>7}  not judged: the solver gives no current on the grid's wires")
    print()
    print(f"{'core ring':<36} {'worst':>7}  place")
    for name in sorted(key for key in worst if key.startswith("ring ")):
        print(f"{name[5:]:<36} {worst[name][0]:7.3f}  {worst[name][1]}")
    print()
    print(f"{'via':<36} {'worst':>7}  place")
    for name in sorted((key for key in worst if key.startswith("via ")), key=lambda key: -worst[key][0]):
        print(f"{name[4:]:<36} {worst[name][0]:7.3f}  {worst[name][1]}")
    print()
    print(f"{'pad connection':<36} {'worst':>7}  current")
    for name in sorted(key for key in worst if key.startswith("pad ") and key != "pad connection"):
        print(f"{name[4:]:<36} {worst[name][0]:7.3f}  {worst[name][1]}")
    for line in over[:20]:
        print(f"over {line}")
    if over:
        print(f"{len(over)} items over their limit")
        failed = True
    top = max(worst.items(), key=lambda item: item[1][0]) if worst else None
    if failed or top is None:
        print("em: FAIL")
        return True
    print(f"em: PASS, worst {top[1][0]:.3f} on {top[0]}")
    return False


def solved_power(path):
    try:
        text = path.read_text()
    except FileNotFoundError:
        return None
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    match = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no total power")
    return float(match.group(1)) * 1e3


def read_die(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return tuple(int(value) for value in match.groups())
    raise Unreadable(f"{path}: no DIEAREA")


def ring_side(box, die):
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    if box[2] - box[0] >= box[3] - box[1]:
        return "south" if (box[1] + box[3]) / 2 < middle_y else "north"
    return "west" if (box[0] + box[2]) / 2 < middle_x else "east"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def pad_outline(component, macros, units):
    master, x, y, orientation = component
    width, height = (round(value * units) for value in macros[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def outline_centre(component, macros, units):
    x1, y1, x2, y2 = pad_outline(component, macros, units)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


if __name__ == "__main__":
    sys.exit(main())
