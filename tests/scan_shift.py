#!/usr/bin/env python3
"""Trace the scan chains of a scanned fog_chip netlist and simulate shift mode through each of them."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
SCAN_PERIOD_NS = 40
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=]")

# models that the library's functions leave out: pads, supplies, fill, the clock gate and the SRAM
EXTRA_MODELS = """
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

// the enable gates the data instead of floating the pad, which the shift never reads
module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
  assign pad = c2p & c2p_en;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_Corner ();
endmodule

module bondpad_70x70 (input pad);
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// the shift never reads the SRAMs
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [31:0] B_DIN, input B_DLY,
  output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN,
  input B_BIST_REN, input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
  assign A_DOUT = 32'd0;
  assign B_DOUT = 32'd0;
endmodule
"""

BENCH = """`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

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

  // shift mode, with the tap held in reset so that the boundary register passes the core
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
    .test_mode     (1'b1),
    .scan_enable   (1'b1)
  );

  always #({period} / 2.0) core_clk = !core_clk;

  // one pseudo-random sequence per chain, sampled and driven at the falling edge
  bit          history [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad [CHAINS];
  int          ones [CHAINS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9E37_79B9 * (i + 1);
      mismatches[i] = 0;
      first_bad[i] = -1;
      ones[i] = 0;
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= LENGTH[i]) begin
          if (dac_data[i] !== (history[i][t - LENGTH[i]] ^ INVERTED[i])) begin
            mismatches[i]++;
            if (first_bad[i] < 0) first_bad[i] = t;
          end
          ones[i] += int'(dac_data[i]);
        end
        state[i] = state[i] ^ (state[i] << 13);
        state[i] = state[i] ^ (state[i] >> 17);
        state[i] = state[i] ^ (state[i] << 5);
        history[i][t] = state[i][0];
      end
      for (int i = 0; i < CHAINS; i++) adc_data[i] = history[i][t];
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("RESULT %0d %0d %0d %0d %0d", i, CYCLES - LENGTH[i], mismatches[i], first_bad[i], ones[i]);
    end
    $finish;
  end

endmodule
"""


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of the top module as name -> (cell, {pin: net}), with single-bit nets as keys."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens or tokens[0] in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if tokens[0] == "assign":
            if len(tokens) >= 4 and "=" in tokens:
                split = tokens.index("=")
                left = "".join(tokens[1:split])
                right = "".join(tokens[split + 1:])
                if "'" not in right and "{" not in right:
                    instances["assign %s" % left] = ("assign", {"A": right, "X": left})
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 1
                end = position + 3
                while end < len(tokens) and depth > 0:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                    end += 1
                expression = "".join(tokens[position + 3:end - 1])
                if expression and "{" not in expression and "'" not in expression:
                    pins[pin] = expression
                position = end
            else:
                position += 1
        instances[plain(name)] = (cell, pins)
    return instances


def simulation_copy(path, copy_path):
    """Copy the netlist, renaming instances that share a net's name, which Verilator refuses."""
    with open(path) as handle:
        lines = handle.readlines()
    nets = set()
    for line in lines:
        match = re.match(r"\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", line)
        if match:
            nets.add(match.group(1))
    header = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\S+)(\s*\()")
    renamed = 0
    with open(copy_path, "w") as handle:
        for line in lines:
            match = header.match(line)
            if match and match.group(2) in nets and not line.lstrip().startswith(("module", "assign")):
                line = header.sub(lambda found: found.group(1) + found.group(2) + "_instance" + found.group(3), line, count=1)
                renamed += 1
            handle.write(line)
    return renamed


def kind(cell):
    if cell == "assign" or cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
        return "buffer"
    if cell.startswith("sg13g2_inv_"):
        return "inverter"
    if cell.startswith("sg13g2_sdf"):
        return "scan_flop"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "latch"
    if cell.startswith("sg13g2_mux2_"):
        return "mux"
    # the backward search stops at flops, pads, clock gates and macros
    if re.match(r"sg13g2_(df|IOPad|s?lgcp)", cell) or cell.startswith("RM_"):
        return "opaque"
    return "logic"


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (cell.startswith("sg13g2_IOPad") and pin == "pad" and "Out" in cell) or (cell == "assign" and pin == "X"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pad_core_net(self, port):
        for name, pin in self.loads.get(port, []):
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_IOPadIn"):
                return pins.get("p2c")
        return None

    def pad_driver_net(self, port):
        driver = self.driver.get(port)
        if driver is None:
            return None
        return self.instances[driver[0]][1].get("c2p")

    def buffered(self, net):
        """Every net that carries net's value, not inverted, through buffers and inverters."""
        found = {(net, False)}
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                role = kind(cell)
                if role in ("buffer", "inverter") and pin == "A":
                    output = (pins.get("X" if role == "buffer" else "Y"), inverted ^ (role == "inverter"))
                    if output[0] and output not in found:
                        found.add(output)
                        pending.append(output)
        return {current for current, inverted in found if not inverted}

    def scan_output_mux(self, port, test_mode_nets):
        """The test-mode mux behind an output pad, searched backwards through a few gates.

        Buffers, inverters and hold delay cells do not count as gates, since hold repair strings
        ten or more of them before an output pad."""
        start = self.pad_driver_net(port)
        frontier = [start] if start else []
        seen = set(frontier)
        for _ in range(8):
            following = []
            while frontier:
                net = frontier.pop()
                driver = self.driver.get(net)
                if driver is None:
                    continue
                cell, pins = self.instances[driver[0]]
                role = kind(cell)
                if role == "mux" and pins.get("S") in test_mode_nets:
                    return driver[0]
                if role in ("buffer", "inverter", "logic", "mux"):
                    for pin, input_net in pins.items():
                        if pin not in OUTPUT_PINS and input_net not in seen:
                            seen.add(input_net)
                            (frontier if role in ("buffer", "inverter") else following).append(input_net)
            frontier = following
        return None

    def chain_loads(self, net):
        """Scan data, latch and mux inputs reached from net through buffers and inverters, with their polarity."""
        found = []
        pending = [(net, False)]
        seen = {net}
        while pending:
            current, inverted = pending.pop()
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                role = kind(cell)
                if role in ("buffer", "inverter") and pin == "A":
                    output = pins.get("X" if role == "buffer" else "Y")
                    if output and output not in seen:
                        seen.add(output)
                        pending.append((output, inverted ^ (role == "inverter")))
                elif (role == "scan_flop" and pin == "SCD") or (role == "latch" and pin == "D") or (role == "mux" and pin == "A1"):
                    found.append((name, inverted))
        return found


def trace(netlist, chain, scan_out_muxes):
    net = netlist.pad_core_net("adc_data[%d]" % chain)
    if net is None:
        return None, "no input pad on adc_data[%d]" % chain
    flops = []
    lockups = 0
    inverted = False
    visited = set()
    while True:
        candidates = []
        for name, polarity in netlist.chain_loads(net):
            cell = netlist.instances[name][0]
            role = kind(cell)
            if role == "mux" and name not in scan_out_muxes.values():
                continue
            candidates.append((name, polarity))
        if not candidates:
            last = flops[-1] if flops else "the scan input"
            return None, "chain stops after %s (%d flops), net %s reaches no scan input" % (last, len(flops), net)
        if len(candidates) > 1:
            names = ", ".join(name for name, _ in candidates[:4])
            return None, "chain forks after %d flops into %s" % (len(flops), names)
        name, polarity = candidates[0]
        inverted ^= polarity
        if name in visited:
            return None, "chain loops back to %s" % name
        visited.add(name)
        cell, pins = netlist.instances[name]
        role = kind(cell)
        if role == "mux":
            ends = [index for index, mux in scan_out_muxes.items() if mux == name]
            if ends != [chain]:
                return None, "chain ends at the scan output of dac_data%s after %d flops" % (ends, len(flops))
            return {"flops": flops, "lockups": lockups, "inverted": inverted}, None
        if role == "latch":
            lockups += 1
            net = pins.get("Q")
        else:
            flops.append(name)
            if pins.get("Q"):
                net = pins["Q"]
            else:
                net = pins.get("Q_N")
                inverted = not inverted
        if net is None:
            return None, "%s has no output net after %d flops" % (name, len(flops))


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            log.write("%s: %s\n" % (command[0], error))
            return 127
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty whose functions model the cells")
    parser.add_argument("--out", required=True, help="folder for the bench, models, build and logs")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlist = Netlist(read_netlist(arguments.netlist))
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if kind(cell) == "scan_flop"]

    # chain ends at the pads
    test_mode_net = netlist.pad_core_net("test_mode")
    if test_mode_net is None:
        print("scan shift: no test_mode input pad")
        return 1
    test_mode_nets = netlist.buffered(test_mode_net)
    scan_out_muxes = {}
    for chain in range(CHAINS):
        mux = netlist.scan_output_mux("dac_data[%d]" % chain, test_mode_nets)
        if mux is None:
            print("scan shift: no test-mode mux behind dac_data[%d]" % chain)
            return 1
        scan_out_muxes[chain] = mux

    # structural trace
    chains = {}
    problems = {}
    for chain in range(CHAINS):
        result, problem = trace(netlist, chain, scan_out_muxes)
        if problem:
            problems[chain] = problem
        else:
            chains[chain] = result
    chained = sum(len(result["flops"]) for result in chains.values())
    print("scan shift: %s, %d scan flops, %d in traced chains" % (arguments.netlist, len(scan_flops), chained))
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain, result in sorted(chains.items()):
            handle.write("chain %d adc_data[%d] dac_data[%d] %d flops %d lockup latches%s\n" % (
                chain, chain, chain, len(result["flops"]), result["lockups"], " inverted" if result["inverted"] else ""))
            for name in result["flops"]:
                handle.write("  %s\n" % name)

    # bench: fill and flush the longest chain twice; a chain that did not trace is not compared
    lengths = [len(chains[chain]["flops"]) for chain in chains]
    cycles = 2 * max(lengths + [0]) + 64
    with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(BENCH.format(
            chains=CHAINS, cycles=cycles, period=SCAN_PERIOD_NS,
            lengths=", ".join(str(len(chains[chain]["flops"]) if chain in chains else cycles) for chain in range(CHAINS)),
            inverted=", ".join("1'b%d" % (chain in chains and chains[chain]["inverted"]) for chain in range(CHAINS))))

    # cell models from the library functions, plus the cells that have none
    models = os.path.join(arguments.out, "cells.v")
    yosys_log = os.path.join(arguments.out, "models.log")
    if run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (arguments.liberty, models)], yosys_log):
        print("scan shift: cell models failed, see %s" % yosys_log)
        return 1
    with open(models, "a") as handle:
        handle.write(EXTRA_MODELS)

    netlist_copy = os.path.join(arguments.out, "netlist.v")
    renamed = simulation_copy(arguments.netlist, netlist_copy)
    if renamed:
        print("scan shift: %d instances renamed in the simulated copy, because they share a net's name" % renamed)

    build = os.path.join(arguments.out, "obj")
    build_log = os.path.join(arguments.out, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", str(arguments.threads),
               "-CFLAGS", "-O1", "--Mdir", build, "-o", "scan_shift",
               models, netlist_copy, os.path.join(arguments.out, "scan_shift_tb.sv")]
    if run(command, build_log):
        print("scan shift: build failed, see %s" % build_log)
        return 1
    sim_log = os.path.join(arguments.out, "sim.log")
    status = run([os.path.join(build, "scan_shift")], sim_log)

    # per-chain verdict
    results = {}
    with open(sim_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "RESULT":
                chain, compared, mismatches, first_bad, ones = (int(value) for value in fields[1:])
                results[chain] = (compared, mismatches, first_bad, ones)
    passed = 0
    print("%-6s %7s %8s %9s %10s  %s" % ("chain", "flops", "lockups", "compared", "mismatches", "result"))
    for chain in range(CHAINS):
        if chain in problems:
            print("%-6d %7s %8s %9s %10s  FAIL (%s)" % (chain, "-", "-", "-", "-", problems[chain]))
            continue
        result = chains[chain]
        compared, mismatches, first_bad, ones = results.get(chain, (0, 0, -1, 0))
        if chain not in results:
            verdict = "FAIL (no result, simulation status %d)" % status
        elif mismatches:
            verdict = "FAIL (first mismatch at cycle %d)" % first_bad
        elif compared <= len(result["flops"]) or not 0 < ones < compared:
            # a pattern that never toggles the output proves nothing
            verdict = "FAIL (output never toggled)"
        else:
            verdict = "PASS"
            passed += 1
        print("%-6d %7d %8d %9d %10d  %s%s" % (
            chain, len(result["flops"]), result["lockups"], compared, mismatches, verdict, " inverted" if result["inverted"] else ""))
    print("scan shift: %d passed, %d failed" % (passed, CHAINS - passed))
    return 0 if passed == CHAINS and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
