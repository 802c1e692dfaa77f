#!/usr/bin/env python3
"""Scan shift power of the final netlist at the typical corner, from a gate-level shift simulation."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

SHIFT_PERIOD_NS = 40.0
SETTLE_CYCLES = 16
WINDOW_CYCLES = 512
COVERAGE_LIMIT = 0.95
CLOCK_TOLERANCE = 0.01
FILL_CELL = re.compile(r"^\s*(sg13g2_fill_\d+|sg13g2_decap_\d+)\s")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
SRAM_COUNT = 12

# The kit's SRAM model without its stub: its clock pins are counted by the state of their enables
# in the window, so that the macro's access energy can be taken from Liberty without guessing
# how often the enables are high together.
SRAM_MODEL = """
package power_window;
  bit counting;
  bit test_mode;
endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [31:0] B_DIN, input B_DLY,
  output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN,
  input B_BIST_REN, input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(9)) u_memory (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY), .A_DIN(A_DIN),
    .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM), .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR),
    .B_DLY(B_DLY), .B_DIN(B_DIN), .B_DOUT(B_DOUT), .B_BM(B_BM), .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM));

  // rising edges of each clock pin, by {MEN, WEN, REN} of that pin's own enables
  int a_clk_edges [8];
  int a_bist_clk_edges [8];
  int b_clk_edges [8];
  int b_bist_clk_edges [8];

  always @(posedge A_CLK) if (power_window::counting) a_clk_edges[{A_MEN, A_WEN, A_REN}]++;
  always @(posedge A_BIST_CLK) if (power_window::counting) a_bist_clk_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
  always @(posedge B_CLK) if (power_window::counting) b_clk_edges[{B_MEN, B_WEN, B_REN}]++;
  always @(posedge B_BIST_CLK) if (power_window::counting) b_bist_clk_edges[{B_BIST_MEN, B_BIST_WEN, B_BIST_REN}]++;

  // With test_mode at 1 the wrapper must hold every enable of both ports at 0. An access is a clock edge with
  // MEN, BIST_MEN or BIST_EN high on a port, and every change of those pins after time zero is counted as well.
  int test_mode_accesses;
  int test_mode_enable_changes;

  always @(posedge A_CLK) if (power_window::test_mode && (A_MEN || A_BIST_MEN || A_BIST_EN)) test_mode_accesses++;
  always @(posedge B_CLK) if (power_window::test_mode && (B_MEN || B_BIST_MEN || B_BIST_EN)) test_mode_accesses++;
  always @(A_MEN or A_BIST_MEN or A_BIST_EN or B_MEN or B_BIST_MEN or B_BIST_EN)
    if (power_window::test_mode && $time > 0) test_mode_enable_changes++;

  final begin
    $display("TEST_MODE %m %0d %0d", test_mode_accesses, test_mode_enable_changes);
    for (int state = 0; state < 8; state++) begin
      $display("EDGES %m A_CLK %0d %0d", state, a_clk_edges[state]);
      $display("EDGES %m A_BIST_CLK %0d %0d", state, a_bist_clk_edges[state]);
      $display("EDGES %m B_CLK %0d %0d", state, b_clk_edges[state]);
      $display("EDGES %m B_BIST_CLK %0d %0d", state, b_bist_clk_edges[state]);
    end
  end

endmodule
"""

BENCH = """`timescale 1ns / 1ps

module shift_power_tb;

  localparam int SETTLE = {settle};
  localparam int WINDOW = {window};

  logic        core_clk = 1'b0;
  logic [11:0] adc_data = '0;
  wire  [15:0] dac_data;
  wire         dac_clk;
  wire         dac_load;
  wire  [1:0]  dac_select;
  wire  [1:0]  slot_select;
  wire         host_tx_valid;
  wire  [1:0]  host_tx_data;
  wire         jtag_tdo;

  // shift mode, with the tap held in reset so that the boundary register passes the chain ends
  fog_chip dut (
    .adc_clk       (1'b0),
    .adc_data      (adc_data),
    .adc_overrange (1'b0),
    .dac_clk       (dac_clk),
    .dac_load      (dac_load),
    .dac_select    (dac_select),
    .dac_data      (dac_data),
    .slot_select   (slot_select),
    .core_clk      (core_clk),
    .reset_n       (1'b1),
    .host_clk      (1'b0),
    .host_rx_valid (1'b0),
    .host_rx_data  (2'b00),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .jtag_tck      (1'b0),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (1'b0),
    .test_mode     (power_window::test_mode),
    .scan_enable   (1'b1)
  );

  initial power_window::test_mode = 1'b1;

  always #({period} / 2.0) core_clk = !core_clk;

  // scan data change at the falling edge: random bits, or every input toggling each cycle
  logic [31:0] state [8];
  string       saif;
  bit          alternate;

  initial begin
    alternate = $test$plusargs("alternate");
    if (!$value$plusargs("saif=%s", saif)) $fatal(1, "no +saif= file");
    for (int i = 0; i < 8; i++) state[i] = 32'h9E37_79B9 * (i + 3);
    for (int t = 0; t < SETTLE + WINDOW; t++) begin
      @(negedge core_clk);
      if (t == SETTLE) begin
        power_window::counting = 1'b1;
        $dumpfile(saif);
        $dumpvars;
        $display("WINDOW %0t", $time);
      end
      for (int i = 0; i < 8; i++) begin
        state[i] = state[i] ^ (state[i] << 13);
        state[i] = state[i] ^ (state[i] >> 17);
        state[i] = state[i] ^ (state[i] << 5);
        adc_data[i] = alternate ? (t[0] ^ i[0]) : state[i][0];
      end
    end
    @(negedge core_clk);
    $display("WINDOW END %0t", $time);
    $finish;
  end

endmodule
"""


def fail(message):
    print("FAIL %s" % message)
    return 1


def run(command, log_path, environment=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            log.write("%s: %s\n" % (command[0], error))
            return 127
    return result.returncode


def simulation_copy(path, copy_path):
    """Copy the netlist without fill cells, renaming instances that share a net's name, which Verilator refuses.
    Returns the renamed instances as {new name: netlist name}."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SystemExit("FAIL cannot read %s: %s" % (path, error.strerror))
    nets = set()
    for line in lines:
        match = re.match(r"\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", line)
        if match:
            nets.add(match.group(1))
    header = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\S+)(\s*\()")
    renamed = {}
    with open(copy_path, "w") as handle:
        for line in lines:
            if FILL_CELL.match(line) and line.rstrip().endswith("();"):
                continue
            match = header.match(line)
            if match and match.group(2) in nets and not line.lstrip().startswith(("module", "assign")):
                name = match.group(2)
                renamed[scan_shift.plain(name) + "_instance"] = scan_shift.plain(name)
                line = header.sub(lambda found: found.group(1) + found.group(2) + "_instance" + found.group(3), line, count=1)
            handle.write(line)
    return renamed


def build(out, top, bench, netlist, liberty, sram_verilog, threads, sram_model=SRAM_MODEL, saif=True):
    """Cell models from Liberty, the SRAM's behavioral model with edge counters, and a Verilator build, with SAIF
    unless only the edges are wanted."""
    models = os.path.join(out, "cells.v")
    if run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, models)],
           os.path.join(out, "models.log")):
        return None, "cell models failed, see %s" % os.path.join(out, "models.log")
    stub = scan_shift.EXTRA_MODELS.index("// the shift never reads the SRAMs")
    with open(models, "a") as handle:
        handle.write(scan_shift.EXTRA_MODELS[:stub])
        handle.write(sram_model)
    sram_core = os.path.join(sram_verilog, SRAM_CORE)
    if not os.path.isfile(sram_core):
        return None, "no SRAM model %s" % sram_core

    renamed = simulation_copy(netlist, os.path.join(out, "netlist.v"))
    bench_path = os.path.join(out, top + ".sv")
    with open(bench_path, "w") as handle:
        handle.write(bench)

    # the trace declarations are large and run once, so they are compiled without optimization
    build_dir = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing"] + (["--trace-saif", "--trace-underscore"] if saif else []) + [
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", top,
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "-MAKEFLAGS", "OPT_GLOBAL=-O1", "--Mdir", build_dir, "-o", top,
               sram_core, models, os.path.join(out, "netlist.v"), bench_path]
    if run(command, os.path.join(out, "build.log")):
        return None, "build failed, see %s" % os.path.join(out, "build.log")
    return (os.path.join(build_dir, top), renamed), None


def simulate(binary, out, name, plusargs):
    """One run; returns the raw SAIF, the window in ns and the SRAM edge counts."""
    saif = os.path.join(out, name + ".raw.saif")
    log = os.path.join(out, name + ".log")
    if os.path.exists(saif):
        os.remove(saif)
    status = run([binary, "+verilator+seed+7", "+verilator+rand+reset+2", "+saif=" + saif] + plusargs, log)
    if status:
        return None, "simulation %s exited with %d, see %s" % (name, status, log)
    start = end = None
    edges = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("WINDOW END"):
                end = float(fields[2]) / 1000.0
            elif line.startswith("WINDOW"):
                start = float(fields[1]) / 1000.0
            elif fields and fields[0] == "EDGES" and len(fields) == 5:
                edges[(fields[1], fields[2], int(fields[3]))] = int(fields[4])
    if start is None or end is None or not os.path.isfile(saif):
        return None, "simulation %s wrote no window, see %s" % (name, log)
    return (saif, end - start, edges), None


def test_mode_activity(out, name):
    """SRAM accesses and enable changes that each macro's model counted with test_mode at 1.
    Returns the macros that saw any, as {instance: (accesses, changes)}."""
    log = os.path.join(out, name + ".log")
    counts = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "TEST_MODE":
                if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                    return None, "cannot read the line '%s' in %s" % (line.strip(), log)
                counts[fields[1]] = (int(fields[2]), int(fields[3]))
    if len(counts) != SRAM_COUNT:
        return None, "%d SRAM models reported their test-mode activity in %s, expected %d" % (len(counts), log, SRAM_COUNT)
    return {instance: count for instance, count in counts.items() if any(count)}, None


def window_saif(raw, clean, scope, window_ns, renamed, clock_pins, clock_period_ns):
    """Rewrite the simulator's SAIF for the window alone: its durations run from time zero while its counts
    start at the dump, so the duration becomes the window and T0 the rest of it. Keeps the bench's ports and
    the cells' pins and drops everything inside a cell."""
    window_ps = int(round(window_ns * 1000))
    depth = len(scope.split("/"))
    path = []
    kept = 0
    clock_counts = {}
    entry = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
    with open(raw) as source, open(clean, "w") as target:
        target.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        target.write("(DURATION %d)\n" % window_ps)
        pending_net = False
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                name = stripped[len("(INSTANCE "):]
                path.append(renamed.get(name, name) if len(path) == depth else name)
                pending_net = False
                continue
            if stripped == "(NET":
                pending_net = True
                continue
            if stripped == ")":
                if pending_net:
                    pending_net = False
                elif path:
                    path.pop()
                continue
            match = entry.match(line)
            if not match or len(path) < depth or len(path) > depth + 1 or path[:depth] != scope.split("/"):
                continue
            name, low, high, floating, unknown, count = match.group(2), *(int(value) for value in match.groups()[2:])
            high = min(high, window_ps)
            instance = path[depth] if len(path) > depth else None
            full = "%s/%s" % (instance, name) if instance else name
            if full in clock_pins:
                clock_counts[full] = count
            escaped = name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
            kept += 1
            if instance:
                escaped_instance = instance.replace("[", "\\[").replace("]", "\\]")
                target.write("(INSTANCE %s (NET (%s (T0 %d) (T1 %d) (TX %d) (TZ %d) (TC %d))))\n" % (
                    escaped_instance, escaped, max(window_ps - high - floating - unknown, 0), high, unknown, floating, count))
            else:
                target.write("(NET (%s (T0 %d) (T1 %d) (TX %d) (TZ %d) (TC %d)))\n" % (
                    escaped, max(window_ps - high - floating - unknown, 0), high, unknown, floating, count))
        target.write(")\n")
    if kept == 0:
        return None, "no pin of %s in %s" % (scope, raw)
    expected = 2 * window_ns / clock_period_ns
    for pin in clock_pins:
        count = clock_counts.get(pin)
        if count is None:
            return None, "clock pin %s is missing from %s" % (pin, raw)
        if abs(count - expected) > CLOCK_TOLERANCE * expected:
            return None, "clock pin %s toggles %d times in the window, expected %d" % (pin, count, expected)
    return kept, None


def wrap_saif(clean, scope):
    """Nest the flat entries that window_saif wrote under the scope's instances."""
    with open(clean) as handle:
        lines = handle.readlines()
    head = lines[:6]
    body = lines[6:-1]
    parts = scope.split("/")
    with open(clean, "w") as handle:
        handle.writelines(head)
        for part in parts:
            handle.write("(INSTANCE %s\n" % part)
        handle.writelines(body)
        handle.write(")" * len(parts) + "\n)\n")


def read_liberty_clock_energy(liberty):
    """Rise energy (pJ) of each SRAM clock pin by {MEN, WEN, REN} of its own enables, from its when conditions."""
    try:
        with open(liberty) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit("FAIL cannot read %s: %s" % (liberty, error.strerror))
    energy = {}
    for pin in ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK"):
        start = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % pin, text)
        if not start:
            raise SystemExit("FAIL no pin %s in %s" % (pin, liberty))
        depth = 0
        for position in range(start.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = text[start.end():position]
        prefix = pin[:-3]
        for when, rise in re.findall(r'when\s*:\s*"([^"]*)"\s*;.*?rise_power\([^)]*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)', group, re.S):
            value = {}
            for term in when.replace(" ", "").split("&"):
                negated = term.startswith("!")
                value[term.lstrip("!")[len(prefix):]] = 0 if negated else 1
            if set(value) != {"MEN", "WEN", "REN"}:
                raise SystemExit("FAIL %s of %s has a condition on other pins: %s" % (pin, liberty, when))
            energy[(pin, value["MEN"] * 4 + value["WEN"] * 2 + value["REN"])] = float(rise)
        if len([key for key in energy if key[0] == pin]) != 8:
            raise SystemExit("FAIL %s of %s does not give all eight enable states" % (pin, liberty))
    return energy


def sram_clock_power(edges, energy, window_ns):
    """Power (mW) of the SRAMs' clock pins from the counted edges and Liberty's energy per edge."""
    if not edges:
        return None
    total_pj = sum(count * energy[(pin, state)] for (_, pin, state), count in edges.items())
    return total_pj / window_ns


def power(out, name, arguments, sdc, saif, scope):
    """Typical-corner power from the SAIF; returns the groups in mW and the annotated fraction of pins."""
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(arguments.lib), "POWER_NETLIST": arguments.netlist, "POWER_SPEF": arguments.spef,
        "POWER_SDC": sdc, "POWER_SAIF": saif, "POWER_SCOPE": scope,
    })
    log = os.path.join(out, name + "_power.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "shift_power.tcl")
    status = run([arguments.sta, "-no_splash", "-exit", script], log, environment)
    with open(log) as handle:
        text = handle.read()
    if status:
        return None, "power analysis exited with %d, see %s" % (status, log)
    if re.search(r"^Error", text, re.M):
        return None, "power analysis reported an error, see %s" % log
    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        return None, "no activity annotation in %s" % log
    coverage = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
        if not match:
            return None, "no %s row in the power report, see %s" % (group, log)
        groups[group] = [float(value) * 1000.0 for value in match.groups()]
    return (groups, coverage), None


def corrected_total(groups, counted):
    """Total with the SRAM clock pins at their counted accesses. The power report weighs each enable state of
    a clock pin by the product of the enables' own duty cycles, which undercounts enables that move together
    (a BIST read has MEN and REN high at once). Its whole macro group is replaced where the count is higher,
    which leaves out the macro's other pins, well under 1% of its access energy."""
    return groups["Total"][3] + max(0.0, counted - groups["Macro"][3])


def print_groups(label, groups):
    print("%-14s %10s %10s %10s %10s" % (label, "internal", "switching", "leakage", "total mW"))
    for group, row in (("clock", "Clock"), ("register", "Sequential"), ("combinational", "Combinational"),
                       ("macro", "Macro"), ("pad", "Pad"), ("total", "Total")):
        print("%-14s %10.3f %10.3f %10.4f %10.3f" % ((group,) + tuple(groups[row])))


def arguments_parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", action="append", required=True, help="typical-corner Liberty, once a file")
    parser.add_argument("--sim-liberty", required=True, help="standard-cell Liberty whose functions model the cells")
    parser.add_argument("--sram-verilog", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--out", required=True, help="folder for the bench, build, activity and logs")
    parser.add_argument("--chains", help="chain list of the stitched netlist")
    parser.add_argument("--result", required=True, help="file that gets the figure in mW")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    return parser


def chain_lengths(path):
    """Flops and lockup latches of each chain in the list that the stitching writes."""
    lengths = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "chain":
                    chain = int(fields[1])
                    lengths[chain] = 0
                elif fields and lengths:
                    lengths[chain] += 1
    except (OSError, ValueError) as error:
        return None, "cannot read the chain list %s: %s" % (path, error)
    if sorted(lengths) != list(range(scan_shift.CHAINS)):
        return None, "the chain list %s holds chains %s" % (path, sorted(lengths))
    return list(lengths.values()), None


def check_inputs(arguments):
    for path in [arguments.netlist, arguments.spef, arguments.sdc, arguments.sim_liberty] + arguments.lib:
        if not os.path.isfile(path):
            return "cannot read %s" % path
    return None


def sram_liberty(arguments):
    matches = [path for path in arguments.lib if os.path.basename(path).startswith(SRAM)]
    return matches[0] if matches else None


def main():
    arguments = arguments_parser(__doc__).parse_args()
    if not arguments.chains:
        return fail("shift power: no --chains list")
    problem = check_inputs(arguments)
    if problem:
        return fail("shift power: %s" % problem)
    if not sram_liberty(arguments):
        return fail("shift power: no %s Liberty among --lib" % SRAM)
    energy = read_liberty_clock_energy(sram_liberty(arguments))
    os.makedirs(arguments.out, exist_ok=True)

    # longest chain, from the stitching's own list
    lengths, problem = chain_lengths(arguments.chains)
    if problem:
        return fail("shift power: %s" % problem)
    settle = max(lengths) + SETTLE_CYCLES
    print("shift power: chains of %d to %d flops and latches, window of %d cycles after %d" % (
        min(lengths), max(lengths), WINDOW_CYCLES, settle))
    print("shift power: parasitics %s" % arguments.spef)

    bench = BENCH.format(settle=settle, window=WINDOW_CYCLES, period=SHIFT_PERIOD_NS)
    built, problem = build(arguments.out, "shift_power_tb", bench, arguments.netlist, arguments.sim_liberty,
                           arguments.sram_verilog, arguments.threads)
    if problem:
        return fail("shift power: %s" % problem)
    binary, renamed = built

    scope = "shift_power_tb/dut"
    figures = {}
    for name, plusargs in (("random", []), ("alternate", ["+alternate"])):
        simulated, problem = simulate(binary, arguments.out, name, plusargs)
        if problem:
            return fail("shift power: %s" % problem)
        raw, window_ns, edges = simulated

        # scan test must leave every SRAM idle
        active, problem = test_mode_activity(arguments.out, name)
        if problem:
            return fail("shift power: %s" % problem)
        if active:
            return fail("shift power: %d of %d SRAMs accessed or enabled with test_mode at 1, %s scan data: "
                        "%d clock edges with an enable high and %d enable changes" % (
                            len(active), SRAM_COUNT, "random" if name == "random" else "alternating",
                            sum(count[0] for count in active.values()), sum(count[1] for count in active.values())))
        print("shift power: no SRAM access or enable change with test_mode at 1, %s scan data" % (
            "random" if name == "random" else "alternating"))

        clean = os.path.join(arguments.out, name + ".saif")
        kept, problem = window_saif(raw, clean, scope, window_ns, renamed, {"core_clk"}, SHIFT_PERIOD_NS)
        if problem:
            return fail("shift power: %s" % problem)
        wrap_saif(clean, scope)
        analysed, problem = power(arguments.out, name, arguments, arguments.sdc, clean, scope)
        if problem:
            return fail("shift power: %s" % problem)
        groups, coverage = analysed
        counted = sram_clock_power(edges, energy, window_ns)
        print()
        print("shift power, %s scan data: %d pins in the activity, %.1f%% of the pins annotated" % (
            "random" if name == "random" else "alternating", kept, 100 * coverage))
        print_groups("group", groups)
        if counted is None:
            return fail("shift power: the SRAM models counted no clock edges")
        figures[name] = corrected_total(groups, counted)
        print("SRAM clock pins from counted accesses: %.3f mW, total with them %.3f mW" % (counted, figures[name]))
        if coverage < COVERAGE_LIMIT:
            return fail("shift power: %.1f%% of the pins annotated, under %.0f%%" % (100 * coverage, 100 * COVERAGE_LIMIT))

    result = max(figures.values())
    print()
    print("shift power: %.2f mW with random scan data, %.2f mW with every scan flop toggling" % (figures["random"], figures["alternate"]))
    print("shift power: %.2f mW" % result)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)
    with open(arguments.result, "w") as handle:
        handle.write("%.2f\n" % result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
