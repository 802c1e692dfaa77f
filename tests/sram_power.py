#!/usr/bin/env python3
"""SRAM access power of the workload on the final netlist, by instance, port and enable state, and the
power.macro_mw that adds it to the sign-off power analysis."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shift_power  # noqa: E402

CLOCK_PINS = ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK")
STATE_NAMES = ["idle", "REN", "WEN", "WEN REN", "MEN", "read", "write", "write REN"]
TOLERANCE_PCT = 2.0
TOLERANCE_MW = 0.02
WINDOW_TOLERANCE = 0.01

# The locked bench runs inside this top, which opens and closes the count of the SRAM models' clock edges
# at the window that the sign-off power analysis takes from the same run.
WRAPPER = """`timescale 1ns / 1ps
{includes}
module sram_power_tb;

  {bench_top} bench ();

  real from_ns;
  real to_ns;
  bit  closed;

  initial begin
    if (!$value$plusargs("sram_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("sram_to_ns=%f", to_ns)) to_ns = -1.0;
    #(from_ns);
    power_window::counting = 1'b1;
    $display("WINDOW %0t", $realtime);
    if (to_ns >= 0.0) begin
      #(to_ns - from_ns);
      power_window::counting = 1'b0;
      closed = 1'b1;
      $display("WINDOW END %0t", $realtime);
    end
  end

  final if (!closed) $display("WINDOW END %0t", $realtime);

endmodule
"""


# The simulator shortens long hierarchical names, so each SRAM model prints the instance name that the
# netlist copy passes it as a parameter.
NAMED_MODEL = re.sub(r'"EDGES %m (\w+) %0d %0d", ', r'"EDGES %s \1 %0d %0d", INSTANCE, ', shift_power.SRAM_MODEL.replace(
    "module %s (" % shift_power.SRAM, "module %s #(parameter string INSTANCE = \"\") (" % shift_power.SRAM))


class Failure(Exception):
    pass


def name_srams(netlist, copy_path, cell):
    """Copy the netlist with each SRAM's own name as its model's parameter; returns the number of SRAMs."""
    header = re.compile(r"^(\s*%s\s+)(\S+)(\s*\()" % re.escape(cell))
    found = 0
    try:
        with open(netlist) as source, open(copy_path, "w") as target:
            for line in source:
                match = header.match(line)
                if match:
                    found += 1
                    name = match.group(2).lstrip("\\")
                    line = '%s#(.INSTANCE("%s")) %s' % (match.group(1), name, line[match.start(2):])
                target.write(line)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (netlist, error.strerror))
    return found


def read_config(path):
    """The [power] table of a sign-off configuration, with its include's under it."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure("cannot read %s: %s" % (path, error))
    power = {}
    include = config.get("include")
    if include:
        try:
            with open(include, "rb") as handle:
                power.update(tomllib.load(handle).get("power", {}))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure("cannot read %s, included by %s: %s" % (include, path, error))
    power.update(config.get("power", {}))
    return power


def workload_plusargs(design, power):
    """Plusargs of the run that gives the workload's activity, as sign-off picks it, with the first clock's period last."""
    bench = design.get("bench") or {}
    entries = bench.get("plusargs") or []
    if not entries:
        raise Failure("design.json lists no bench run")

    def name(entry):
        return ",".join(word.lstrip("+") for word in entry.split())

    # power.workload gives a run's name, plusargs, or both
    wanted = power.get("workload")
    if wanted:
        names = [word for word in wanted.split() if not word.startswith("+")]
        chosen = " ".join([entry for entry in entries if name(entry) in names] + [word for word in wanted.split() if word.startswith("+")])
        if len(names) > 1 or not chosen:
            raise Failure("power.workload '%s' names no run of design.json" % wanted)
    else:
        chosen = next((entry for entry in entries if "workload" in name(entry)), entries[0])
    period = design["clocks"][0]["period_ns"]
    return chosen.split() + ["+period_ns=%g" % period], name(chosen)


def figure_of(log, name):
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] == name:
                return float(fields[2])
    raise Failure("the run does not print FIGURE %s, see %s" % (name, log))


def run_workload(binary, out, plusargs, from_ns, to_ns):
    log = os.path.join(out, "workload.log")
    window = ["+sram_from_ns=%g" % from_ns] + (["+sram_to_ns=%g" % to_ns] if to_ns is not None else [])
    status = shift_power.run([binary, "+verilator+seed+1"] + plusargs + window, log)
    if status:
        raise Failure("the workload exited with %d, see %s" % (status, log))
    return log


def read_counts(log):
    """Window in ns, the bench's verdict and the clock edges of each SRAM as {(instance, pin, state): count}."""
    try:
        with open(log) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (log, error.strerror))
    start = end = None
    edges = {}
    passed = failed = False
    for line in lines:
        fields = line.split()
        if line.startswith("WINDOW END"):
            end = float(fields[2]) / 1000.0
        elif line.startswith("WINDOW"):
            start = float(fields[1]) / 1000.0
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
        elif fields and fields[0] == "EDGES":
            if len(fields) != 5 or fields[2] not in CLOCK_PINS or not fields[3].isdigit() or not fields[4].isdigit():
                raise Failure("cannot read the line '%s' in %s" % (line.strip(), log))
            edges[(fields[1], fields[2], int(fields[3]))] = int(fields[4])
    if failed or not passed:
        raise Failure("the workload did not pass, see %s" % log)
    if start is None or end is None or end <= start:
        raise Failure("no window in %s" % log)
    return start, end, edges


def signoff_sram_power(folder, cell):
    """Each SRAM's power in the sign-off run's macro group (mW), and the length of its workload (ns)."""
    table = os.path.join(folder, "power", "instances.tsv")
    powers = {}
    try:
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                raise Failure("%s has columns %s" % (table, header))
            column = header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) > column and fields[1] == cell:
                    powers[fields[0]] = float(fields[column]) * 1000.0
    except OSError as error:
        raise Failure("cannot read %s: %s" % (table, error.strerror))
    except ValueError:
        raise Failure("cannot read a power in %s" % table)
    report = os.path.join(folder, "report.json")
    try:
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        length = float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure("no workload_ns in %s: %s" % (report, error))
    return powers, length


def tabulate(edges, energy, window_ns, signoff, count):
    instances = sorted({instance for instance, _, _ in edges})
    if len(instances) != count:
        raise Failure("%d SRAM models counted clock edges, expected %d" % (len(instances), count))
    if sorted(signoff) != instances:
        missing = sorted(set(instances) ^ set(signoff))
        raise Failure("the sign-off power table and the simulation name different SRAMs: %s" % ", ".join(missing[:4]))
    for instance in instances:
        for pin in CLOCK_PINS:
            for state in range(8):
                if (instance, pin, state) not in edges:
                    raise Failure("%s has no count of %s in state %d" % (instance, pin, state))

    rows = []
    for instance in instances:
        mine = {key: value for key, value in edges.items() if key[0] == instance}
        accesses = {pin: sum(mine[(instance, pin, state)] for state in range(4, 8)) for pin in CLOCK_PINS}
        rows.append({
            "instance": instance,
            "reads": {pin: mine[(instance, pin, 5)] for pin in CLOCK_PINS},
            "writes": {pin: mine[(instance, pin, 6)] + mine[(instance, pin, 7)] for pin in CLOCK_PINS},
            "accesses": accesses,
            "edges": {pin: [mine[(instance, pin, state)] for state in range(8)] for pin in CLOCK_PINS},
            "counted_mw": shift_power.sram_clock_power(mine, energy, window_ns),
            "signoff_mw": signoff[instance],
        })
        rows[-1]["added_mw"] = rows[-1]["counted_mw"] - rows[-1]["signoff_mw"]
    idle = [row["instance"] for row in rows if not any(row["accesses"].values())]
    if idle:
        raise Failure("%d of %d SRAMs see no access in the window, first %s" % (len(idle), count, idle[0]))
    return rows


def short(instance):
    match = re.search(r"g_axis\[(\d)\]\.g_pair\[(\d)\]\.u_bank_pair\.g_sram\[(\d)\]", instance)
    return "axis %s record %s bank %s" % match.groups() if match else instance


def access_counts(row):
    return (row["writes"]["A_CLK"], row["reads"]["A_CLK"], row["writes"]["B_CLK"], row["reads"]["B_CLK"],
            row["accesses"]["A_BIST_CLK"] + row["accesses"]["B_BIST_CLK"])


def report(rows, window, signoff_length, cell, run_name):
    start, end = window
    length = end - start
    print("sram power: run %s, window %.1f to %.1f ns (%.1f ns), sign-off workload %.1f ns" % (
        run_name, start, end, length, signoff_length))
    print()
    print("accesses in the window, and clock-pin power from Liberty's energy per edge against the sign-off macro group")
    print("%-26s %8s %8s %8s %8s %8s %10s %10s %10s" % (
        "SRAM", "A write", "A read", "B write", "B read", "BIST", "counted", "sign-off", "added mW"))
    for row in rows:
        print("%-26s %8d %8d %8d %8d %8d %10.4f %10.4f %10.4f" % (
            (short(row["instance"]),) + access_counts(row) + (row["counted_mw"], row["signoff_mw"], row["added_mw"])))
    counted = sum(row["counted_mw"] for row in rows)
    signoff = sum(row["signoff_mw"] for row in rows)
    figure = (counted - signoff) / len(rows)
    totals = tuple(sum(column) for column in zip(*(access_counts(row) for row in rows)))
    print("%-26s %8d %8d %8d %8d %8d %10.4f %10.4f %10.4f" % (("total",) + totals + (counted, signoff, counted - signoff)))
    print()
    print("clock edges by {MEN, WEN, REN} of the port's own enables")
    print("%-26s %-10s" % ("SRAM", "pin") + "".join("%10s" % name for name in STATE_NAMES))
    for row in rows:
        for pin in CLOCK_PINS:
            print("%-26s %-10s" % (short(row["instance"]), pin) + "".join("%10d" % count for count in row["edges"][pin]))
    print()
    print("power.macro_mw.%s = (%.4f - %.4f) mW / %d = %.4f mW" % (cell, counted, signoff, len(rows), figure))
    print("the key names the macro and adds the figure to each of its %d instances, so the total is exact and "
          "each instance gets the mean (%.4f to %.4f mW counted over sign-off)" % (
              len(rows), min(row["added_mw"] for row in rows), max(row["added_mw"] for row in rows)))
    return counted, signoff, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="final netlist; not needed with --counts")
    parser.add_argument("--liberty", required=True, help="typical-corner Liberty of the SRAM")
    parser.add_argument("--sim-liberty", help="standard-cell Liberty whose functions model the cells")
    parser.add_argument("--sram-verilog", help="folder of the kit's SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] table")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run, with report.json and power/instances.tsv")
    parser.add_argument("--out", required=True, help="folder for the bench, build and log")
    parser.add_argument("--counts", help="log of an earlier run to read instead of simulating")
    parser.add_argument("--json", help="file that gets the table and the figure")
    parser.add_argument("--count", type=int, default=shift_power.SRAM_COUNT)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        return measure(arguments)
    except Failure as error:
        print("sram power: FAIL, %s" % error)
        return 1


def measure(arguments):
    cell = shift_power.SRAM
    if not os.path.isfile(arguments.liberty):
        raise Failure("cannot read the SRAM Liberty %s" % arguments.liberty)
    energy = shift_power.read_liberty_clock_energy(arguments.liberty)
    power = read_config(arguments.config)
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure("cannot read %s: %s" % (arguments.design, error))
    plusargs, run_name = workload_plusargs(design, power)
    signoff, signoff_length = signoff_sram_power(arguments.signoff, cell)
    if len(signoff) != arguments.count:
        raise Failure("the sign-off power table holds %d %s, expected %d" % (len(signoff), cell, arguments.count))
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.counts:
        log = arguments.counts
    else:
        for option in ("netlist", "sim_liberty", "sram_verilog"):
            if not getattr(arguments, option):
                raise Failure("--%s is needed to simulate" % option.replace("_", "-"))
        root = os.getcwd()
        includes = "\n".join('`include "%s"' % os.path.join(root, path) for path in design["bench"]["files"])
        bench = WRAPPER.format(includes=includes, bench_top=design["bench"]["top"])
        named = os.path.join(arguments.out, "named.v")
        found = name_srams(arguments.netlist, named, cell)
        if found != arguments.count:
            raise Failure("the netlist %s holds %d %s, expected %d" % (arguments.netlist, found, cell, arguments.count))
        # Only the SRAM edges are counted, so the build has no trace. With SAIF tracing, the simulator's
        # compiler stops with an internal error on the locked testbench and the gated netlist.
        built, problem = shift_power.build(arguments.out, "sram_power_tb", bench, named, arguments.sim_liberty,
                                           arguments.sram_verilog, arguments.threads, NAMED_MODEL, saif=False)
        if problem:
            raise Failure(problem)
        binary, _ = built

        # the window as sign-off takes it: a time, a FIGURE that the run prints, or the whole run
        bounds = [power.get("from_ns", 0.0), power.get("to_ns")]
        if any(isinstance(bound, str) for bound in bounds):
            log = run_workload(binary, arguments.out, plusargs, 0.0, None)
            bounds = [figure_of(log, bound) if isinstance(bound, str) else bound for bound in bounds]
        log = run_workload(binary, arguments.out, plusargs, float(bounds[0]), bounds[1])

    start, end, edges = read_counts(log)
    rows = tabulate(edges, energy, end - start, signoff, arguments.count)
    if abs((end - start) - signoff_length) > WINDOW_TOLERANCE * signoff_length:
        raise Failure("the window holds %.1f ns and the sign-off run's workload %.1f ns" % (end - start, signoff_length))
    counted, signoff_total, figure = report(rows, (start, end), signoff_length, cell, run_name)

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"run": run_name, "window_ns": [start, end], "liberty": arguments.liberty, "signoff": arguments.signoff,
                       "instances": rows, "counted_mw": counted, "signoff_mw": signoff_total,
                       "macro_mw": {cell: round(figure, 4)}}, handle, indent=1)
            handle.write("\n")

    committed = power.get("macro_mw", {}).get(cell)
    tolerance = max(TOLERANCE_MW, TOLERANCE_PCT / 100 * figure)
    if committed is None:
        raise Failure("%s sets no power.macro_mw.%s, counted %.3f mW" % (arguments.config, cell, figure))
    if abs(committed - figure) > tolerance:
        raise Failure("power.macro_mw.%s is %.3f mW in %s, counted %.3f mW (tolerance %.3f mW)" % (
            cell, committed, arguments.config, figure, tolerance))
    print("sram power: power.macro_mw.%s %.3f mW against the counted %.3f mW, within %.3f mW" % (cell, committed, figure, tolerance))
    print("sram power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
