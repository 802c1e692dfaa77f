#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock", "register", "combinational", "macro", "pad"]
TABLE_HEADER = re.compile(r"^group\s+internal\s+switching\s+leakage\s+total mW$")
ROW = re.compile(r"^(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SRAM_PINS = re.compile(r"^SRAM clock pins from counted accesses: ([\d.]+) mW, total with them ([\d.]+) mW$")


class Unreadable(Exception):
    pass


def read_workload(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    figures = report.get("figures", {})
    wanted = {
        "clock": "clock_power_mw", "register": "sequential_power_mw", "combinational": "combinational_power_mw",
        "macro": "macro_power_mw", "pad": "pad_power_mw",
    }
    missing = [key for key in list(wanted.values()) + ["power_mw"] if key not in figures]
    if missing:
        raise Unreadable(f"{path}: no figure {', '.join(missing)}")
    groups = {group: {"total": float(figures[key])} for group, key in wanted.items()}
    total = float(figures["power_mw"])
    if abs(sum(row["total"] for row in groups.values()) - total) > 0.01:
        raise Unreadable(f"{path}: the groups do not add up to power_mw {total:.3f}")

    # corner and run from the power check's own line, parasitics and activity from its script
    text = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", text)
    if not match:
        raise Unreadable(f"{path}: the power check's total item does not name its run and corner")
    script = folder / "power" / "power.tcl"
    try:
        source = script.read_text()
    except OSError as error:
        raise Unreadable(f"{script}: {error.strerror}")
    spef = re.search(r'set ::so::spef "([^"]*)"', source)
    activity = re.search(r'set ::so::annotate "([^"]*)"', source)
    if not spef or not activity:
        raise Unreadable(f"{script}: parasitics or activity not found")
    nanoseconds = figures.get("workload_ns")
    span = f" over {float(nanoseconds) / 1000:.1f} us" if nanoseconds else ""
    return {
        "name": "workload",
        "corner": match.group(3),
        "parasitics": spef.group(1) or "none",
        "activity": f"bench run {match.group(1)} in mode {match.group(2)}{span} ({activity.group(1)})",
        "groups": groups,
        "sram_pins": 0.0,
        "total": total,
    }


def read_tables(path, prefix):
    # every table of a report, under the heading line that names its case
    try:
        lines = [line.rstrip() for line in path.read_text().splitlines()]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    cases = []
    notes = {}
    heading = prefix
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(rf"^{prefix}: parasitics (.*)$", line)
        if match:
            notes["parasitics"] = match.group(1)
        match = re.match(rf"^{prefix}: ((chains|window) of .*)$", line)
        if match:
            notes["window"] = match.group(1)
        match = re.match(rf"^{prefix}, ([^:]+):", line)
        if match:
            heading = match.group(1)
        if TABLE_HEADER.match(line):
            groups = {}
            index += 1
            while index < len(lines) and not lines[index].startswith("total"):
                row = ROW.match(lines[index])
                if not row:
                    raise Unreadable(f"{path} line {index + 1}: not read: {lines[index]}")
                groups[row.group(1)] = {"internal": float(row.group(2)), "switching": float(row.group(3)),
                                        "leakage": float(row.group(4)), "total": float(row.group(5))}
                index += 1
            row = ROW.match(lines[index]) if index < len(lines) else None
            if not row:
                raise Unreadable(f"{path}: a table of {heading} has no total line")
            if sorted(groups) != sorted(GROUPS):
                raise Unreadable(f"{path}: the table of {heading} has groups {sorted(groups)}, not {sorted(GROUPS)}")
            total = float(row.group(5))
            added = 0.0
            pins = SRAM_PINS.match(lines[index + 1]) if index + 1 < len(lines) else None
            if pins:
                # the counted SRAM clock pins stand in for the macro group where they are more
                added = float(pins.group(2)) - total
                if abs(added - max(0.0, float(pins.group(1)) - groups["macro"]["total"])) > 0.01:
                    raise Unreadable(f"{path}: SRAM clock pins of {heading} do not add up")
            cases.append({"name": heading, "groups": groups, "sram_pins": added, "total": total + added})
        index += 1
    if not cases:
        raise Unreadable(f"{path}: no power table")
    if "parasitics" not in notes:
        raise Unreadable(f"{path}: the parasitics are not named")
    return cases, notes


def corner_of(parasitics):
    match = re.search(r"(slow|typ|fast)_[\w.]+?(?=\.spef$)", Path(parasitics).name)
    if not match:
        raise Unreadable(f"the corner of {parasitics} is not known")
    return match.group(0)


def core_rail(case):
    # SRAM clock pins counted from accesses are macro power on the core rail
    return case["total"] - case["groups"]["pad"]["total"]


def main():
    parser = argparse.ArgumentParser(description="power of the workload, scan shift and memory BIST by group and supply, and the peak on the core rails")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run, with report.json and power/")
    parser.add_argument("--shift", required=True, help="report of make shift-power")
    parser.add_argument("--bist", required=True, help="report of make bist-power")
    parser.add_argument("--json", help="core-rail figures for check-em")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Unreadable as error:
        print(f"power report: FAIL, {error}")
        return 1
    return 0


def report(arguments):
    folder = Path(arguments.signoff)
    workload = read_workload(folder)
    shift_cases, shift_notes = read_tables(Path(arguments.shift), "shift power")
    bist_cases, bist_notes = read_tables(Path(arguments.bist), "bist power")
    if len(bist_cases) != 1:
        raise Unreadable(f"{arguments.bist}: {len(bist_cases)} tables, one expected")

    cases = [workload]
    for case in shift_cases:
        cases.append({**case, "name": f"scan shift, {case['name']}", "corner": corner_of(shift_notes["parasitics"]),
                      "parasitics": shift_notes["parasitics"],
                      "activity": f"scan shift at 25 MHz with {case['name']}, {shift_notes.get('window', 'window not named')}"})
    bist = bist_cases[0]
    cases.append({**bist, "name": "memory BIST", "corner": corner_of(bist_notes["parasitics"]), "parasitics": bist_notes["parasitics"],
                  "activity": f"memory BIST at 120 MHz, {bist_notes.get('window', 'window not named')}"})

    print(f"power by group and by supply, sign-off run {folder}")
    for case in cases:
        print()
        print(f"{case['name']}")
        print(f"  corner      {case['corner']}")
        print(f"  parasitics  {case['parasitics']}")
        print(f"  activity    {case['activity']}")
        print(f"  {'group':<24} {'mW':>9}")
        for group in GROUPS:
            print(f"  {group:<24} {case['groups'][group]['total']:9.3f}")
        if case["sram_pins"]:
            print(f"  {'SRAM clock pins, counted':<24} {case['sram_pins']:9.3f}  (over the macro group)")
        print(f"  {'total':<24} {case['total']:9.3f}")
        print(f"  {'core rails (VDD, VSS)':<24} {core_rail(case):9.3f}")
        print(f"  {'I/O rails (IOVDD, IOVSS)':<24} {case['groups']['pad']['total']:9.3f}")
        internal = case["groups"]["pad"].get("internal")
        if internal is not None:
            print(f"  of the pad group, {internal:.3f} mW is the pad cells' internal power, which the kit's Liberty "
                  f"splits between vdd and iovdd; the rest drives the pad nets from IOVDD and the input pads' short core-side nets")

    # peak on the core rails, memory BIST included, which is stricter than the workload and scan shift alone
    shift = max(shift_cases, key=core_rail)
    figures = {
        "workload_core_mw": core_rail(workload),
        "shift_core_mw": core_rail(shift),
        "bist_core_mw": core_rail(bist),
    }
    figures["peak_core_mw"] = max(figures.values())
    figures["factor"] = 1.25 * figures["peak_core_mw"] / figures["workload_core_mw"]
    figures["ir_bar_pct"] = 2.0 / figures["factor"]
    without_bist = max(figures["workload_core_mw"], figures["shift_core_mw"])
    print()
    print("core-rail power")
    print(f"  workload        {figures['workload_core_mw']:8.3f} mW")
    print(f"  scan shift      {figures['shift_core_mw']:8.3f} mW ({shift['name']})")
    print(f"  memory BIST     {figures['bist_core_mw']:8.3f} mW")
    print(f"  peak            {figures['peak_core_mw']:8.3f} mW")
    print(f"  supply-current factor 1.25 x {figures['peak_core_mw']:.2f} / {figures['workload_core_mw']:.2f} = {figures['factor']:.3f}")
    print(f"  IR bar at the workload's power 2% / {figures['factor']:.3f} = {figures['ir_bar_pct']:.3f}%")
    print(f"  without memory BIST: factor {1.25 * without_bist / figures['workload_core_mw']:.3f}, "
          f"IR bar {2.0 / (1.25 * without_bist / figures['workload_core_mw']):.3f}%")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({key: round(value, 4) for key, value in figures.items()}, indent=1) + "\n")
    print("power report: PASS")


if __name__ == "__main__":
    sys.exit(main())
