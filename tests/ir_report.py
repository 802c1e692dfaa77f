#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0


class Unreadable(Exception):
    pass


def solver_figures(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no line '{label}'")
        figures[key] = float(match.group(1))
    return figures


def worst_pin(path, ground):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    worst = None
    with stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"Instance", "X location", "Y location", "Voltage"} <= set(reader.fieldnames):
            raise Unreadable(f"{path}: columns {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {number}: not read")
            # among equal voltages a logic cell names the place better than a filler
            key = (voltage if ground else -voltage, not row["Instance"].startswith("FILLER"))
            if worst is None or key > worst[0]:
                worst = (key, voltage, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise Unreadable(f"{path}: no pins")
    return worst[1:]


def main():
    parser = argparse.ArgumentParser(description="worst static drop of each core rail against 2% of the supply at 1.25 times peak power")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--core-power", required=True, help="core-rail figures of tests/power_report.py")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="core supply in volts")
    parser.add_argument("--locked-pct", type=float, help="the locked ir_drop_pct at the workload's power, for comparison")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except Unreadable as error:
        print(f"ir: FAIL, {error}")
        return 1


def report(arguments):
    path = Path(arguments.core_power)
    try:
        power = json.loads(path.read_text())
        workload = float(power["workload_core_mw"])
        peak = float(power["peak_core_mw"])
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")
    factor = 1.25 * peak / workload
    print(f"core-rail power: workload {workload:.2f} mW, peak {peak:.2f} mW, drop scaled by 1.25 x peak / workload = {factor:.3f}")
    print(f"limit {LIMIT_PCT:g}% of {arguments.supply:g} V = {LIMIT_PCT / 100 * arguments.supply * 1000:.1f} mV at 1.25 times peak, "
          f"{LIMIT_PCT / factor:.3f}% at the workload's power"
          + (f", locked {arguments.locked_pct:g}%" if arguments.locked_pct else ""))
    print()
    print(f"{'rail':<5} {'solved at':>10} {'worst drop':>11} {'at workload':>12} {'at 1.25 x peak':>15}  pin")
    failed = False
    for net in arguments.nets:
        folder = Path(arguments.ir)
        figures = solver_figures(folder / f"{net}.log")
        ground = figures["supply"] == 0.0
        voltage, instance, x, y = worst_pin(folder / f"{net}.voltage.csv", ground)
        drop = voltage if ground else figures["supply"] - voltage
        if abs(drop - figures["worst"]) > 1e-4:
            print(f"{net}: the pins' worst drop {drop * 1000:.2f} mV differs from the solver's {figures['worst'] * 1000:.2f} mV")
            failed = True
        solved = figures["power"] * 1000
        if abs(solved - workload) > 0.01 * workload:
            print(f"{net}: solved at {solved:.2f} mW, not at the workload's {workload:.2f} mW of core-rail power")
            failed = True
        percent = 100 * drop / arguments.supply
        peak_percent = percent * factor
        print(f"{net:<5} {solved:8.2f} mW {drop * 1000:8.2f} mV {percent:11.3f}% {peak_percent:14.3f}%  {instance} ({x}, {y})")
        if peak_percent > LIMIT_PCT:
            print(f"{net}: {peak_percent:.3f}% at 1.25 times peak, over {LIMIT_PCT:g}%")
            failed = True
        if arguments.locked_pct and percent > arguments.locked_pct:
            print(f"{net}: {percent:.3f}% at the workload's power, over the locked {arguments.locked_pct:g}%")
            failed = True
    print("ir: FAIL" if failed else "ir: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
