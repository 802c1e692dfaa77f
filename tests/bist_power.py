#!/usr/bin/env python3
"""Memory BIST power of the final netlist at the typical corner, from a window of a gate-level BIST run."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shift_power  # noqa: E402

CORE_PERIOD_NS = 8.333
SETTLE_CYCLES = 16
WINDOW_CYCLES = 4096
TIMEOUT_CYCLES = 20000
BAND_SRAMS = 4
ACCESS_LIMIT = 0.95

# the SRAM model reports the first BIST access of any macro, which opens the window
BIST_SEEN = """
package bist_window;
  bit seen;
endpackage
"""

BENCH = """`timescale 1ns / 1ps

module bist_power_tb;

  localparam int SETTLE = {settle};
  localparam int WINDOW = {window};
  localparam int TIMEOUT = {timeout};
  localparam bit [3:0] MBIST_START = 4'b1000;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic [11:0] adc_data = '0;
  wire  [15:0] dac_data;
  wire         dac_clk;
  wire         dac_load;
  wire  [1:0]  dac_select;
  wire  [1:0]  slot_select;
  wire         host_tx_valid;
  wire  [1:0]  host_tx_data;
  wire         jtag_tdo;

  fog_chip dut (
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .adc_overrange (1'b0),
    .dac_clk       (dac_clk),
    .dac_load      (dac_load),
    .dac_select    (dac_select),
    .dac_data      (dac_data),
    .slot_select   (slot_select),
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .host_clk      (host_clk),
    .host_rx_valid (1'b0),
    .host_rx_data  (2'b00),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (1'b0),
    .scan_enable   (1'b0)
  );

  always #({period} / 2.0) core_clk = !core_clk;
  always #10.0 host_clk = !host_clk;
  always #10.0 adc_clk = !adc_clk;

  // the ADC keeps sampling during the run, with new random data a quarter period after each edge
  logic [31:0] adc_state = 32'h2545_F491;

  always @(adc_clk) begin
    #5.0;
    adc_state = adc_state ^ (adc_state << 13);
    adc_state = adc_state ^ (adc_state >> 17);
    adc_state = adc_state ^ (adc_state << 5);
    adc_data = adc_state[11:0];
  end

  // TMS and TDI change at the falling edge of TCK
  task automatic tck(input bit tms, input bit tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #20.0;
    jtag_tck = 1'b1;
    #20.0;
    jtag_tck = 1'b0;
  endtask

  // TCK keeps running through the BIST. A forked loop of the task stops the simulator's compiler with an
  // internal error once the netlist holds the clock gates, so the clock runs in a block of its own.
  bit tck_free;

  always begin
    wait (tck_free);
    jtag_tms = 1'b0;
    jtag_tdi = 1'b0;
    #20.0;
    jtag_tck = 1'b1;
    #20.0;
    jtag_tck = 1'b0;
  end

  string saif;

  initial begin
    if (!$value$plusargs("saif=%s", saif)) $fatal(1, "no +saif= file");
    #200.0;
    reset_n = 1'b1;
    jtag_trst_n = 1'b1;
    #400.0;

    // Test-Logic-Reset, then MBIST_START through Shift-IR; the request rises on entering Run-Test/Idle
    repeat (5) tck(1'b1, 1'b0);
    tck(1'b0, 1'b0);
    tck(1'b1, 1'b0);
    tck(1'b1, 1'b0);
    tck(1'b0, 1'b0);
    tck(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tck(i == 3, MBIST_START[i]);
    tck(1'b1, 1'b0);
    tck(1'b0, 1'b0);
    $display("START %0t", $time);

    // the SRAMs see random enables before the reset reaches their drivers, so only accesses from here on count
    bist_window::seen = 1'b0;
    tck_free = 1'b1;

    for (int t = 0; t < TIMEOUT && !bist_window::seen; t++) @(negedge core_clk);
    if (!bist_window::seen) begin
      $display("NO BIST ACCESS after %0d cycles", TIMEOUT);
      $finish;
    end
    repeat (SETTLE) @(negedge core_clk);
    power_window::counting = 1'b1;
    $dumpfile(saif);
    $dumpvars;
    $display("WINDOW %0t", $time);
    repeat (WINDOW) @(negedge core_clk);
    $display("WINDOW END %0t", $time);
    $finish;
  end

endmodule
"""


def main():
    arguments = shift_power.arguments_parser(__doc__).parse_args()
    problem = shift_power.check_inputs(arguments)
    if problem:
        return shift_power.fail("bist power: %s" % problem)
    liberty = shift_power.sram_liberty(arguments)
    if not liberty:
        return shift_power.fail("bist power: no %s Liberty among --lib" % shift_power.SRAM)
    energy = shift_power.read_liberty_clock_energy(liberty)
    os.makedirs(arguments.out, exist_ok=True)
    print("bist power: parasitics %s" % arguments.spef)

    # the SRAM model also marks the first BIST access
    model = shift_power.SRAM_MODEL.replace(
        "  always @(posedge A_BIST_CLK) if (power_window::counting)",
        "  always @(posedge A_BIST_CLK) if (A_BIST_EN && A_BIST_MEN) bist_window::seen = 1'b1;\n"
        "  always @(posedge A_BIST_CLK) if (power_window::counting)")
    if model == shift_power.SRAM_MODEL:
        return shift_power.fail("bist power: cannot mark BIST accesses in the SRAM model")

    bench = BENCH.format(settle=SETTLE_CYCLES, window=WINDOW_CYCLES, timeout=TIMEOUT_CYCLES, period=CORE_PERIOD_NS)
    built, problem = shift_power.build(arguments.out, "bist_power_tb", bench, arguments.netlist, arguments.sim_liberty,
                                       arguments.sram_verilog, arguments.threads, BIST_SEEN + model)
    if problem:
        return shift_power.fail("bist power: %s" % problem)
    binary, renamed = built
    simulated, problem = shift_power.simulate(binary, arguments.out, "bist", [])
    if problem:
        return shift_power.fail("bist power: %s" % problem)
    raw, window_ns, edges = simulated

    # the window must lie inside one band's March, with four SRAMs accessed in every cycle
    accesses = sum(count for (_, pin, state), count in edges.items() if pin.endswith("BIST_CLK") and state >= 4)
    functional = sum(count for (_, pin, state), count in edges.items() if not pin.endswith("BIST_CLK") and state >= 4)
    expected = BAND_SRAMS * WINDOW_CYCLES
    print("bist power: window of %d cycles (%.0f ns), %d BIST accesses against %d, %d functional" % (
        WINDOW_CYCLES, window_ns, accesses, expected, functional))
    if accesses < ACCESS_LIMIT * expected:
        return shift_power.fail("bist power: the BIST does not run through the window")

    scope = "bist_power_tb/dut"
    clean = os.path.join(arguments.out, "bist.saif")
    kept, problem = shift_power.window_saif(raw, clean, scope, window_ns, renamed, {"core_clk"}, CORE_PERIOD_NS)
    if problem:
        return shift_power.fail("bist power: %s" % problem)
    shift_power.wrap_saif(clean, scope)
    analysed, problem = shift_power.power(arguments.out, "bist", arguments, arguments.sdc, clean, scope)
    if problem:
        return shift_power.fail("bist power: %s" % problem)
    groups, coverage = analysed
    counted = shift_power.sram_clock_power(edges, energy, window_ns)

    print("bist power: %d pins in the activity, %.1f%% of the pins annotated" % (kept, 100 * coverage))
    shift_power.print_groups("group", groups)
    result = shift_power.corrected_total(groups, counted)
    print("SRAM clock pins from counted accesses: %.3f mW, total with them %.3f mW" % (counted, result))
    if coverage < shift_power.COVERAGE_LIMIT:
        return shift_power.fail("bist power: %.1f%% of the pins annotated, under %.0f%%" % (
            100 * coverage, 100 * shift_power.COVERAGE_LIMIT))

    print("bist power: %.2f mW" % result)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)
    with open(arguments.result, "w") as handle:
        handle.write("%.2f\n" % result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
