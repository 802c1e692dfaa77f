#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = {
    "clock tree": "clock_power_mw",
    "registers": "sequential_power_mw",
    "logic": "combinational_power_mw",
    "SRAMs": "macro_power_mw",
    "pads": "pad_power_mw",
}
UNIT = re.compile(r"^u_core\.(u_\w+|g_mbist)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_|sram_clock_|dac_clock_forward)")
SAVING_LIMIT = 0.25


class Unreadable(Exception):
    pass


def unit_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("u_pad_"):
        return "pads"
    if CLOCK_TREE.match(name):
        return "clock tree"
    match = UNIT.match(name)
    if match:
        return "mbist_controller" if match.group(1) == "g_mbist" else match.group(1)[2:]
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    return "other cells"


def read_run(folder):
    # figures of the power check and its table of instances
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [key for key in list(GROUPS.values()) + ["power_mw"] if key not in figures]
    if missing:
        raise Unreadable(f"{path}: no figure {', '.join(missing)}")
    groups = {group: float(figures[key]) for group, key in GROUPS.items()}
    total = float(figures["power_mw"])
    if abs(sum(groups.values()) - total) > 0.01:
        raise Unreadable(f"{path}: the groups add up to {sum(groups.values()):.3f} mW, not power_mw {total:.3f}")

    table = folder / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{table}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{table}: not a table of instances")
    units = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            raise Unreadable(f"{table} line {number}: not read: {line}")
        unit = unit_of(fields[0], fields[1])
        units[unit] = units.get(unit, 0.0) + 1000.0 * watts
    # the table is written before power.macro_mw is added, so the SRAMs take the macro group's figure
    units["SRAMs"] = groups["SRAMs"]
    if abs(sum(units.values()) - total) > 0.01 * total:
        raise Unreadable(f"{table}: instances add up to {sum(units.values()):.3f} mW, power_mw is {total:.3f}")
    return {"run": str(folder), "total_mw": total, "core_mw": total - groups["pads"], "groups": groups, "units": units}


def read_baseline(path):
    try:
        baseline = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    for key in ["run", "total_mw", "core_mw", "groups", "units"]:
        if key not in baseline:
            raise Unreadable(f"{path}: no {key}")
    return baseline


def table(title, before, after):
    print(title)
    print(f"  {'':<24} {'before mW':>10} {'after mW':>10} {'change':>9}")
    for name in sorted(set(before) | set(after), key=lambda key: -before.get(key, 0.0)):
        old = before.get(name, 0.0)
        new = after.get(name, 0.0)
        change = f"{100 * (new - old) / old:+8.1f}%" if old > 0.001 else ""
        print(f"  {name:<24} {old:10.3f} {new:10.3f} {change:>9}")
    print()


def main():
    parser = argparse.ArgumentParser(description="workload power by group and by unit against a baseline")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with SRAM accesses counted")
    parser.add_argument("--baseline", required=True, help="JSON of the baseline run")
    parser.add_argument("--write-baseline", action="store_true", help="write the run as the baseline and stop")
    arguments = parser.parse_args()
    try:
        run = read_run(Path(arguments.signoff))
        if arguments.write_baseline:
            note = "written by tests/power_units.py --write-baseline from the sign-off run named in run"
            Path(arguments.baseline).write_text(json.dumps({"note": note, **run}, indent=1) + "\n")
            print(f"power units: baseline {arguments.baseline} from {run['run']}")
            return 0
        baseline = read_baseline(Path(arguments.baseline))
    except Unreadable as problem:
        print(f"power units: FAIL: {problem}")
        return 1

    print(f"workload power, baseline {baseline['run']}, run {run['run']}")
    print()
    table("by group", baseline["groups"], run["groups"])
    table("by unit", baseline["units"], run["units"])
    saving = 1.0 - run["core_mw"] / baseline["core_mw"]
    print(f"total          {baseline['total_mw']:8.3f} -> {run['total_mw']:8.3f} mW")
    print(f"core rails     {baseline['core_mw']:8.3f} -> {run['core_mw']:8.3f} mW, {100 * saving:.1f}% less")
    if saving < SAVING_LIMIT:
        print(f"power units: FAIL: core-rail power {100 * saving:.1f}% below the baseline, under {100 * SAVING_LIMIT:.0f}%")
        return 1
    print("power units: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
