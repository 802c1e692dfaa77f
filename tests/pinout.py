#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

SIDES = ["south", "east", "north", "west"]
TABLE_ROW = re.compile(r"^(\d+)\s+(south|east|north|west)\s+(u_pad_\S+)\s+(\S+)\s+(sg13g2_\S+)\s*$")


class Unreadable(Exception):
    pass


def read_macros(path):
    # class and size of each macro of a LEF
    macros = {}
    name = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": "", "size": None}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["CLASS"]:
            macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif name and words[:1] == ["SIZE"]:
            macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def sections(path, wanted):
    # the statements of the named DEF sections, each as a list of tokens
    found = {section: [] for section in wanted}
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = {}
    section = None
    statement = []
    with stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    header["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    header["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words and words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            for token in line.split():
                if token == ";":
                    found[section].append(statement)
                    statement = []
                else:
                    statement.append(token)
    if "units" not in header or len(header.get("die", [])) != 4:
        raise Unreadable(f"{path}: no UNITS or DIEAREA of two corners")
    return header, found


def read_layout(path, pad_masters, bond_masters):
    header, found = sections(path, {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"})
    units = header["units"]
    die = [value / units for value in header["die"]]
    cells = {}
    for tokens in found["COMPONENTS"]:
        if len(tokens) < 3 or (tokens[2] not in pad_masters and tokens[2] not in bond_masters):
            continue
        text = " ".join(tokens)
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise Unreadable(f"{path}: {tokens[1]} is not placed")
        cells[tokens[1]] = {"master": tokens[2], "x": int(match.group(1)) / units, "y": int(match.group(2)) / units,
                            "orient": match.group(3)}

    ports = {}
    for tokens in found["PINS"]:
        text = " ".join(tokens)
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        if net:
            ports[net.group(1)] = {"direction": direction.group(1).lower() if direction else "",
                                   "use": use.group(1).lower() if use else "signal"}

    # the net on each pin of a pad cell or bond pad
    pins = {}
    for section in ("NETS", "SPECIALNETS"):
        for tokens in found[section]:
            if len(tokens) < 2:
                continue
            net = tokens[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens)):
                if instance in cells:
                    pins[(instance, pin)] = net
    return die, cells, ports, pins


def outline(cell, macros):
    width, height = macros[cell["master"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return cell["x"], cell["y"], cell["x"] + width, cell["y"] + height


def apply_case(path, cells, pads):
    # edits that make a bad layout: swap A B, drop A, place A X Y (um)
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        names = [word + ".u_cell" for word in words[1:3]]
        if words[0] == "swap" and len(words) == 3 and all(name in cells for name in names):
            first, second = (cells[name] for name in names)
            for key in ("x", "y", "orient"):
                first[key], second[key] = second[key], first[key]
        elif words[0] == "drop" and len(words) == 2 and names[0] in cells:
            del cells[names[0]]
            pads.discard(names[0])
        elif words[0] == "place" and len(words) == 4 and names[0] in cells:
            cells[names[0]]["x"], cells[names[0]]["y"] = float(words[2]), float(words[3])
        else:
            raise Unreadable(f"{path} line {number}: not read: {line}")


def read_table(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        match = TABLE_ROW.match(line)
        if match:
            rows.append({"ring": int(match.group(1)), "side": match.group(2), "instance": match.group(3),
                         "signal": match.group(4), "cell": match.group(5)})
    if not rows:
        raise Unreadable(f"{path}: no pad table")
    return rows


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description="pinout of the pad ring from the final layout, checked against the pad table")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--table", default="doc/test_access.rst", help="document that holds the pad table")
    parser.add_argument("--io-lef", default=str(kit / "sg13g2_io/lef/sg13g2_io.lef"))
    parser.add_argument("--bond-lef", default=str(flow / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"))
    parser.add_argument("--csv", help="pinout as CSV")
    parser.add_argument("--case", help="edits to the layout, for a bad case")
    arguments = parser.parse_args()
    try:
        return pinout(arguments)
    except Unreadable as error:
        print(f"pinout: FAIL, {error}")
        return 1


def pinout(arguments):
    macros = read_macros(arguments.io_lef)
    bond_macros = read_macros(arguments.bond_lef)
    bond_masters = set(bond_macros)
    macros.update(bond_macros)
    pad_masters = {name for name, macro in macros.items() if macro["class"].startswith("PAD") and "SPACER" not in macro["class"]}
    die, cells, ports, pins = read_layout(arguments.layout, pad_masters, bond_masters)
    pads = {name for name, cell in cells.items() if cell["master"] in pad_masters}
    if arguments.case:
        apply_case(arguments.case, cells, pads)
    bonds = [name for name, cell in cells.items() if cell["master"] in bond_masters]
    print(f"pinout: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pads)} pad cells, {len(bonds)} bond pads")

    # side by the nearest die edge, ring order counter-clockwise from the south-west corner
    entries = []
    for name in pads:
        x1, y1, x2, y2 = outline(cells[name], macros)
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        distance = {"south": centre[1] - die[1], "east": die[2] - centre[0], "north": die[3] - centre[1], "west": centre[0] - die[0]}
        side = min(distance, key=distance.get)
        along = {"south": centre[0], "east": centre[1], "north": -centre[0], "west": -centre[1]}[side]
        entries.append({"name": name, "side": side, "along": along, "centre": centre})
    entries.sort(key=lambda entry: (SIDES.index(entry["side"]), entry["along"]))

    failures = []
    bond_centres = {}
    for name in bonds:
        x1, y1, x2, y2 = outline(cells[name], macros)
        bond_centres[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    rows = []
    for ring, entry in enumerate(entries, start=1):
        name = entry["name"]
        master = cells[name]["master"]
        # the bond pad outside the pad cell, on the net of its signal or rail
        bond = min(bonds, key=lambda other: math.dist(entry["centre"], bond_centres[other])) if bonds else None
        net = pins.get((bond, "pad")) if bond else None
        if net is None:
            failures.append(f"{name}: no bond pad with a net beside it")
            continue
        pad_net = pins.get((name, "pad"))
        if pad_net is not None and pad_net != net:
            failures.append(f"{name}: its pad pin is on {pad_net}, its bond pad on {net}")
        port = ports.get(net)
        if port is None:
            failures.append(f"{name}: net {net} of its bond pad has no port")
            continue
        if port["use"] in ("power", "ground"):
            kind, direction = "supply", "ground" if port["use"] == "ground" else "power"
        else:
            kind, direction = "signal", port["direction"] + (" (tristate)" if "Tri" in master else "")
        wrapper = re.sub(r"[./]u_cell$", "", name)
        rows.append({"ring": ring, "side": entry["side"], "instance": wrapper, "signal": net, "kind": kind, "direction": direction,
                     "cell": master, "x": bond_centres[bond][0], "y": bond_centres[bond][1]})

    print(f"{'pad':>4}  {'side':<6} {'instance':<22} {'signal':<16} {'kind':<7} {'direction':<18} {'pad cell':<24} {'bond pad centre (um)':>22}")
    for row in rows:
        print(f"{row['ring']:>4}  {row['side']:<6} {row['instance']:<22} {row['signal']:<16} {row['kind']:<7} {row['direction']:<18} "
              f"{row['cell']:<24} {row['x']:10.2f} {row['y']:10.2f}")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["pad", "side", "instance", "signal", "kind", "direction", "pad_cell", "bond_x_um", "bond_y_um"])
            for row in rows:
                writer.writerow([row["ring"], row["side"], row["instance"], row["signal"], row["kind"], row["direction"], row["cell"],
                                 f"{row['x']:.3f}", f"{row['y']:.3f}"])

    # against the pad table of the test access document
    table = read_table(arguments.table)
    placed = {row["instance"]: row for row in rows}
    for expected in table:
        row = placed.pop(expected["instance"], None)
        if row is None:
            failures.append(f"pad {expected['ring']} {expected['instance']} is missing")
            continue
        if row["side"] != expected["side"]:
            failures.append(f"pad {expected['ring']} {expected['instance']} is on the {row['side']} side, not the {expected['side']}")
        if row["signal"] != expected["signal"] or row["cell"] != expected["cell"]:
            failures.append(f"pad {expected['ring']} {expected['instance']} carries {row['signal']} on {row['cell']}, "
                            f"not {expected['signal']} on {expected['cell']}")
    for instance in placed:
        failures.append(f"pad {instance} of the layout is not in the table")

    # order along each side, among the pads that are on their side, so that one fault does not shift the rest
    sides = {row["instance"]: row["side"] for row in rows}
    for side in SIDES:
        wanted = [entry["instance"] for entry in table if entry["side"] == side and sides.get(entry["instance"]) == side]
        found = [row["instance"] for row in rows if row["side"] == side and row["instance"] in wanted]
        for position, (instance, expected) in enumerate(zip(found, wanted), start=1):
            if instance != expected:
                failures.append(f"{side} side, position {position}: {instance} where the table has {expected}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"pinout: FAIL, {len(failures)} faults")
        return 1
    print(f"pinout: PASS, {len(rows)} pads in the order of the pad table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
