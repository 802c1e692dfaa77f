// Unit bench of the memory BIST drain: the accumulator with the three BIST controllers wired as in fog_core.
// Each case starts a BIST run with a readout, a clear or a stream break placed against the start, and checks
// at the ports how long the drain lasts (from the rise of bist_active to the bist_go pulse), how long
// bist_active stays 1, that every band ends done without a fail bit, and that every axis is ready again.
// The SRAM wrapper's assertions on the idle cycles around each BIST_EN edge are live in this bench.
// Cases run one after another from a reset each; +case=NAME runs one of them.
`timescale 1ns / 1ps

module bist_drain_tb;
  import fog_pkg::*;

  localparam real PERIOD_NS = 8.334;
  // the cycles in which bist_active is 1 besides the drain: the hold cycle, the three bands (30,735 cycles from
  // bist_go, "Test access", section "Memory BIST") and the clear of every SRAM after them
  localparam int RUN_CYCLES = 31_252;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic                   tag_valid = 1'b0;
  logic [1:0]             tag_axis = '0;
  logic [9:0]             tag_bin = '0;
  logic [11:0]            tag_sample = 12'd1;
  logic                   tag_period_end = 1'b0;
  logic                   stream_break = 1'b0;
  logic [AXES-1:0]        axis_restart = '0;
  logic [AXES-1:0][9:0]   periods;
  logic [AXES-1:0][10:0]  bin_count;
  logic [AXES-1:0]        axis_ready;
  logic                   accept_hold;
  logic [AXES-1:0]        record_ready;
  logic                   grant_valid = 1'b0;
  logic [1:0]             grant_axis = '0;
  logic                   readout_valid;
  logic [1:0]             readout_axis;
  logic [8:0]             readout_index;
  logic [31:0]            readout_even;
  logic [31:0]            readout_odd;
  logic                   readout_last;
  logic [9:0]             readout_periods;
  logic [AXES-1:0]        overrun;
  logic [AXES-1:0]        invalid_record;
  logic                   mbist_start_request = 1'b0;
  logic                   bist_active;
  logic                   bist_go;
  logic                   bist_done;
  sram_bist_t [AXES-1:0]  band_bist;
  logic [SRAMS-1:0][31:0] sram_a_dout;
  logic [SRAMS-1:0][31:0] sram_b_dout;

  accumulator u_accumulator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .tag_valid           (tag_valid),
    .tag_axis            (tag_axis),
    .tag_bin             (tag_bin),
    .tag_sample          (tag_sample),
    .tag_period_end      (tag_period_end),
    .stream_break        (stream_break),
    .axis_restart        (axis_restart),
    .periods             (periods),
    .bin_count           (bin_count),
    .axis_ready          (axis_ready),
    .accept_hold         (accept_hold),
    .record_ready        (record_ready),
    .grant_valid         (grant_valid),
    .grant_axis          (grant_axis),
    .readout_valid       (readout_valid),
    .readout_axis        (readout_axis),
    .readout_index       (readout_index),
    .readout_even        (readout_even),
    .readout_odd         (readout_odd),
    .readout_last        (readout_last),
    .readout_periods     (readout_periods),
    .error_valid         (1'b0),
    .error_axis          (2'd0),
    .overrun             (overrun),
    .invalid_record      (invalid_record),
    .mbist_start_request (mbist_start_request),
    .bist_active         (bist_active),
    .bist_go             (bist_go),
    .bist_done           (bist_done),
    .band_bist           (band_bist),
    .sram_a_dout         (sram_a_dout),
    .sram_b_dout         (sram_b_dout)
  );

  logic [AXES:0]    band_start;
  logic [AXES-1:0]  band_done;
  logic [AXES-1:0]  band_running;
  logic [SRAMS-1:0] sram_fail;

  assign band_start[0] = bist_go;
  assign bist_done = band_start[AXES];

  for (genvar band = 0; band < AXES; band++) begin : g_mbist
    mbist_controller u_mbist (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (1'b0),
      .start       (band_start[band]),
      .finish      (band_start[band+1]),
      .bist        (band_bist[band]),
      .a_dout      (sram_a_dout[4*band +: 4]),
      .b_dout      (sram_b_dout[4*band +: 4]),
      .done        (band_done[band]),
      .running     (band_running[band]),
      .fail        (sram_fail[4*band +: 4])
    );
  end

  // cycle count and the port events of the current case
  longint cycle = 0;
  longint active_rise = -1;
  longint go_cycle = -1;
  longint active_cycles = 0;
  int     invalid_pulses = 0;
  int     failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (bist_active) active_cycles <= active_cycles + 1;
      if (bist_active && active_rise < 0) active_rise <= cycle;
      if (bist_go && go_cycle < 0) go_cycle <= cycle;
      if (invalid_record != '0) invalid_pulses <= invalid_pulses + $countones(invalid_record);
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL bist_drain: %s", message);
    failures++;
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // a core reset, then the reset clear of every SRAM
  task automatic reset_all(input int words);
    rst_n = 1'b0;
    tag_valid = 1'b0;
    tag_period_end = 1'b0;
    stream_break = 1'b0;
    axis_restart = '0;
    grant_valid = 1'b0;
    mbist_start_request = 1'b0;
    for (int axis = 0; axis < AXES; axis++) begin
      periods[axis] = 10'd1;
      bin_count[axis] = 11'(words);
    end
    cycles(4);
    rst_n = 1'b1;
    wait (&axis_ready);
    cycles(4);
    active_rise = -1;
    go_cycle = -1;
    active_cycles = 0;
    invalid_pulses = 0;
  endtask

  // tags every bin of axis 0 once; with period_end the record completes (one period per record)
  task automatic fill_axis0(input int words, input bit period_end);
    for (int bin = 0; bin < words; bin++) begin
      next_cycle();
      tag_valid = 1'b1;
      tag_axis = 2'd0;
      tag_bin = 10'(bin);
      tag_period_end = period_end && bin == words - 1;
    end
    next_cycle();
    tag_valid = 1'b0;
    tag_period_end = 1'b0;
  endtask

  // The start request is raised at a falling edge; the drain's first cycle is START_LATENCY cycles later
  // (two synchronizer flops and the edge detect), and bist_active rises one cycle after that. start_request
  // returns with the bench in the drain's first cycle, after its falling edge.
  localparam int START_LATENCY = 3;

  longint request_cycle;

  task automatic raise_request();
    next_cycle();
    mbist_start_request = 1'b1;
    request_cycle = cycle;
  endtask

  task automatic pulse_grant();
    grant_valid = 1'b1;
    grant_axis = 2'd0;
    next_cycle();
    grant_valid = 1'b0;
  endtask

  task automatic pulse_restart();
    axis_restart = 3'b001;
    next_cycle();
    axis_restart = '0;
  endtask

  task automatic pulse_break();
    stream_break = 1'b1;
    next_cycle();
    stream_break = 1'b0;
  endtask

  // waits for the end of the run and checks the drain length, the run length, the bands and the axes
  task automatic finish_case(input string name, input int drain_expected, input int invalid_expected);
    longint drain;
    fork
      begin
        wait (active_rise >= 0);
        wait (!bist_active);
      end
      begin
        cycles(40_000);
        fail($sformatf("%s: the run did not end within 40,000 cycles", name));
      end
    join_any
    disable fork;
    cycles(4);
    if (active_rise != request_cycle + START_LATENCY + 1)
      fail($sformatf("%s: bist_active rose %0d cycles after the request, not %0d", name, active_rise - request_cycle, START_LATENCY + 1));
    drain = go_cycle - active_rise;
    $display("DRAIN %s: drain %0d cycles, bist_active %0d cycles", name, drain, active_cycles);
    if (drain != drain_expected) fail($sformatf("%s: the drain lasted %0d cycles, not %0d", name, drain, drain_expected));
    if (active_cycles != drain + RUN_CYCLES)
      fail($sformatf("%s: bist_active stayed 1 for %0d cycles, not the drain + %0d", name, active_cycles, RUN_CYCLES));
    if (band_done != '1 || sram_fail != '0) fail($sformatf("%s: band done %b, fail %b", name, band_done, sram_fail));
    if (!(&axis_ready)) fail($sformatf("%s: not every axis is ready after the run", name));
    if (invalid_pulses != invalid_expected) fail($sformatf("%s: %0d records counted invalid, not %0d", name, invalid_pulses, invalid_expected));
  endtask

  // the cases
  task automatic run_case(input string name);
    case (name)
      // nothing in progress: four quiet cycles
      "idle": begin
        reset_all(1024);
        raise_request();
        finish_case(name, 4, 0);
      end
      // a readout of N = 512 granted 42 cycles before the drain's first cycle: the rest of it, 256 - 41 words
      "readout_running": begin
        reset_all(512);
        fill_axis0(512, 1);
        wait (record_ready[0]);
        next_cycle();
        pulse_grant();
        cycles(42 - START_LATENCY - 2);
        raise_request();
        finish_case(name, 221, 0);
      end
      // a readout of N = 1,024 granted in the drain's first cycle, from a record_ready seen before the start
      "readout_first": begin
        reset_all(1024);
        fill_axis0(1024, 1);
        wait (record_ready[0]);
        raise_request();
        cycles(START_LATENCY);
        pulse_grant();
        finish_case(name, 1024 / 2 + 7, 0);
      end
      // a restart's clear begun in the cycle before the drain's first cycle
      "restart_before": begin
        reset_all(1024);
        raise_request();
        cycles(START_LATENCY - 1);
        pulse_restart();
        finish_case(name, 518, 0);
      end
      // a restart in the drain's first cycle, the most that an event before the start gives for a restart
      "restart_first": begin
        reset_all(1024);
        raise_request();
        cycles(START_LATENCY);
        pulse_restart();
        finish_case(name, 519, 0);
      end
      // a restart in the drain's first cycle and another 300 cycles later: the drain waits for the second clear
      "restart_again": begin
        reset_all(1024);
        raise_request();
        cycles(START_LATENCY);
        pulse_restart();
        cycles(299);
        pulse_restart();
        finish_case(name, 300 + 519, 0);
      end
      // a stream break committed in the cycle before the drain's first cycle, with the filling record of axis 0
      // holding samples: applied three cycles later, it invalidates the record, which is cleared (N / 2 words)
      "break_before": begin
        reset_all(1024);
        fill_axis0(100, 0);
        raise_request();
        cycles(START_LATENCY - 1);
        pulse_break();
        finish_case(name, 1024 / 2 + 12, 1);
      end
      // a stream break committed 300 cycles into a drain that a 1,024-bin readout holds open, with the filling
      // record of axis 0 holding samples: the drain then waits for the record's clear, N / 2 + 10 cycles after the
      // break is applied
      "break_during": begin
        reset_all(1024);
        fill_axis0(1024, 1);
        fill_axis0(100, 0);
        wait (record_ready[0]);
        raise_request();
        cycles(START_LATENCY);
        pulse_grant();
        cycles(299);
        pulse_break();
        finish_case(name, 303 + 1024 / 2 + 10, 1);
      end
      // a stream break committed in the drain's first cycle is applied in its last cycle: the drain is not
      // lengthened, and the record's clear runs in the hold and the run with the functional enables held low
      "break_last": begin
        reset_all(1024);
        fill_axis0(100, 0);
        raise_request();
        cycles(START_LATENCY);
        pulse_break();
        finish_case(name, 4, 1);
      end
      // a restart in the drain's last cycle is taken: its clear runs in the hold and the run, and only the SRAM
      // hold keeps its port A writes from the edge of band 0's BIST_EN
      "restart_last": begin
        reset_all(1024);
        raise_request();
        cycles(START_LATENCY + 3);
        pulse_restart();
        finish_case(name, 4, 0);
      end
      default: fail($sformatf("unknown case %s", name));
    endcase
  endtask

  string cases [10] = '{"idle", "readout_running", "readout_first", "restart_before", "restart_first",
                        "restart_again", "break_before", "break_during", "break_last", "restart_last"};

  initial begin
    string only;
    if ($value$plusargs("case=%s", only)) begin
      run_case(only);
    end else begin
      foreach (cases[i]) run_case(cases[i]);
    end
    if (failures == 0) $display("BENCH PASS bist_drain");
    $finish;
  end
endmodule
