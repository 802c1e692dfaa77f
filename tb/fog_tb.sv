`timescale 1ns / 1ps

module fog_tb;

  import fog_model_pkg::*;

  // register addresses
  localparam int ID = 8'h00;
  localparam int CONTROL = 8'h01;
  localparam int SOFT_RESET = 8'h02;
  localparam int STATUS = 8'h03;
  localparam int CYCLE_COUNT = 8'h04;
  localparam int SETTLE = 8'h05;
  localparam int RX_ERRORS = 8'h06;
  localparam int MBIST_STATUS = 8'h07;
  localparam int SAMPLE_COUNT = 8'h08;
  localparam int OVERRANGE_COUNT = 8'h09;
  localparam int GEOMETRY = 8'h00;
  localparam int PERIODS = 8'h01;
  localparam int SLOT_PERIODS = 8'h02;
  localparam int OFFSET = 8'h03;
  localparam int RAMP_OFFSET = 8'h04;
  localparam int DEPTH = 8'h05;
  localparam int KP = 8'h06;
  localparam int KI = 8'h07;
  localparam int KG = 8'h08;
  localparam int GAIN = 8'h09;
  localparam int SHIFT = 8'h0A;
  localparam int LANE_SELECT = 8'h0B;
  localparam int DECIMATION = 8'h0C;
  localparam int OVERRUNS = 8'h0D;
  localparam int SEGMENT0 = 8'h0E;
  localparam int ERROR0 = 8'h16;
  localparam int ERROR_TIME = 8'h1A;
  localparam int ERROR_COUNT = 8'h1B;
  localparam int INTEGRATOR = 8'h1C;
  localparam int STEP = 8'h1D;
  localparam int PHASE = 8'h1E;
  localparam int INVALID_RECORDS = 8'h1F;

  localparam bit [3:0] IR_EXTEST = 4'b0000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SAMPLE = 4'b0010;
  localparam bit [3:0] IR_MBIST_START = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  real   period_ns = 8.333;
  string test = "workload";
  int    seed = 1;
  real   watchdog_ns = 3.0e6;

  // pads
  logic        core_clk;
  logic        host_clk;
  logic        reset_n;
  logic        jtag_trst_n;
  logic        test_mode;
  logic        scan_enable;
  logic        adc_clk;
  logic [11:0] adc_data;
  logic        adc_overrange;
  wire         dac_clk;
  wire         dac_load;
  wire  [1:0]  dac_select;
  wire  [15:0] dac_data;
  wire  [1:0]  slot_select;
  logic        host_rx_valid;
  logic [1:0]  host_rx_data;
  wire         host_tx_valid;
  wire  [1:0]  host_tx_data;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  wire         jtag_tdo;

  fog_chip dut (
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .adc_overrange (adc_overrange),
    .dac_clk       (dac_clk),
    .dac_load      (dac_load),
    .dac_select    (dac_select),
    .dac_data      (dac_data),
    .slot_select   (slot_select),
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .host_clk      (host_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable)
  );

  // agents
  logic [15:0] last_word [3];
  longint      core_cycle = 0;
  longint      core_edges = 0;
  logic        dac_enable = 0;

  adc_driver u_adc (
    .core_clk      (core_clk),
    .slot_select   (slot_select),
    .last_word     (last_word),
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .adc_overrange (adc_overrange)
  );

  dac_monitor u_dac (
    .dac_clk    (dac_clk),
    .dac_load   (dac_load),
    .dac_select (dac_select),
    .dac_data   (dac_data),
    .core_cycle (core_cycle),
    .enable     (dac_enable),
    .last_word  (last_word)
  );

  // in test mode the host link runs on core_clk, and so does the host side of the bench
  wire host_link_clk = test_mode ? core_clk : host_clk;

  host_agent u_host (
    .host_clk      (host_link_clk),
    .reset_n       (reset_n),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data)
  );

  jtag_driver u_jtag (
    .jtag_tdo (jtag_tdo),
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi)
  );

  // clocks, static inputs and reset
  initial begin
    core_clk = 1'b0;
    host_clk = 1'b0;
    reset_n = 1'b0;
    jtag_trst_n = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    scoreboard = new(period_ns);
    u_adc.seed(32'h9E37_79B9 * (seed + 1));
  end

  initial begin
    #1.37;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // host_clk can be held low and restarted, so that a run sets its phase against core_clk
  bit host_clk_hold = 0;
  bit host_clk_held = 0;

  initial begin
    #6.1;
    forever begin
      #10.0;
      host_clk = ~host_clk;
      if (!host_clk && host_clk_hold) begin
        host_clk_held = 1;
        wait (!host_clk_hold);
        host_clk_held = 0;
      end
    end
  end

  // CYCLE_COUNT reads 0 in the cycle that starts at the third rising edge after reset_n rises
  real cycle0_ns = 0;

  always @(posedge core_clk) begin
    if (!reset_n) core_edges = 0;
    else core_edges = core_edges + 1;
    core_cycle = core_edges - 3;
    if (core_cycle == 0) cycle0_ns = $realtime;
    if (fog_world::core_edge_ns == 0) fog_world::core_edge_ns = $realtime;
    else if (fog_world::core_edge_period_ns == 0) fog_world::core_edge_period_ns = $realtime - fog_world::core_edge_ns;
  end

  // cycle numbers from the period as simulated, since each half period is rounded to 1 ps
  // At 8.333 ns core_clk runs at 8.334 ns, and numbering by period_ns would gain one cycle in about 8,300.
  function automatic longint cycle_at(input real t);
    return longint'($floor((t - cycle0_ns) / fog_world::core_edge_period_ns));
  endfunction

  // slot_select changes
  logic       select_enable = 0;
  logic [1:0] select_seen = 0;
  string      select_problem = "";

  always @(negedge core_clk) begin
    if (!select_enable) begin
      select_seen = slot_select;
    end else if (slot_select !== select_seen) begin
      if (slot_select > 2 || $isunknown(slot_select)) begin
        if (select_problem == "") select_problem = $sformatf("slot_select is %b at %0.1f ns", slot_select, $realtime);
      end else begin
        select_observation_t o;
        o.value = int'(slot_select);
        o.t = $realtime;
        scoreboard.select_queue.push_back(o);
      end
      select_seen = slot_select;
    end
  end

  // results
  real    latency_worst = -1;
  int     latency_samples = 0;
  longint error_times [$];
  int     error_axes [$];
  int     error_counts [$];
  int     rx_errors_expected = 0;

  task automatic note(input string message);
    if (scoreboard.trace) $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", test, message);
    $finish;
    // the caller must not run on to a later BENCH PASS before the simulation ends
    #1;
  endtask

  task automatic pass();
    if (u_jtag.tdo_driven == 0) fail("jtag_tdo was not driven during a shift");
    $display("FIGURE model_states_peak %0d", scoreboard.world_peak);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", $realtime));
  end

  // scoreboard service and the monitors' findings
  initial begin
    #1;
    forever begin
      #100;
      scoreboard.service($realtime);
      if (scoreboard.failure != "") fail(scoreboard.failure);
      if (u_dac.problem != "") fail(u_dac.problem);
      if (u_host.problem != "") fail(u_host.problem);
      if (select_problem != "") fail(select_problem);
    end
  end

  // host commands, all sent by one server process so that the bench stays small in Verilator

  localparam int HOST_WRITE = 0;
  localparam int HOST_READ = 1;
  localparam int HOST_RAW = 2;
  localparam int HOST_AT_CYCLE = 3;
  localparam int HOST_AWAIT = 4;

  typedef struct {
    int           kind;
    int           address;
    bit [31:0]    data;
    int           response;
    int           status;
    bit           judge;
    longint       start_cycle;
    real          timeout_ns;
    byte unsigned bytes [$];
  } host_request_t;

  typedef struct {
    bit           ok;
    host_packet_t packet;
    real          t_end;
    real          t_response;
    bit [31:0]    value;
  } host_result_t;

  host_request_t host_requests [$];
  host_result_t  host_result;
  int            host_issued = 0;
  int            host_done = 0;

  function automatic bit [31:0] expected_constant(input int address, output bit known);
    known = 1;
    if (address == ID) return 32'h464F_4731;
    if (address == SOFT_RESET) return 0;
    if (address == RX_ERRORS) return rx_errors_expected;
    if (scoreboard.is_config_register(address)) return scoreboard.shadow[address];
    if (address >= 8'h0A && address < 8'h20 || address > 8'h7F) return 0;
    known = 0;
    return 0;
  endfunction

  // a register that the shadow or the model predicts; model state is judged only while the chip is quiet
  function automatic string judge_read(input int address, input bit [31:0] value);
    bit [31:0] expected;
    bit known;
    string message;
    expected = expected_constant(address, known);
    if (known) begin
      if (value != expected) return $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected);
      return "";
    end
    scoreboard.service($realtime);
    if (!scoreboard.check_state(address, value, message)) return message;
    return "";
  endfunction

  initial begin
    forever begin
      host_request_t r;
      host_result_t res;
      string message;
      wait (host_requests.size() > 0);
      r = host_requests[0];
      res.ok = 1;
      res.value = 0;
      if (r.kind == HOST_AT_CYCLE) begin
        while (u_host.host_cycle < r.start_cycle) @(posedge host_clk);
        u_host.send_now(r.bytes, res.t_end);
      end else if (r.kind != HOST_AWAIT) begin
        u_host.send_raw(r.bytes, res.t_end);
      end
      if (r.kind == HOST_WRITE && r.status == 0) scoreboard.write_done(r.address, r.data, res.t_end, res.t_end + COMMAND_LATENCY_MAX);
      if (r.response != 0) begin
        u_host.await_response(r.response, r.address, r.timeout_ns, res.packet, res.ok);
        if (res.ok) begin
          res.t_response = res.packet.start_ns;
          if (r.response == 8'h72) res.value = {res.packet.bytes[2], res.packet.bytes[3], res.packet.bytes[4], res.packet.bytes[5]};
          if (r.response == 8'h77) res.value = res.packet.bytes[2];
        end
      end
      if (r.kind == HOST_WRITE && r.response != 0) begin
        if (!res.ok) fail($sformatf("no write response for address 0x%02h", r.address));
        if (res.value != r.status) fail($sformatf("write of 0x%08h to 0x%02h gave status 0x%02h, the interface gives 0x%02h", r.data, r.address, res.value, r.status));
      end
      if (r.kind == HOST_READ) begin
        if (!res.ok) fail($sformatf("no read response for address 0x%02h", r.address));
        if (r.judge) begin
          message = judge_read(r.address, res.value);
          if (message != "" && $test$plusargs("debug_reads")) begin
            $display("MISMATCH %s", message);
            scoreboard.failure = "";
            message = "";
          end
          if (message != "") fail(message);
        end
      end
      host_result = res;
      void'(host_requests.pop_front());
      host_done++;
    end
  end

  task automatic host_call(input host_request_t r, output host_result_t res);
    int id = host_issued;
    host_issued++;
    host_requests.push_back(r);
    wait (host_done > id);
    res = host_result;
  endtask

  function automatic host_request_t host_request(input int kind, input int address, input bit [31:0] data, input int response);
    host_request_t r;
    r.kind = kind;
    r.address = address;
    r.data = data;
    r.response = response;
    r.status = 0;
    r.judge = 0;
    r.start_cycle = 0;
    r.timeout_ns = 8000.0;
    if (kind == HOST_WRITE) r.bytes = '{8'h57, 8'(address), data[31:24], data[23:16], data[15:8], data[7:0]};
    else r.bytes = '{8'h52, 8'(address)};
    r.bytes.push_back(crc8(r.bytes));
    return r;
  endfunction

  task automatic write_reg(input int address, input bit [31:0] data, input bit expect_response = 1);
    host_request_t r = host_request(HOST_WRITE, address, data, expect_response ? 8'h77 : 0);
    host_result_t res;
    r.status = scoreboard.write_status(address, data);
    if (address >= 8'h20 && address % 32 == GEOMETRY && r.status == 0 && (data & 32'h001F_07FF) != scoreboard.shadow[address]) ready_pending[address / 32 - 1] = 1;
    host_call(r, res);
  endtask

  task automatic read_reg(input int address, output bit [31:0] value, output real t_end, output real t_response);
    host_result_t res;
    host_call(host_request(HOST_READ, address, 0, 8'h72), res);
    value = res.value;
    t_end = res.t_end;
    t_response = res.t_response;
  endtask

  task automatic check_reg(input int address);
    host_request_t r = host_request(HOST_READ, address, 0, 8'h72);
    host_result_t res;
    r.judge = 1;
    host_call(r, res);
  endtask

  task automatic check_axis_state(input int axis);
    int base = 32 * (axis + 1);
    int registers [12] = '{ERROR0, ERROR0 + 1, ERROR0 + 2, ERROR0 + 3, ERROR_COUNT, INTEGRATOR, STEP, PHASE, GAIN, OVERRUNS, INVALID_RECORDS, ERROR0};
    for (int i = 0; i < 11; i++) check_reg(base + registers[i]);
  endtask

  // TAP operations, all through one server process
  localparam int JTAG_RESET = 0;
  localparam int JTAG_IR = 1;
  localparam int JTAG_DR = 2;
  localparam int JTAG_CLOCK = 3;

  typedef struct {
    int          kind;
    int          length;
    logic [63:0] data;
    bit          tms;
  } jtag_request_t;

  jtag_request_t jtag_requests [$];
  logic [63:0]   jtag_out;
  logic [63:0]   jtag_scratch;
  int            jtag_issued = 0;
  int            jtag_done = 0;

  initial begin
    forever begin
      jtag_request_t r;
      logic [63:0] out;
      bit [3:0] captured;
      logic tdo;
      wait (jtag_requests.size() > 0);
      r = jtag_requests[0];
      out = 0;
      case (r.kind)
        JTAG_RESET: u_jtag.tap_reset();
        JTAG_IR: begin
          u_jtag.shift_ir(r.data[3:0], captured);
          out = 64'(captured);
        end
        JTAG_DR: u_jtag.shift_dr(r.length, r.data, out);
        default: begin
          u_jtag.clock(r.tms, r.data[0], tdo);
          out = 64'(tdo);
        end
      endcase
      jtag_out = out;
      void'(jtag_requests.pop_front());
      jtag_done++;
    end
  end

  task automatic jtag_call(input int kind, input int length, input logic [63:0] data, input bit tms, output logic [63:0] out);
    jtag_request_t r;
    int id = jtag_issued;
    r.kind = kind;
    r.length = length;
    r.data = data;
    r.tms = tms;
    jtag_issued++;
    jtag_requests.push_back(r);
    wait (jtag_done > id);
    out = jtag_out;
  endtask

  // packets outside the register commands
  task automatic host_raw(input byte unsigned bytes[$], input bit add_crc, output real t_end);
    host_request_t r = host_request(HOST_RAW, 0, 0, 0);
    host_result_t res;
    r.bytes = bytes;
    if (add_crc) r.bytes.push_back(crc8(bytes));
    host_call(r, res);
    t_end = res.t_end;
  endtask

  task automatic host_read_at(input longint start_cycle, input int address);
    host_request_t r = host_request(HOST_AT_CYCLE, address, 0, 0);
    host_result_t res;
    r.start_cycle = start_cycle;
    host_call(r, res);
  endtask

  task automatic host_await(input int first, input int address, input real timeout_ns, output host_result_t res);
    host_request_t r = host_request(HOST_AWAIT, address, 0, first);
    r.timeout_ns = timeout_ns;
    host_call(r, res);
  endtask

  // stream control

  bit ready_pending [3] = '{0, 0, 0};

  task automatic pause_adc();
    u_adc.pause();
  endtask

  // stop the ADC and wait until every update the model holds has reached the DAC
  task automatic quiet();
    real started;
    pause_adc();
    started = $realtime;
    forever begin
      #500;
      scoreboard.service($realtime);
      if (scoreboard.failure != "") fail(scoreboard.failure);
      if ($realtime - started > MODEL_LAG + 2000.0 && scoreboard.idle()) break;
      if ($realtime - started > QUIET_SETTLE_NS && scoreboard.drop_waiting() > 0) continue;
      if ($realtime - started > 80000.0) fail($sformatf("chip not quiet 80 us after the ADC stopped: %s", scoreboard.pending_text()));
    end
  endtask

  // with the ADC stopped: wait for the axes' ready bits, then let the model make them ready before the next sample
  task automatic wait_ready(input bit [2:0] mask);
    bit [31:0] value;
    real t_end;
    real t_response;
    real started = $realtime;
    if (u_adc.running) fail("wait_ready with the ADC running");
    forever begin
      read_reg(STATUS, value, t_end, t_response);
      if ((value[2:0] & mask) == mask) break;
      if ($realtime - started > 40000.0) fail($sformatf("axes 0x%0h not ready 40 us after the request, STATUS 0x%08h", mask, value));
    end
    scoreboard.add_event(EV_READY, 0, mask, $realtime - 1.0, $realtime);
    for (int a = 0; a < 3; a++) if (mask[a]) ready_pending[a] = 0;
  endtask

  task automatic resume_adc();
    u_adc.resume();
  endtask

  // with the ADC stopped: let the axes come ready, then run the samples
  task automatic start_stream();
    wait_ready(3'b111);
    resume_adc();
  endtask

  // power-on reset with the ADC stopped
  task automatic chip_reset();
    real release_ns;
    reset_n = 1'b0;
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    resume_adc();
    #(150.0 + 3.1 * seed % 17);
    scoreboard.chip_reset($realtime, $realtime);
    rx_errors_expected = 0;
    release_ns = $realtime;
    reset_n = 1'b1;
    jtag_trst_n = 1'b1;
    scoreboard.add_event(EV_STREAM_START, 0, 0, release_ns - 40.0, release_ns + 1500.0);
    #40;
    if (dac_load !== 1'b0 || dac_select !== 2'b00 || dac_data !== 16'h0) fail($sformatf("DAC outputs %b %b %h after reset", dac_load, dac_select, dac_data));
    if (slot_select !== 2'b00) fail($sformatf("slot_select %b after reset", slot_select));
    if (host_tx_valid !== 1'b0) fail("host_tx_valid set after reset");
    dac_enable = 1;
    select_enable = 1;
    u_host.monitor_enable = 1;
    for (int a = 0; a < 3; a++) ready_pending[a] = 0;
    #2000;
    quiet();
    check_reg(SAMPLE_COUNT);
    if (scoreboard.worlds.size() > 3) fail($sformatf("%0d stream starts remain after SAMPLE_COUNT", scoreboard.worlds.size()));
  endtask

  function automatic bit [1:0] weight_code(input int w);
    return w > 0 ? 2'b01 : (w < 0 ? 2'b11 : 2'b00);
  endfunction

  function automatic bit [31:0] segment(input int start, input int w0, input int w1, input int w2, input int w3);
    return {8'h0, weight_code(w3), weight_code(w2), weight_code(w1), weight_code(w0), 6'h0, 10'(start)};
  endfunction

  typedef struct {
    int        bin_count;
    int        width;
    int        periods;
    int        slot_periods;
    int        offset;
    int        ramp_offset;
    bit [31:0] kp;
    bit [31:0] ki;
    bit [31:0] kg;
    bit [19:0] shift;
    bit [3:0]  lane_select;
    int        decimation;
  } axis_config_t;

  function automatic axis_config_t axis_config(input int bin_count, input int width, input int periods, input int slot_periods,
                                               input int offset, input int ramp_offset);
    axis_config_t c;
    c.bin_count = bin_count;
    c.width = width;
    c.periods = periods;
    c.slot_periods = slot_periods;
    c.offset = offset;
    c.ramp_offset = ramp_offset;
    c.kp = 32'h0400_0000;
    c.ki = 32'h0100_0000;
    c.kg = 32'h0004_0000;
    c.shift = 0;
    c.lane_select = 4'h4;
    c.decimation = 2;
    return c;
  endfunction

  // rate lane: halves of opposite sign, with the bins after each bias edge weighted 0; gain lane: quarters
  task automatic write_segments(input int axis, input int bin_count, input int guard);
    int base = 32 * (axis + 1) + SEGMENT0;
    bit [31:0] table_value [8];
    table_value[0] = segment(0, 0, 0, 0, 1);
    table_value[1] = segment(guard, 1, 1, 1, 1);
    table_value[2] = segment(bin_count / 4, 1, -1, 1, 1);
    table_value[3] = segment(bin_count / 2, 0, 0, 0, 1);
    table_value[4] = segment(bin_count / 2 + guard, -1, -1, -1, 1);
    table_value[5] = segment(3 * bin_count / 4, -1, 1, -1, 1);
    table_value[6] = segment(1023, 0, 0, 0, 0);
    table_value[7] = segment(1023, 0, 0, 0, 0);
    for (int s = 0; s < 8; s++) if (scoreboard.shadow[base + s] != table_value[s]) write_reg(base + s, table_value[s]);
  endtask

  task automatic configure_axis(input int axis, input axis_config_t c, input bit default_segments = 1);
    int base = 32 * (axis + 1);
    int address [13] = '{RAMP_OFFSET, GEOMETRY, PERIODS, SLOT_PERIODS, OFFSET, RAMP_OFFSET, KP, KI, KG, SHIFT, LANE_SELECT, DECIMATION, DEPTH};
    bit [31:0] value [13];
    value[0] = 0;
    value[1] = {11'h0, 5'(c.width), 5'h0, 11'(c.bin_count)};
    value[2] = c.periods;
    value[3] = c.slot_periods;
    value[4] = c.offset;
    value[5] = c.ramp_offset;
    value[6] = c.kp;
    value[7] = c.ki;
    value[8] = c.kg;
    value[9] = c.shift;
    value[10] = c.lane_select;
    value[11] = c.decimation;
    value[12] = 32'h4000_0000;
    for (int i = 0; i < 13; i++) begin
      if (i == 0 && scoreboard.shadow[base + RAMP_OFFSET] < c.bin_count * c.width / 2) continue;
      if (i > 1 && scoreboard.shadow[base + address[i]] == value[i]) continue;
      write_reg(base + address[i], value[i]);
    end
    if (default_segments) write_segments(axis, c.bin_count, c.bin_count / 16 > 0 ? c.bin_count / 16 : 1);
  endtask

  // lane 0 takes halves of opposite sign, lane 1 every weighted bin, lane 2 quarters of alternating sign, lane 3 nothing,
  // and every lane gives 0 to the bins that a displaced edge can reach
  task automatic guarded_segments(input int axis, input axis_config_t c);
    bit [MAX_BINS-1:0] reach = reachable_bins(c.bin_count, c.width, c.ramp_offset);
    int base = 32 * (axis + 1) + SEGMENT0;
    int count = 0;
    bit [31:0] table_value [8];
    for (int b = 0; b < c.bin_count; b++) begin
      if (b > 0 && reach[b] == reach[b - 1]) continue;
      if (count == 8) fail($sformatf("axis %0d needs more than eight segments to guard its edges", axis));
      if (reach[b]) table_value[count] = segment(b, 0, 0, 0, 0);
      else table_value[count] = segment(b, b < c.bin_count / 2 ? 1 : -1, 1, (4 * b / c.bin_count) % 2 == 0 ? 1 : -1, 0);
      count++;
    end
    for (int s = count; s < 8; s++) table_value[s] = segment(1023, 0, 0, 0, 0);
    for (int s = 0; s < 8; s++) if (scoreboard.shadow[base + s] != table_value[s]) write_reg(base + s, table_value[s]);
  endtask

  // error time and count of one axis read while records go on; the pair stands when the count reads the same on both sides
  task automatic sample_error_time(input int axis);
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] time_value;
    real t_end;
    real t_response;
    int base = 32 * (axis + 1);
    read_reg(base + ERROR_COUNT, count_before, t_end, t_response);
    read_reg(base + ERROR_TIME, time_value, t_end, t_response);
    read_reg(base + ERROR_COUNT, count_after, t_end, t_response);
    if (count_before != count_after || count_before == 0) return;
    error_axes.push_back(axis);
    error_counts.push_back(int'(count_before));
    error_times.push_back(longint'(time_value));
  endtask

  // latency from errors registered to the DAC pads for every error time that was read
  task automatic settle_latency();
    for (int i = 0; i < error_times.size(); i++) begin
      longint pad_cycle;
      longint latency;
      if (!scoreboard.latency_of(error_axes[i], error_counts[i], pad_cycle)) continue;
      latency = pad_cycle - (error_times[i] & 64'hFFFF_FFFF);
      if (latency < 0 || latency > 1000) fail($sformatf("axis %0d record %0d: ERROR_TIME %0d against DAC pads at cycle %0d", error_axes[i], error_counts[i], error_times[i], pad_cycle));
      if (real'(latency) > latency_worst) latency_worst = real'(latency);
      latency_samples++;
    end
    error_times.delete();
    error_axes.delete();
    error_counts.delete();
  endtask

  // common checks

  // output pads in boundary register order
  function automatic logic [63:0] output_pads();
    logic [63:0] pads = 0;
    pads[20] = host_tx_valid;
    pads[22:21] = host_tx_data;
    pads[24:23] = slot_select;
    pads[25] = dac_clk;
    pads[26] = dac_load;
    pads[28:27] = dac_select;
    pads[44:29] = dac_data;
    return pads;
  endfunction

  task automatic check_status(input bit adc_alive);
    bit [31:0] value;
    bit [31:0] expected;
    real t_end;
    real t_response;
    read_reg(STATUS, value, t_end, t_response);
    expected = {24'h0, adc_alive, 1'b1, adc_alive, 2'b00, scoreboard.ready_mask()};
    if (value != expected) fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", value, expected));
  endtask

  task automatic check_cycle_count();
    bit [31:0] value;
    real t_end;
    real t_response;
    read_reg(CYCLE_COUNT, value, t_end, t_response);
    if (longint'(value) < cycle_at(t_end) || longint'(value) > cycle_at(t_response))
      fail($sformatf("CYCLE_COUNT reads %0d, executed between cycles %0d and %0d", value, cycle_at(t_end), cycle_at(t_response)));
  endtask

  task automatic check_all_axes();
    for (int a = 0; a < 3; a++) check_axis_state(a);
    check_reg(SAMPLE_COUNT);
    check_reg(OVERRANGE_COUNT);
  endtask

  task automatic expect_records(input int axis, input int minimum);
    if (scoreboard.worlds[0].error_count[axis] < minimum)
      fail($sformatf("axis %0d demodulated %0d records, the run needs %0d", axis, scoreboard.worlds[0].error_count[axis], minimum));
  endtask

  task automatic expect_mbist_pass(input string where);
    bit [31:0] value;
    real t_end;
    real t_response;
    logic [63:0] out;
    bit [3:0] captured;
    read_reg(MBIST_STATUS, value, t_end, t_response);
    if (value != 32'h0001_000E) fail($sformatf("%s: MBIST_STATUS reads 0x%08h, expected 0x0001000E", where, value));
    jtag_call(JTAG_IR, 4, IR_MBIST_STATUS, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    jtag_call(JTAG_DR, 16, 0, 0, out);
    if (out[15:0] != 16'h000E) fail($sformatf("%s: MBIST_STATUS through the TAP reads 0x%04h, expected 0x000E", where, out[15:0]));
  endtask

  // INVALID_RECORDS of every axis must keep its value in a BIST run until the clear after band 2
  task automatic read_invalid_counts(output bit [31:0] counts [3]);
    real t_end;
    real t_response;
    for (int a = 0; a < 3; a++) read_reg(32 * (a + 1) + INVALID_RECORDS, counts[a], t_end, t_response);
  endtask

  task automatic expect_bist_running(input string where);
    bit [31:0] value;
    real t_end;
    real t_response;
    read_reg(MBIST_STATUS, value, t_end, t_response);
    $display("%s: MBIST_STATUS 0x%08h at %0.1f ns", where, value, $realtime);
    if (!value[0]) fail($sformatf("%s: the BIST run has ended, MBIST_STATUS 0x%08h", where, value));
  endtask

  // adc soft reset in a BIST run with adc_clk running through the write
  // The write ends a whole number of 100 ns periods (12 core cycles) after a CYCLE_COUNT read at the same host_clk
  // phase, so the model takes its commit in the same window of three cycles as in run adc_soft_reset.
  task automatic bist_reset_running();
    localparam int WRITES = 30;
    host_result_t res;
    longint start_cycle;
    longint base_cycle;
    real read_end;
    real commit_ns;
    bit [31:0] count_before [3];
    bit [31:0] count_after [3];
    read_invalid_counts(count_before);
    start_cycle = u_host.host_cycle + 4;
    if (start_cycle < u_host.last_end_cycle + 52) start_cycle = u_host.last_end_cycle + 52;
    host_command_at(0, CYCLE_COUNT, 0, start_cycle, res);
    read_end = res.t_end;
    if (res.value < cycle_at(read_end) || res.value > cycle_at(read_end) + 100) fail($sformatf("CYCLE_COUNT reads %0d at the end of its read at cycle %0d", res.value, cycle_at(read_end)));
    base_cycle = longint'(res.value) + 12 * WRITES;
    commit_ns = cycle0_ns + real'(base_cycle) * fog_world::core_edge_period_ns;
    scoreboard.add_event(EV_ADC_COMMIT, 0, 0, commit_ns + (COMMIT_CYCLES_MIN - 0.5) * period_ns, commit_ns + (COMMIT_CYCLES_MAX + 0.5) * period_ns);
    scoreboard.add_event(EV_GAP_END, 0, 0, commit_ns + (COMMIT_CYCLES_MIN - 0.5) * period_ns + ADC_RESUME_CYCLES_MIN * ADC_PERIOD_NS,
                         commit_ns + (COMMIT_CYCLES_MAX + 0.5) * period_ns + ADC_RESUME_CYCLES_MAX * ADC_PERIOD_NS);
    host_command_at(1, SOFT_RESET, 32'h1, start_cycle + 5 * WRITES - 16, res);
    if (res.value != 0) fail($sformatf("adc soft reset write in a BIST run gave status 0x%02h", res.value));
    if (res.t_end - read_end - 100.0 * WRITES > 0.5 || res.t_end - read_end - 100.0 * WRITES < -0.5)
      fail($sformatf("adc soft reset write in a BIST run ended at %0.1f ns, not at %0.1f ns", res.t_end, read_end + 100.0 * WRITES));
    #3000;
    expect_bist_running("adc soft reset with adc_clk running");
    read_invalid_counts(count_after);
    for (int a = 0; a < 3; a++) if (count_after[a] != count_before[a])
      fail($sformatf("INVALID_RECORDS of axis %0d went from %0d to %0d after an adc soft reset in a BIST run", a, count_before[a], count_after[a]));
  endtask

  // adc soft reset in a BIST run with adc_clk stopped before the write and restarted after its response
  // The commit stops the pops while the clock is stopped, so the model takes no sample fed after the restart until
  // the pulse has ended.
  task automatic bist_reset_stopped();
    byte unsigned bytes [$];
    host_result_t res;
    real t_end;
    real first_rise_ns;
    bit [31:0] count_before [3];
    bit [31:0] count_after [3];
    read_invalid_counts(count_before);
    pause_adc();
    bytes = '{8'h57, 8'(SOFT_RESET), 8'h00, 8'h00, 8'h00, 8'h01};
    host_raw(bytes, 1, t_end);
    host_await(8'h77, SOFT_RESET, 8000.0, res);
    if (!res.ok || res.value != 0) fail("adc soft reset write in a BIST run with adc_clk stopped not answered as done");
    scoreboard.add_event(EV_GAP_START, 0, 0, res.t_response, res.t_response);
    #2000;
    first_rise_ns = $realtime + 2.0 * u_adc.half_period_ns - u_adc.launch_delay_ns;
    scoreboard.add_event(EV_GAP_END, 0, 0, first_rise_ns + (ADC_RESUME_CYCLES_MIN - 1) * ADC_PERIOD_NS, first_rise_ns + ADC_RESUME_CYCLES_MAX * ADC_PERIOD_NS);
    resume_adc();
    #3000;
    expect_bist_running("adc soft reset with adc_clk stopped");
    read_invalid_counts(count_after);
    for (int a = 0; a < 3; a++) if (count_after[a] != count_before[a])
      fail($sformatf("INVALID_RECORDS of axis %0d went from %0d to %0d after an adc soft reset in a BIST run", a, count_before[a], count_after[a]));
  endtask

  // BIST from the TAP while samples run; the ADC stops once band 2 reports done, before the records come back
  // With adc_resets set, the run starts in the slot of axis 0, and adc soft resets are written about 20 us (adc_clk
  // running) and 190 us (adc_clk stopped) after the start, in bands 0 and 2.
  task automatic mbist_run(input bit trst_mid_run, input bit adc_resets = 0);
    bit [3:0] captured;
    bit [31:0] value;
    real t_end;
    real t_response;
    real t_start;
    real started = $realtime;
    bit reset_done = 0;
    int adc_resets_done = 0;
    bit band_started;
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);

    // axis 0 completes a record in each of its slots, so its filling record holds samples only inside the slot
    if (adc_resets) begin
      wait (slot_select != 2'd0);
      wait (slot_select == 2'd0);
    end
    jtag_call(JTAG_IR, 4, IR_MBIST_START, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    t_start = u_jtag.last_rise_ns;
    scoreboard.add_core_event(EV_BIST_START, 0, 0, t_start, t_start + 300.0);
    // band done bits of an earlier run stay set until their band starts again
    read_reg(MBIST_STATUS, value, t_end, t_response);
    if (!value[0] || value[1] || value[16]) fail($sformatf("MBIST_START through the TAP did not start a run, MBIST_STATUS 0x%08h", value));
    band_started = !value[3];
    forever begin
      read_reg(MBIST_STATUS, value, t_end, t_response);
      note($sformatf("MBIST_STATUS 0x%08h", value));
      if (!value[3]) band_started = 1;
      if (value[3] && band_started) break;
      if (value[15:4] != 0) fail($sformatf("MBIST_STATUS reads 0x%08h during the run", value));
      if (trst_mid_run && !reset_done && $realtime - t_start > 60000.0) begin
        jtag_trst_n = 1'b0;
        #(97.0);
        jtag_trst_n = 1'b1;
        reset_done = 1;
      end
      if (adc_resets && adc_resets_done == 0 && $realtime - t_start > 20000.0) begin
        bist_reset_running();
        adc_resets_done = 1;
      end
      if (adc_resets && adc_resets_done == 1 && $realtime - t_start > 190000.0) begin
        bist_reset_stopped();
        adc_resets_done = 2;
      end
      if ($realtime - started > 600000.0) fail($sformatf("memory BIST not done after 600 us, MBIST_STATUS 0x%08h", value));
    end
    if (adc_resets && adc_resets_done != 2) fail("the BIST run ended before both adc soft resets were written");
    quiet();
    forever begin
      read_reg(MBIST_STATUS, value, t_end, t_response);
      if (!value[0]) break;
      if ($realtime - started > 700000.0) fail("memory BIST still running");
    end
    if (trst_mid_run) jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
    expect_mbist_pass(trst_mid_run ? "BIST with jtag_trst_n in mid-run" : "BIST in mid-workload");
    wait_ready(3'b111);
  endtask

  function automatic axis_config_t exact_config(input int bin_count, input int width, input int offset, input bit [3:0] lanes);
    axis_config_t c = axis_config(bin_count, width, 1, 1, offset, 0);
    c.kp = 0;
    c.ki = 32'h0100_0000;
    c.kg = 32'h0100_0000;
    if ($test$plusargs("zero_gains")) begin
      c.ki = 0;
      c.kg = 0;
    end
    c.lane_select = lanes;
    c.decimation = 4;
    return c;
  endfunction

  // lane 0 sums every bin, lane 1 takes halves of opposite sign, lane 2 the first eighth, lane 3 one bin
  task automatic exact_segments(input int axis, input int bin_count);
    int base = 32 * (axis + 1) + SEGMENT0;
    write_reg(base + 0, segment(0, 1, 1, 1, 0));
    write_reg(base + 1, segment(bin_count / 8, 1, 1, 0, 0));
    write_reg(base + 2, segment(bin_count / 2, 1, -1, 0, 0));
    write_reg(base + 3, segment(bin_count / 2 + 1, 1, -1, 0, 1));
    write_reg(base + 4, segment(bin_count / 2 + 2, 1, -1, 0, 0));
    write_reg(base + 5, segment(1023, 0, 0, 0, 0));
    write_reg(base + 6, segment(1023, 0, 0, 0, 0));
    write_reg(base + 7, segment(1023, 0, 0, 0, 0));
  endtask

  // the segment tables again with every weight and start bit of the first pattern inverted
  // The other loop registers of each axis are written before the read-back, with the first pattern's weight bits and
  // starts that no segment holds, so that a segment register which also loads on another write of its axis reads wrong.
  task automatic segment_inverse();
    int loop_registers [8] = '{KP, KI, KG, DEPTH, SHIFT, LANE_SELECT, DECIMATION, GAIN};
    for (int a = 0; a < 3; a++) begin
      for (int s = 0; s < 8; s++) write_reg(32 * (a + 1) + SEGMENT0 + s, 32'h00A5_0000 | (32'(s * 100 + a) ^ 32'h3FF));
    end

    // other loop registers
    for (int a = 0; a < 3; a++) begin
      for (int i = 0; i < 8; i++) write_reg(32 * (a + 1) + loop_registers[i], 32'h005A_0155 + 32'((i + 1) << 24) + 32'(i * 34 + a));
    end

    for (int a = 0; a < 3; a++) begin
      for (int s = 0; s < 8; s++) check_reg(32 * (a + 1) + SEGMENT0 + s);
    end
  endtask

  // While every axis has a packet waiting, rate packets of axes 0, 1 and 2 take turns.
  task automatic check_rate_turns(input real from_ns, input real to_ns, input int minimum = 6);
    int previous = -1;
    int seen = 0;
    for (int i = 0; i < u_host.rate_order.size(); i++) begin
      if (u_host.rate_order_ns[i] < from_ns || u_host.rate_order_ns[i] > to_ns) continue;
      if (previous >= 0 && u_host.rate_order[i] != (previous + 1) % 3)
        fail($sformatf("rate packet of axis %0d at %0.1f ns follows one of axis %0d while every axis has a packet waiting", u_host.rate_order[i], u_host.rate_order_ns[i], previous));
      previous = u_host.rate_order[i];
      seen++;
    end
    if (seen < minimum) fail($sformatf("only %0d rate packets between %0.1f and %0.1f ns", seen, from_ns, to_ns));
  endtask

  // with the ADC stopped: every axis whose steps reach DECIMATION has sent its packet
  task automatic check_rates_sent();
    #5000;
    scoreboard.service($realtime);
    if (scoreboard.failure != "") fail(scoreboard.failure);
    for (int a = 0; a < 3; a++) begin
      int decimation = int'(scoreboard.shadow[32 * (a + 1) + DECIMATION][15:0]);
      if (scoreboard.worlds[0].steps[a].size() >= decimation)
        fail($sformatf("axis %0d holds %0d ramp steps without a rate packet, DECIMATION is %0d", a, scoreboard.worlds[0].steps[a].size(), decimation));
    end
  endtask

  // adc soft reset in a BIST run while axis 0 fills a record; that record counts as invalid only at the clear after band 2
  // The run is ended by reset_n, so the model stands aside until the chip reset.
  task automatic bist_break_count();
    axis_config_t c = axis_config(64, 1, 1023, 1, 0, 8);
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] value;
    real t_end;
    real t_response;
    byte unsigned bytes [$];
    host_result_t res;
    configure_axis(0, c);
    write_reg(CONTROL, 1);
    start_stream();
    #3000;
    scoreboard.disabled = 1;
    jtag_call(JTAG_IR, 4, IR_MBIST_START, 0, jtag_scratch);
    read_reg(32 + INVALID_RECORDS, first, t_end, t_response);
    bytes = '{8'h57, 8'(SOFT_RESET), 8'h00, 8'h00, 8'h00, 8'h01};
    host_raw(bytes, 1, t_end);
    host_await(8'h77, SOFT_RESET, 8000.0, res);
    if (!res.ok || res.value != 0) fail("adc soft reset write in a BIST run not answered as done");
    #3000;
    read_reg(32 + INVALID_RECORDS, second, t_end, t_response);
    read_reg(MBIST_STATUS, value, t_end, t_response);
    if (!value[0] || value[3]) fail($sformatf("BIST run not in its first bands after the adc soft reset, MBIST_STATUS 0x%08h", value));
    if (second != first) fail($sformatf("INVALID_RECORDS of axis 0 went from %0d to %0d in a BIST run", first, second));
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    reset_n = 1'b0;
    #20;
    scoreboard.disabled = 0;
    chip_reset();
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
  endtask

  // reset_n between two core_clk edges in test mode, walked across the ramp steps of the three idle axes
  // Test mode bypasses the reset synchronizers, so every flop sees the pulse. Each pulse must leave the same rate packet
  // timing as a reset held over three edges, because the steps behind a packet come only from samples after the reset.
  task automatic test_mode_resets();
    real reference = -1.0;
    dac_enable = 0;
    select_enable = 0;
    scoreboard.disabled = 1;
    u_host.tolerate_until_ns = $realtime + 1.0e6;
    test_mode = 1'b1;
    repeat (3) @(posedge core_clk);
    for (int k = -1; k < 32; k++) begin
      real release_ns;
      real first_ns = -1.0;
      @(posedge core_clk);
      #(period_ns / 4.0);
      reset_n = 1'b0;
      if (k < 0) begin
        repeat (3) @(posedge core_clk);
        #(period_ns / 4.0);
      end
      #(period_ns / 4.0);
      reset_n = 1'b1;
      release_ns = $realtime;
      repeat (100 + k) @(posedge core_clk);
      for (int i = u_host.rate_order_ns.size() - 1; i >= 0 && u_host.rate_order_ns[i] > release_ns; i--) first_ns = u_host.rate_order_ns[i];
      if (first_ns < 0) fail($sformatf("no rate packet within %0d cycles of reset_n in test mode", 100 + k));
      if (k < 0) reference = first_ns - release_ns;
      else if (first_ns - release_ns < reference - 1.0 || first_ns - release_ns > reference + 1.0)
        fail($sformatf("first rate packet %0.1f ns after a reset_n pulse in test mode, %0.1f ns after a held reset", first_ns - release_ns, reference));
    end
    reset_n = 1'b0;
    #20;
    test_mode = 1'b0;
    u_host.tolerate_until_ns = $realtime;
    scoreboard.disabled = 0;
    chip_reset();
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
  endtask

  // runs

  task automatic run_workload();
    longint fed_before;
    longint fed_after;
    bit [31:0] count_before;
    bit [31:0] count_after;
    real t_end;
    real t_response;
    real rate;
    longint lost;
    real sustained_start;
    int axis = 0;
    chip_reset();
    configure_axis(0, axis_config(1024, 1, 1, 1, 17, 100));
    configure_axis(1, axis_config(200, 3, 2, 2, 5, 37));
    configure_axis(2, axis_config(64, 2, 3, 4, 100, 20));
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();

    // sustained 100 MSPS with record swaps on every axis
    read_reg(SAMPLE_COUNT, count_before, t_end, t_response);
    quiet();
    read_reg(SAMPLE_COUNT, count_before, t_end, t_response);
    fed_before = u_adc.fed;
    resume_adc();
    sustained_start = $realtime;
    while ($realtime - sustained_start < 300000.0) begin
      sample_error_time(axis);
      axis = (axis + 1) % 3;
    end
    quiet();
    read_reg(SAMPLE_COUNT, count_after, t_end, t_response);
    fed_after = u_adc.fed;
    lost = (fed_after - fed_before) - longint'(count_after - count_before);
    rate = 100.0 * real'(count_after - count_before) / real'(fed_after - fed_before);
    check_all_axes();
    for (int a = 0; a < 3; a++) expect_records(a, 4);
    settle_latency();

    // errors at every phase between the word requests of one axis, alone after a chip reset
    chip_reset();
    begin
      axis_config_t c = axis_config(64, 2, 1, 1, 0, 0);
      configure_axis(2, c);
    end
    write_reg(SETTLE, 0);
    write_reg(CONTROL, 4);
    start_stream();
    for (int r = 0; r < 64; r += 3) begin
      write_reg(32 * 3 + RAMP_OFFSET, r);
      sample_error_time(2);
    end
    quiet();
    check_axis_state(2);
    settle_latency();
    if (latency_samples < 10) fail($sformatf("only %0d error times measured", latency_samples));
    $display("FIGURE sample_rate_msps %0.2f", rate);
    $display("FIGURE samples_lost %0d", lost);
    $display("FIGURE loop_latency_cycles %0.0f", latency_worst);
    if (lost != 0) fail($sformatf("%0d samples lost at 100 MSPS", lost));
    if (latency_worst > 24) fail($sformatf("loop latency %0.0f cycles against 24", latency_worst));
    pass();
  endtask

  task automatic run_registers();
    bit [31:0] value;
    real t_end;
    real t_response;
    byte unsigned bytes [$];
    host_packet_t p;
    bit ok;
    chip_reset();
    resume_adc();
    #2000;
    pause_adc();

    // reset values
    check_reg(ID);
    check_reg(CONTROL);
    check_reg(SOFT_RESET);
    check_reg(SETTLE);
    check_reg(RX_ERRORS);
    check_reg(MBIST_STATUS);
    check_cycle_count();
    for (int a = 0; a < 1; a++) begin
      int base = 32 * (a + 1);
      for (int r = 0; r < 32; r++) begin
        if (r == ERROR_TIME) begin
          read_reg(base + r, value, t_end, t_response);
          if (value != 0) fail($sformatf("ERROR_TIME of axis %0d reads %0d after reset", a, value));
        end else if (scoreboard.is_config_register(base + r)) begin
          check_reg(base + r);
        end
      end
    end
    for (int address = 8'h0A; address < 8'h20; address += 7) check_reg(address);
    check_reg(8'h80);
    check_reg(8'hFF);
    wait_ready(3'b111);
    check_status(1);
    check_axis_state(1);
    check_reg(OVERRANGE_COUNT);

    // every writable field, then reads
    write_reg(CONTROL, 32'hFFFF_FFF5);
    write_reg(CONTROL, 0);
    write_reg(SETTLE, 32'hFFFF_FFE3);
    write_reg(SETTLE, 8);
    for (int a = 0; a < 3; a++) begin
      int base = 32 * (a + 1);
      write_reg(base + GEOMETRY, 32'hFFE4_F880 | (a << 1));
      write_reg(base + PERIODS, 32'hFFFF_FC00 | (a + 5));
      write_reg(base + SLOT_PERIODS, 32'hFFFF_FF00 | (a + 2));
      write_reg(base + OFFSET, 32'hFFFF_C000 | (100 + a));
      write_reg(base + RAMP_OFFSET, 32'hFFFF_C000 | (33 + a));
      write_reg(base + DEPTH, 32'h3A5C_0F00 + a);
      write_reg(base + KP, 32'h8123_4567 + a);
      write_reg(base + KI, 32'h7ABC_DEF0 + a);
      write_reg(base + KG, 32'hC000_0001 + a);
      write_reg(base + GAIN, 32'hFF12_3456 + a);
      write_reg(base + SHIFT, 32'hFFF5_4321 + a);
      write_reg(base + LANE_SELECT, 32'hFFFF_FFF9 + a);
      write_reg(base + DECIMATION, 32'hFFFF_1234 + a);
      for (int s = 0; s < 8; s++) write_reg(base + SEGMENT0 + s, 32'hFF5A_FC00 | (s * 100 + a));
    end
    for (int a = 0; a < 3; a++) begin
      int base = 32 * (a + 1);
      for (int r = 0; r <= DECIMATION; r++) check_reg(base + r);
      for (int s = 0; s < 8; s += 3 + a) check_reg(base + SEGMENT0 + s);
    end
    check_reg(CONTROL);
    check_reg(SETTLE);
    segment_inverse();

    // refused writes change nothing
    write_reg(32 + GEOMETRY, 32'h0001_003E);
    write_reg(32 + GEOMETRY, 32'h0010_0002);
    write_reg(32 + GEOMETRY, 32'h0002_001E);
    write_reg(32 + GEOMETRY, 32'h0001_0041);
    write_reg(32 + GEOMETRY, 32'h0001_0000);
    write_reg(32 + GEOMETRY, 32'h0001_0402);
    write_reg(32 + GEOMETRY, 32'h0000_0080);
    write_reg(32 + GEOMETRY, 32'h0011_0080);
    write_reg(32 + GEOMETRY, 32'h0001_0040);
    write_reg(32 + RAMP_OFFSET, 640);
    write_reg(32 + OFFSET, 1280);
    write_reg(32 + PERIODS, 0);
    write_reg(32 + PERIODS, 1024);
    write_reg(32 + SLOT_PERIODS, 0);
    write_reg(32 + GAIN, 32'h0080_0000);
    write_reg(32 + DECIMATION, 0);
    write_reg(ID, 1);
    write_reg(STATUS, 1);
    write_reg(CYCLE_COUNT, 1);
    write_reg(RX_ERRORS, 1);
    write_reg(MBIST_STATUS, 1);
    write_reg(SAMPLE_COUNT, 1);
    write_reg(32 + OVERRUNS, 1);
    write_reg(32 + ERROR0, 1);
    write_reg(32 + ERROR_COUNT, 1);
    write_reg(32 + INTEGRATOR, 1);
    write_reg(32 + INVALID_RECORDS, 1);
    write_reg(8'h0A, 1);
    write_reg(8'h1F, 1);
    write_reg(8'h80, 1);
    write_reg(8'hFF, 1);
    for (int r = 0; r <= DECIMATION; r++) check_reg(32 + r);

    // the same GEOMETRY again is done and does not restart the axis
    write_reg(32 + GEOMETRY, scoreboard.shadow[32 + GEOMETRY]);
    read_reg(STATUS, value, t_end, t_response);
    if (!value[0]) fail("a GEOMETRY write of the same value restarted axis 0");

    // GEOMETRY judged against the ramp offset of its own axis
    // Axis 2 is given a ramp offset on the other side of S / 2 from that of the written axis, so a check against the wrong axis flips the status.
    write_reg(64 + RAMP_OFFSET, 200);
    write_reg(64 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd128});
    check_reg(64 + GEOMETRY);
    write_reg(96 + RAMP_OFFSET, 240);
    write_reg(32 + RAMP_OFFSET, 100);
    write_reg(32 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd64});
    write_reg(32 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd128});
    check_reg(32 + GEOMETRY);

    // dropped packets
    bytes = '{8'h52, 8'(ID), 8'h00};
    host_raw(bytes, 0, t_end);
    rx_errors_expected++;
    bytes = '{8'h55, 8'(ID)};
    host_raw(bytes, 1, t_end);
    rx_errors_expected++;
    bytes = '{8'h52, 8'(ID), 8'h17};
    host_raw(bytes, 1, t_end);
    rx_errors_expected++;
    bytes = '{8'h57, 8'(CONTROL), 8'h00, 8'h00, 8'h00};
    host_raw(bytes, 1, t_end);
    rx_errors_expected++;
    bytes = '{8'h57};
    host_raw(bytes, 1, t_end);
    rx_errors_expected++;
    #3000;
    if (u_host.responses.size() != 0) fail("a dropped packet was answered");
    check_reg(RX_ERRORS);
    check_reg(CONTROL);
    check_cycle_count();
    wait_ready(3'b111);
    resume_adc();
    #5000;
    quiet();
    check_status(1);
    check_reg(SAMPLE_COUNT);
    check_axis_state(2);
    pass();
  endtask

  task automatic stream_setup(input int decimation, input bit reset_geometry = 0);
    axis_config_t c0 = axis_config(64, 1, 1, 2, 3, 10);
    axis_config_t c1 = reset_geometry ? axis_config(64, 1, 1, 2, 0, 7) : axis_config(32, 3, 1, 2, 0, 7);
    c0.decimation = decimation;
    c1.decimation = decimation;
    configure_axis(0, c0);
    configure_axis(1, c1);
    write_reg(CONTROL, 3);
  endtask

  task automatic run_resets();
    real t_end;
    real t_response;
    real release_ns;
    real resumed_ns;
    bit [31:0] value;
    byte unsigned bytes [$];
    host_result_t res;
    int first_edge = -1;
    logic [63:0] out;
    logic tdo;
    chip_reset();
    stream_setup(1);
    start_stream();
    resume_adc();
    resumed_ns = $realtime;
    #10000;
    check_rate_turns(resumed_ns + 3000.0, $realtime);

    // host domain alone: find the first edge that takes a packet after the pulse
    for (int k = 14; k < 48 && first_edge < 0; k++) begin
      longint end_cycle;
      bytes = '{8'h57, 8'(SOFT_RESET), 8'h00, 8'h00, 8'h00, 8'h02};
      host_raw(bytes, 1, t_end);
      end_cycle = u_host.last_end_cycle;
      u_host.tolerate_until_ns = $realtime + 3000.0;
      scoreboard.host_reset_seen(t_end);
      host_read_at(end_cycle + k - 1, ID);
      host_await(8'h72, ID, 3000.0, res);
      if (res.ok) begin
        if (res.value != 32'h464F_4731) fail("ID read after a host reset");
        first_edge = k;
      end
      u_host.responses.delete();
      #2000;
    end
    if (first_edge < 0) fail("no packet taken within 48 host cycles of a host domain reset");
    if (first_edge < 19) fail($sformatf("a packet starting %0d host cycles after the reset write was taken, inside the 16-cycle reset", first_edge));
    $display("FIGURE host_reset_first_edge %0d", first_edge);
    check_reg(RX_ERRORS);
    #5000;

    // adc domain alone, written while the ADC clock is stopped
    // The pulse counts adc_clk cycles, so it starts and ends only after the clock runs again.
    pause_adc();
    bytes = '{8'h57, 8'(SOFT_RESET), 8'h00, 8'h00, 8'h00, 8'h01};
    host_raw(bytes, 1, t_end);
    host_await(8'h77, SOFT_RESET, 8000.0, res);
    if (!res.ok || res.value != 0) fail("adc soft reset write not answered as done");
    #2000;
    resumed_ns = $realtime;
    scoreboard.add_event(EV_GAP_START, 0, 0, resumed_ns, resumed_ns + ADC_RESET_START_NS);
    scoreboard.add_event(EV_GAP_END, 0, 0, resumed_ns + 16 * ADC_PERIOD_NS, resumed_ns + ADC_RESET_END_NS);
    resume_adc();
    #20000;
    check_status(1);
    quiet();
    check_reg(SAMPLE_COUNT);
    check_all_axes();
    resume_adc();
    #5000;

    // adc domain alone with samples running through the reset
    bytes = '{8'h57, 8'(SOFT_RESET), 8'h00, 8'h00, 8'h00, 8'h01};
    host_raw(bytes, 1, t_end);
    scoreboard.add_core_event(EV_GAP_START, 0, 0, t_end, t_end + COMMAND_LATENCY_MAX);
    scoreboard.add_event(EV_GAP_END, 0, 0, t_end + 250.0, t_end + COMMAND_LATENCY_MAX + 900.0);
    host_await(8'h77, SOFT_RESET, 8000.0, res);
    if (!res.ok || res.value != 0) fail("adc soft reset write not answered as done");
    #3000;
    quiet();
    check_reg(SAMPLE_COUNT);
    resume_adc();
    #20000;
    quiet();
    check_all_axes();
    resume_adc();
    #3000;

    // TAP alone, in mid-shift of BYPASS, with a shift in the first TCK cycle after it
    // The jtag reset synchronizer releases at the second rising edge, so the TAP leaves Test-Logic-Reset at the third.
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
    jtag_call(JTAG_IR, 4, IR_BYPASS, 0, jtag_scratch);
    for (int i = 0; i < 10; i++) jtag_call(JTAG_CLOCK, 0, 0, i < 1 ? 1 : 0, jtag_scratch);
    jtag_trst_n = 1'b0;
    #(37.0);
    jtag_trst_n = 1'b1;
    for (int i = 0; i < 3; i++) jtag_call(JTAG_CLOCK, 0, 0, 0, jtag_scratch);
    jtag_call(JTAG_DR, 32, 0, 0, out);
    if (out[31:0] != 32'h1F06_A001) fail($sformatf("IDCODE 0x%08h after jtag_trst_n", out[31:0]));
    #3000;

    // chip reset in mid-traffic, and a read whose first symbol comes at the third host_clk edge after the host domain leaves reset
    // The host domain leaves reset at the second edge after reset_n rises, so the read starts at the fifth.
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    reset_n = 1'b0;
    #(113.0);
    scoreboard.chip_reset($realtime, $realtime);
    rx_errors_expected = 0;
    @(negedge host_clk);
    #3;
    release_ns = $realtime;
    reset_n = 1'b1;
    scoreboard.add_event(EV_STREAM_START, 0, 0, release_ns, release_ns + 1500.0);
    #30;
    if (dac_load !== 1'b0 || dac_select !== 2'b00 || dac_data !== 16'h0) fail("DAC outputs not 0 after reset_n");
    dac_enable = 1;
    select_enable = 1;
    u_host.monitor_enable = 1;
    u_host.responses.delete();
    wait (u_host.edges_since_reset >= 4);
    host_read_at(u_host.host_cycle, ID);
    host_await(8'h72, ID, 3000.0, res);
    if (!res.ok) fail("no response to a read at the fifth host_clk edge after reset_n rises");
    #1500;
    quiet();
    check_reg(SAMPLE_COUNT);
    if (scoreboard.worlds.size() > 3) fail($sformatf("%0d stream starts remain after SAMPLE_COUNT", scoreboard.worlds.size()));
    // both axes keep the GEOMETRY of reset, so their records are emptied by the clear after reset_n alone and not by a restart
    stream_setup(2, 1);
    wait_ready(3'b111);
    resume_adc();
    #30000;
    quiet();
    check_all_axes();
    check_reg(RX_ERRORS);

    // reset_n again while both records of axis 1 hold sums: the demodulator reads a 1,024-bin record of axis 0 for 4.3 us
    // from the start of each slot of axis 1, so the first record of that slot waits while the second one fills
    begin
      axis_config_t c0 = axis_config(1024, 1, 1, 1, 3, 10);
      axis_config_t c1 = axis_config(64, 1, 1, 4, 0, 7);
      configure_axis(0, c0);
      configure_axis(1, c1);
    end
    start_stream();
    wait (slot_select != 2'd1);
    wait (slot_select == 2'd1);
    #1600;
    chip_reset();
    stream_setup(2, 1);
    wait_ready(3'b111);
    resume_adc();
    #20000;
    quiet();
    check_all_axes();

    // host soft resets at 12 phases while rate packets back up
    host_reset_phases();
    pass();
  endtask

  task automatic run_mbist();
    axis_config_t c0 = axis_config(64, 1, 1, 1, 0, 8);
    // with an odd decimation the rate sums of axis 0 start on ramp steps of either sign
    c0.decimation = 3;
    chip_reset();
    configure_axis(0, c0);
    configure_axis(1, axis_config(100, 1, 1, 4, 0, 8));
    configure_axis(2, axis_config(32, 4, 2, 1, 0, 8));
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();
    #20000;
    // the March must pass over SRAMs that hold sums, so the first run starts early in the slot of axis 1
    wait (slot_select == 2'd1);
    mbist_run(0);
    resume_adc();
    #15000;
    quiet();
    check_all_axes();
    resume_adc();

    // the second run with jtag_trst_n and two adc soft resets in it, the model following to the end
    mbist_run(1, 1);
    resume_adc();
    #15000;
    quiet();
    check_all_axes();
    check_rates_sent();
    pass();
  endtask

  task automatic run_jtag();
    logic [63:0] out;
    logic [63:0] pattern;
    logic [63:0] pads;
    logic [63:0] mask;
    bit [3:0] captured;
    bit [31:0] value;
    real t_end;
    real t_response;
    chip_reset();
    note("reset done");
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
    note("TAP reset done");
    jtag_call(JTAG_DR, 32, 0, 0, out);
    if (out[31:0] != 32'h1F06_A001) fail($sformatf("IDCODE after TAP reset 0x%08h", out[31:0]));
    jtag_call(JTAG_IR, 4, IR_BYPASS, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    if (captured[1:0] != 2'b01) fail($sformatf("instruction register captures %b", captured));
    jtag_call(JTAG_DR, 16, 64'hB5A3, 0, out);
    if (out[15:0] != 16'h6B46) fail($sformatf("BYPASS shifts out 0x%04h", out[15:0]));
    jtag_call(JTAG_IR, 4, 4'b0101, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    jtag_call(JTAG_DR, 8, 64'h81, 0, out);
    if (out[7:0] != 8'h02) fail($sformatf("unlisted instruction shifts out 0x%02h, not bypass", out[7:0]));
    jtag_call(JTAG_IR, 4, IR_IDCODE, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    jtag_call(JTAG_DR, 32, 0, 0, out);
    if (out[31:0] != 32'h1F06_A001) fail($sformatf("IDCODE 0x%08h", out[31:0]));
    jtag_call(JTAG_IR, 4, IR_MBIST_STATUS, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    jtag_call(JTAG_DR, 16, 0, 0, out);
    if (out[15:0] != 0) fail($sformatf("MBIST_STATUS before any run 0x%04h", out[15:0]));

    note("TAP basics done");
    // SAMPLE/PRELOAD with the inputs held
    u_adc.adc_data = 12'hA5C;
    u_adc.adc_overrange = 1'b1;
    u_host.host_rx_data = 2'b10;
    #200;
    pads = 0;
    pads[0] = adc_clk;
    pads[1] = adc_overrange;
    pads[13:2] = adc_data;
    pads[15] = reset_n;
    pads[17] = host_rx_valid;
    pads[19:18] = host_rx_data;
    pads[20] = host_tx_valid;
    pads[22:21] = host_tx_data;
    pads[24:23] = slot_select;
    pads[26] = dac_load;
    pads[28:27] = dac_select;
    pads[44:29] = dac_data;
    mask = 64'h1FFF_FFFF_FFFF & ~(64'h1 << 14) & ~(64'h1 << 16) & ~(64'h1 << 25);
    pattern = 64'h0_1234_5678_9ABC ^ (64'h1 << 25);
    jtag_call(JTAG_IR, 4, IR_SAMPLE, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    jtag_call(JTAG_DR, 45, pattern, 0, out);
    if ((out & mask) != (pads & mask)) fail($sformatf("SAMPLE captures 0x%012h, pads 0x%012h", out & mask, pads & mask));

    note("SAMPLE done");
    // EXTEST drives the preloaded pattern on every output pad
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    jtag_call(JTAG_IR, 4, IR_EXTEST, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    #100;
    pads = 0;
    pads[20] = host_tx_valid;
    pads[22:21] = host_tx_data;
    pads[24:23] = slot_select;
    pads[25] = dac_clk;
    pads[26] = dac_load;
    pads[28:27] = dac_select;
    pads[44:29] = dac_data;
    mask = 64'h1FFF_FFF0_0000;
    if ((pads & mask) != (pattern & mask)) fail($sformatf("EXTEST pads 0x%012h, pattern 0x%012h", pads & mask, pattern & mask));

    // the update stage holds the pads while another pattern shifts through, and until Update-DR
    jtag_call(JTAG_CLOCK, 0, 0, 1, jtag_scratch);
    jtag_call(JTAG_CLOCK, 0, 0, 0, jtag_scratch);
    for (int i = 0; i < 45; i++) begin
      jtag_call(JTAG_CLOCK, 0, 64'(!pattern[i]), i == 44, jtag_scratch);
      if (i % 11 == 10 || i == 44) begin
        #1;
        if ((output_pads() & mask) != (pattern & mask)) fail($sformatf("EXTEST pads 0x%012h after %0d shifted bits, the update stage holds 0x%012h", output_pads() & mask, i + 1, pattern & mask));
      end
    end
    jtag_call(JTAG_CLOCK, 0, 0, 1, jtag_scratch);
    jtag_call(JTAG_CLOCK, 0, 0, 0, jtag_scratch);
    #100;
    if ((output_pads() & mask) != (~pattern & mask)) fail($sformatf("EXTEST pads 0x%012h after Update-DR, pattern 0x%012h", output_pads() & mask, ~pattern & mask));
    u_adc.adc_data = 12'h3C6;
    u_adc.adc_overrange = 1'b0;
    #100;
    pattern = ~pattern;
    jtag_call(JTAG_DR, 45, pattern, 0, out);
    if (out[13:1] != {12'h3C6, 1'b0}) fail($sformatf("EXTEST captures ADC inputs 0x%04h", out[13:1]));
    #100;
    pads[20] = host_tx_valid;
    pads[22:21] = host_tx_data;
    pads[24:23] = slot_select;
    pads[25] = dac_clk;
    pads[26] = dac_load;
    pads[28:27] = dac_select;
    pads[44:29] = dac_data;
    if ((pads & mask) != (pattern & mask)) fail($sformatf("EXTEST pads 0x%012h, second pattern 0x%012h", pads & mask, pattern & mask));
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
    #100;
    if (dac_load !== 1'b0 || slot_select !== 2'b00 || host_tx_valid !== 1'b0) fail("functional outputs not back after TAP reset");
    dac_enable = 1;
    select_enable = 1;
    u_host.monitor_enable = 1;
    u_host.host_rx_data = 2'b00;

    note("EXTEST done");

    // with test_mode at 1 every clock mux takes core_clk, and dac_clk follows it
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    test_mode = 1'b1;
    repeat (3) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      if (dac_clk !== 1'b1) fail($sformatf("dac_clk is %b a quarter cycle after a core_clk rising edge in test mode", dac_clk));
      @(negedge core_clk);
      #(period_ns / 4.0);
      if (dac_clk !== 1'b0) fail($sformatf("dac_clk is %b a quarter cycle after a core_clk falling edge in test mode", dac_clk));
    end

    // the host domain follows reset_n in test mode, so the link answers on core_clk
    u_host.monitor_enable = 1;
    read_reg(ID, value, t_end, t_response);
    if (value != 32'h464F_4731) fail($sformatf("ID reads 0x%08h in test mode", value));
    repeat (20) @(posedge core_clk);
    u_host.monitor_enable = 0;
    test_mode = 1'b0;
    chip_reset();
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);

    // test_mode at 1 while axis 0 updates its records, and again while a BIST run goes from port A into port B of band 0
    // Scan test holds jtag_tck low, so the TAP starts the run with test_mode at 0. The run ends in a reset with test_mode
    // still at 1, because a fall of test_mode in mid-run would raise BIST_EN beside an access.
    configure_axis(0, axis_config(64, 1, 1, 1, 0, 8));
    write_reg(CONTROL, 1);
    start_stream();
    #2000;
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    scoreboard.disabled = 1;
    test_mode = 1'b1;
    repeat (200) @(posedge core_clk);
    test_mode = 1'b0;
    jtag_call(JTAG_IR, 4, IR_MBIST_START, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    test_mode = 1'b1;
    repeat (5500) @(posedge core_clk);
    reset_n = 1'b0;
    #20;
    test_mode = 1'b0;
    scoreboard.disabled = 0;
    chip_reset();
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
    bist_break_count();
    test_mode_resets();

    // MBIST_START loaded and left through Select-DR to Test-Logic-Reset starts nothing, because the TAP never enters Run-Test/Idle
    for (int i = 0; i < 4; i++) jtag_call(JTAG_CLOCK, 0, 0, i < 2, jtag_scratch);
    for (int i = 0; i < 4; i++) jtag_call(JTAG_CLOCK, 0, 64'(IR_MBIST_START[i]), i == 3, jtag_scratch);
    for (int i = 0; i < 5; i++) jtag_call(JTAG_CLOCK, 0, 0, 1, jtag_scratch);
    #2000;
    read_reg(MBIST_STATUS, value, t_end, t_response);
    if (value != 0) fail($sformatf("MBIST_STATUS reads 0x%08h after MBIST_START was left without Run-Test/Idle", value));
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
    // memory BIST with the chip idle
    jtag_call(JTAG_IR, 4, IR_MBIST_START, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    scoreboard.add_core_event(EV_BIST_START, 0, 0, u_jtag.last_rise_ns, u_jtag.last_rise_ns + 300.0);
    jtag_call(JTAG_IR, 4, IR_MBIST_STATUS, 0, jtag_scratch);
    captured = jtag_scratch[3:0];
    jtag_call(JTAG_DR, 16, 0, 0, out);
    if (!out[0]) fail("MBIST_STATUS not running after MBIST_START");
    forever begin
      #20000;
      jtag_call(JTAG_DR, 16, 0, 0, out);
      note($sformatf("MBIST_STATUS 0x%04h", out[15:0]));
      if (!out[0]) break;
      if ($realtime > 900000.0) fail("memory BIST does not finish");
    end
    expect_mbist_pass("BIST with the chip idle");
    pass();
  endtask

  task automatic run_forwarding();
    chip_reset();
    configure_axis(0, exact_config(64, 1, 3, 4'b0100));
    configure_axis(1, exact_config(32, 2, 5, 4'b0100));
    configure_axis(2, exact_config(22, 3, 0, 4'b0100));
    for (int a = 0; a < 3; a++) exact_segments(a, a == 0 ? 64 : (a == 1 ? 32 : 22));
    write_reg(SETTLE, 0);
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();
    #60000;
    quiet();
    check_all_axes();
    for (int a = 0; a < 3; a++) expect_records(a, 10);

    // other geometries, offset parities and lanes into the loop; the offsets change while the axes restart
    configure_axis(0, exact_config(32, 2, 0, 4'b1110));
    configure_axis(1, exact_config(64, 1, 4, 4'b1110));
    configure_axis(2, exact_config(24, 3, 7, 4'b1110));
    for (int a = 0; a < 3; a++) exact_segments(a, a == 0 ? 32 : (a == 1 ? 64 : 24));
    write_reg(SETTLE, 5);
    start_stream();
    #60000;
    quiet();
    check_all_axes();
    for (int a = 0; a < 3; a++) expect_records(a, 20);

    // At 66.7 MSPS two idle cycles fall between some sample pairs, so a bin is also updated three cycles after its last update.
    u_adc.half_period_ns = 15.0;
    configure_axis(0, exact_config(32, 3, 1, 4'b0100));
    configure_axis(1, exact_config(64, 2, 3, 4'b0100));
    configure_axis(2, exact_config(22, 3, 2, 4'b0100));
    for (int a = 0; a < 3; a++) exact_segments(a, a == 0 ? 32 : (a == 1 ? 64 : 22));
    start_stream();
    #40000;
    quiet();
    check_all_axes();
    for (int a = 0; a < 3; a++) expect_records(a, 40);
    pass();
  endtask

  task automatic run_overrun();
    axis_config_t c2 = exact_config(1024, 1, 11, 4'b0100);
    axis_config_t c1 = exact_config(64, 1, 0, 4'b0100);
    c2.shift = {5'd4, 5'd4, 5'd4, 5'd4};
    c1.slot_periods = 8;
    chip_reset();
    configure_axis(2, c2);
    configure_axis(1, c1);
    for (int a = 1; a < 3; a++) exact_segments(a, a == 1 ? 64 : 1024);
    // Axis 0 stays idle at 64 samples a period, two ramp steps each, and needs 328 us of samples for one packet. It is
    // written last, so that the packets of the samples run at reset have left.
    write_reg(32 + DECIMATION, 1024);
    write_reg(CONTROL, 6);
    start_stream();
    resume_adc();
    #100000;
    quiet();
    check_all_axes();
    if (scoreboard.worlds[0].overruns[1] == 0) fail("no overrun on axis 1");

    // records of several periods, set while the axis restarts
    c1 = exact_config(32, 2, 0, 4'b0100);
    c1.periods = 3;
    c1.slot_periods = 5;
    configure_axis(1, c1);
    exact_segments(1, 32);
    wait_ready(3'b010);
    resume_adc();
    #240000;
    quiet();
    check_all_axes();
    check_rates_sent();
    if (u_host.rate_packets[0] == 0) fail("axis 0 sent no rate packet");
    pass();
  endtask

  task automatic run_min_period();
    real worst;
    chip_reset();
    configure_axis(0, axis_config(64, 1, 1, 1, 0, 16));
    configure_axis(1, axis_config(32, 2, 1, 1, 1, 8));
    configure_axis(2, axis_config(16, 4, 1, 1, 2, 24));
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();
    #80000;
    quiet();
    check_all_axes();
    for (int a = 0; a < 3; a++) expect_records(a, 20);
    worst = scoreboard.worlds[0].word_delay_max_ns;
    $display("FIGURE dac_word_delay_max_ns %0.1f", worst);
    $display("FIGURE dac_word_delay_max_cycles %0.1f", worst / period_ns);
    if (worst / period_ns > 64.0) fail($sformatf("DAC words lag their requests by %0.1f cycles at the smallest period", worst / period_ns));
    pass();
  endtask

  task automatic run_loop_order();
    axis_config_t c = axis_config(64, 2, 1, 1, 0, 0);
    chip_reset();
    configure_axis(0, c);
    configure_axis(1, c);
    configure_axis(2, c);
    write_reg(SETTLE, 0);
    write_reg(CONTROL, 1);
    start_stream();
    resume_adc();
    #10000;

    // ramp steps walk across the error arrival, one position per record
    for (int r = 0; r < 64; r++) begin
      write_reg(32 + RAMP_OFFSET, r);
      if (r % 4 == 0) sample_error_time(0);
    end
    quiet();
    check_all_axes();
    settle_latency();
    $display("FIGURE loop_latency_cycles %0.0f", latency_worst);
    if (latency_worst > 24) fail($sformatf("loop latency %0.0f cycles against 24", latency_worst));

    // record ends walk across the coincident word requests of all three axes
    write_reg(32 + RAMP_OFFSET, 0);
    for (int o = 0; o < 128; o += 12) begin
      write_reg(32 + GEOMETRY, o % 24 == 0 ? {11'h0, 5'd1, 5'h0, 11'd128} : {11'h0, 5'd2, 5'h0, 11'd64});
      write_reg(32 + OFFSET, o);
      wait_ready(3'b001);
      resume_adc();
      #4000;
      quiet();
    end
    check_all_axes();
    pass();
  endtask

  task automatic run_geometry();
    axis_config_t c = axis_config(1024, 1, 1, 1, 0, 40);
    int invalid_before;
    real started;
    chip_reset();
    configure_axis(0, c);
    write_reg(CONTROL, 1);
    start_stream();
    resume_adc();

    // a GEOMETRY write that lands inside the readout of axis 0
    started = $realtime;
    while (scoreboard.worlds[0].errors[0].size() == 0) begin
      #100;
      if ($realtime - started > 100000.0) fail("no record of axis 0 finished");
    end
    pause_adc();
    invalid_before = scoreboard.worlds[0].invalid_records[0];
    write_reg(32 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd512});
    wait_ready(3'b001);
    if (scoreboard.worlds[0].invalid_records[0] != invalid_before + 1) fail("model did not drop the readout");
    resume_adc();
    #40000;
    quiet();
    check_axis_state(0);

    // a GEOMETRY write while samples run into the filling record
    resume_adc();
    #7000;
    write_reg(32 + GEOMETRY, {11'h0, 5'd1, 5'h0, 11'd1024});
    pause_adc();
    wait_ready(3'b001);
    resume_adc();
    #40000;
    quiet();
    check_axis_state(0);
    check_reg(SAMPLE_COUNT);

    // restarts between the end of a readout and its errors, as in run restart_after_readout
    write_reg(32 + SLOT_PERIODS, 255);
    resume_adc();
    #30000;
    restart_before_errors(6, 1000);
    restart_before_errors(15, 700);
    restart_before_errors(22, 1024);
    quiet();
    check_axis_state(0);
    check_reg(SAMPLE_COUNT);
    pass();
  endtask

  // word requests of all three axes on one sample, with the record ends, and so the error requests, walked across them
  task automatic run_coincident();
    axis_config_t c [3];
    real worst;
    string breach;
    chip_reset();
    c[0] = axis_config(64, 2, 1, 1, 0, 32);
    c[1] = axis_config(128, 1, 1, 1, 0, 32);
    c[2] = axis_config(32, 8, 1, 1, 0, 32);
    for (int a = 0; a < 3; a++) begin
      c[a].lane_select = 4'b1000;
      c[a].decimation = 4;
      configure_axis(a, c[a], 0);
      guarded_segments(a, c[a]);
    end
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();
    #10000;

    // The axes were restarted while the ADC stood, so their phase counters stay aligned and all three request at ph 0 and 32
    // of every 128 samples. A record's errors are registered about N / 2 + 35 cycles after its last sample, which is at
    // ph = OFFSET - 1, so offsets around 129 - (N / 2 + 35) * 5 / 6 put the error request just ahead of the coincident requests.
    for (int step = -12; step <= 12; step += 2) begin
      pause_adc();
      for (int a = 0; a < 3; a++) write_reg(32 * (a + 1) + OFFSET, 129 - (c[a].bin_count / 2 + 35) * 5 / 6 + step);
      #500;
      resume_adc();
      #10000;
    end
    quiet();
    check_all_axes();
    for (int a = 0; a < 3; a++) begin
      expect_records(a, 10);
      breach = scoreboard.worlds[0].weight_rule_breach(a);
      if (breach != "") fail(breach);
      if (u_host.rate_packets[a] < 5) fail($sformatf("axis %0d sent %0d rate packets", a, u_host.rate_packets[a]));
    end
    worst = scoreboard.worlds[0].displacement_max_ns / period_ns;
    $display("FIGURE edge_displacement_cycles %0.1f", worst);
    if (worst > DISPLACEMENT_CYCLES) fail($sformatf("a DAC word reached the pads %0.1f cycles after its sample, the bound is %0d (%s)", worst, DISPLACEMENT_CYCLES, scoreboard.worlds[0].displacement_worst));
    pass();
  endtask

  // a command sent at a chosen host_clk cycle, with its response
  task automatic host_command_at(input bit write, input int address, input bit [31:0] data, input longint start_cycle, output host_result_t res);
    host_request_t r = host_request(write ? HOST_WRITE : HOST_READ, address, data, write ? 8'h77 : 8'h72);
    r.kind = HOST_AT_CYCLE;
    r.start_cycle = start_cycle;
    host_call(r, res);
    if (!res.ok) fail($sformatf("no response to the command for address 0x%02h", address));
  endtask

  function automatic longint delivery_cycle(input real t);
    return longint'($floor((t - cycle0_ns) / fog_world::core_edge_period_ns + 0.5));
  endfunction

  // adc soft reset with its commit timed against one delivered sample, with the ADC stopped on entry
  // The target is the last sample of a record of any axis (record_end), where second_sample asks for one that is the
  // second sample of its word, or else the first sample of a word. It is delivered lead cycles after the cycle in which
  // a CYCLE_COUNT read sent at the same host_clk phase executes.
  task automatic soft_reset_on_sample(input string name, input bit record_end, input bit second_sample, input int lead);
    host_result_t res;
    real read_end;
    longint read_cycle;
    longint start_cycle;
    longint base_cycle;
    longint wanted;
    longint got;
    real first_feed;
    real resume_ns;
    real write_start_ns;
    real commit_ns;
    real delivery [$];
    bit first [$];
    int end_axis [$];
    int target = -1;
    int writes = 0;
    int invalid_before;
    int count_before;

    // command latency, from a read at a host_clk cycle five cycles apart from the write's end
    start_cycle = u_host.host_cycle + 4;
    if (start_cycle < u_host.last_end_cycle + 52) start_cycle = u_host.last_end_cycle + 52;
    host_command_at(0, CYCLE_COUNT, 0, start_cycle, res);
    read_end = res.t_end;
    read_cycle = longint'(res.value);
    if (read_cycle < cycle_at(read_end) || read_cycle > cycle_at(read_end) + 100) fail($sformatf("CYCLE_COUNT reads %0d at the end of its read at cycle %0d", read_cycle, cycle_at(read_end)));

    // the sample to aim at, with the ADC resumed now
    resume_ns = $realtime + 20.0;
    first_feed = resume_ns + 2.0 * u_adc.half_period_ns - u_adc.launch_delay_ns;
    if (!scoreboard.plan_deliveries(first_feed, 2.0 * u_adc.half_period_ns, 8000, delivery, first, end_axis)) fail($sformatf("%s: the model's readings differ on the sample timing", name));
    foreach (delivery[k]) begin
      if (record_end ? end_axis[k] < 0 || (second_sample && first[k]) : !first[k]) continue;
      if (delivery[k] < read_end + 2600.0) continue;
      target = k;
      break;
    end
    if (target < 0) fail($sformatf("%s: no target sample within %0d samples", name, delivery.size()));
    got = delivery_cycle(delivery[target]);
    writes = int'($ceil(real'(got - read_cycle - lead) / 12.0));
    base_cycle = read_cycle + 12 * writes;
    wanted = base_cycle + lead;

    // move the resume until the target lands in the wanted cycle
    for (int i = 0; i < 6 && got != wanted; i++) begin
      resume_ns = resume_ns + real'(wanted - got) * period_ns;
      first_feed = resume_ns + 2.0 * u_adc.half_period_ns - u_adc.launch_delay_ns;
      void'(scoreboard.plan_deliveries(first_feed, 2.0 * u_adc.half_period_ns, target + 8, delivery, first, end_axis));
      got = delivery_cycle(delivery[target]);
    end
    if (got != wanted) fail($sformatf("%s: the target sample comes at cycle %0d, not %0d", name, got, wanted));
    write_start_ns = read_end + 100.0 * writes - 28 * 20.0;
    if (resume_ns < $realtime || resume_ns > write_start_ns - 100.0) fail($sformatf("%s: ADC resume at %0.1f ns does not fit before the write at %0.1f ns", name, resume_ns, write_start_ns));
    $display("%s: commit window cycles %0d to %0d, %s delivered at cycle %0d%s", name, base_cycle + COMMIT_CYCLES_MIN, base_cycle + COMMIT_CYCLES_MAX,
             record_end ? "last sample of a record" : "first sample of a word", wanted, record_end ? $sformatf(" (axis %0d)", end_axis[target]) : "");

    invalid_before = scoreboard.worlds[0].invalid_records[end_axis[target] < 0 ? 0 : end_axis[target]];
    count_before = scoreboard.worlds[0].error_count[end_axis[target] < 0 ? 0 : end_axis[target]];
    #(resume_ns - $realtime);
    resume_adc();
    commit_ns = cycle0_ns + real'(base_cycle) * fog_world::core_edge_period_ns;
    scoreboard.add_event(EV_ADC_COMMIT, 0, 0, commit_ns + (COMMIT_CYCLES_MIN - 0.5) * period_ns, commit_ns + (COMMIT_CYCLES_MAX + 0.5) * period_ns);
    scoreboard.add_event(EV_GAP_END, 0, 0, commit_ns + (COMMIT_CYCLES_MIN - 0.5) * period_ns + ADC_RESUME_CYCLES_MIN * ADC_PERIOD_NS,
                         commit_ns + (COMMIT_CYCLES_MAX + 0.5) * period_ns + ADC_RESUME_CYCLES_MAX * ADC_PERIOD_NS);
    host_command_at(1, SOFT_RESET, 32'h1, start_cycle + 5 * writes - 16, res);
    if (res.value != 0) fail($sformatf("%s: adc soft reset write gave status 0x%02h", name, res.value));
    if (res.t_end - read_end - 100.0 * writes > 0.5 || res.t_end - read_end - 100.0 * writes < -0.5) fail($sformatf("%s: the write ended at %0.1f ns, not at %0.1f ns", name, res.t_end, read_end + 100.0 * writes));

    // the stream comes back; the model must have cut the aimed record, or used it where it ended before the window
    #3000;
    quiet();
    check_reg(SAMPLE_COUNT);
    check_all_axes();
    if (record_end && lead >= COMMIT_CYCLES_MAX && scoreboard.worlds[0].invalid_records[end_axis[target]] == invalid_before)
      fail($sformatf("%s: the model kept the record of axis %0d that the commit cuts", name, end_axis[target]));
    if (record_end && lead < COMMIT_CYCLES_MIN && scoreboard.worlds[0].error_count[end_axis[target]] == count_before)
      fail($sformatf("%s: the model dropped the record of axis %0d that ended before the commit", name, end_axis[target]));
    check_status(1);
    resume_adc();
    #15000;
    quiet();
    check_all_axes();
  endtask

  // reset_n with adc_clk stopped and left stopped, so the adc domain keeps its reset_n reset
  task automatic stopped_clock_reset();
    real release_ns;
    pause_adc();
    reset_n = 1'b0;
    dac_enable = 0;
    select_enable = 0;
    u_host.monitor_enable = 0;
    #150;
    scoreboard.chip_reset($realtime, $realtime);
    rx_errors_expected = 0;
    release_ns = $realtime;
    reset_n = 1'b1;
    scoreboard.add_event(EV_STREAM_START, 0, 0, release_ns - 40.0, release_ns + 1500.0);
    #40;
    if (dac_load !== 1'b0 || dac_select !== 2'b00 || dac_data !== 16'h0) fail("DAC outputs not 0 after reset_n");
    dac_enable = 1;
    select_enable = 1;
    u_host.monitor_enable = 1;
    for (int a = 0; a < 3; a++) ready_pending[a] = 0;
    #1000;
  endtask

  // adc soft reset written after reset_n before adc_clk has run, the clock then started step twelfths of a core period
  // after a core edge
  // The domain leaves its reset_n reset at the second adc_clk edge and starts the pulse two or three edges later, and a
  // word written in between must be flushed. SAMPLE_COUNT is therefore read while the pulse runs, and the model takes
  // the stream back from the sample fed at the 22nd or 23rd rising edge, one edge before its word is written.
  task automatic soft_reset_before_clock(input int step);
    int base = 32 + SEGMENT0;
    bit [31:0] value;
    real t_end;
    real t_response;
    real resume_ns = 0;
    real first_rise_ns;
    longint start_cycle;
    host_result_t res;

    // axis 0 at N = 64 and W = 1 from reset, with a two-segment table in the top segments, which alone take effect
    stopped_clock_reset();
    write_reg(32 + OFFSET, 3);
    write_reg(32 + RAMP_OFFSET, 10);
    write_reg(32 + KI, 32'h0100_0000);
    write_reg(32 + KG, 32'h0004_0000);
    write_reg(base + 6, segment(0, 1, 1, 1, 0));
    write_reg(base + 7, segment(32, -1, 1, 0, 1));
    write_reg(CONTROL, 1);
    wait_ready(3'b001);

    // the request, while STATUS still shows the adc domain in reset
    read_reg(STATUS, value, t_end, t_response);
    if (value[31:3] != 29'h8) fail($sformatf("adc_clk start phase %0d: STATUS reads 0x%08h before the adc soft reset, bits 7:3 must be 01000", step, value));
    write_reg(SOFT_RESET, 32'h1);
    scoreboard.add_event(EV_GAP_START, 0, 0, $realtime, $realtime);

    // clock start, with a SAMPLE_COUNT read that executes inside the pulse
    start_cycle = u_host.last_end_cycle + 52;
    fork
      host_command_at(0, SAMPLE_COUNT, 0, start_cycle, res);
      begin
        wait (host_rx_valid === 1'b1);
        #70;
        @(posedge core_clk);
        #(period_ns * step / 12.0);
        resume_ns = $realtime;
        first_rise_ns = resume_ns + 2.0 * u_adc.half_period_ns - u_adc.launch_delay_ns;
        scoreboard.add_event(EV_GAP_END, 0, 0, first_rise_ns + 20.5 * ADC_PERIOD_NS, first_rise_ns + 22.0 * ADC_PERIOD_NS);
        resume_adc();
      end
    join
    $display("adc_clk start phase %0d: SAMPLE_COUNT read from %0.1f to %0.1f ns after the clock start reads %0d", step, res.t_end - resume_ns, res.t_response - resume_ns, res.value);
    if (res.t_end < resume_ns + 145.0 || res.t_response > resume_ns + 457.0)
      fail($sformatf("adc_clk start phase %0d: the SAMPLE_COUNT read ran from %0.1f to %0.1f ns after the clock start, outside the pulse, and reads %0d", step, res.t_end - resume_ns, res.t_response - resume_ns, res.value));
    if (res.value != 0) fail($sformatf("adc_clk start phase %0d: SAMPLE_COUNT reads %0d inside the adc soft reset pulse", step, res.value));

    // the stream after the pulse
    #8000;
    quiet();
    read_reg(STATUS, value, t_end, t_response);
    if (value[31:3] != 29'h1C) fail($sformatf("adc_clk start phase %0d: STATUS reads 0x%08h after the pulse, bits 7:3 must be 11100", step, value));
    check_reg(SAMPLE_COUNT);
    check_reg(32 + ERROR0);
    check_reg(32 + ERROR0 + 2);
    check_reg(32 + ERROR_COUNT);
    check_reg(32 + INTEGRATOR);
    check_reg(32 + INVALID_RECORDS);
    expect_records(0, 5);
  endtask

  task automatic run_adc_soft_reset();
    chip_reset();
    configure_axis(0, axis_config(1024, 1, 1, 1, 17, 100));
    configure_axis(1, axis_config(200, 3, 2, 2, 5, 37));
    configure_axis(2, axis_config(64, 2, 3, 4, 100, 20));
    write_reg(CONTROL, 7);
    start_stream();
    #40000;
    quiet();
    check_reg(SAMPLE_COUNT);

    // against the commit 3 cycles after the read: a record's last sample 6 cycles after it, a word that would be popped
    // in it, a record that ends with the second sample of the last word popped, and a record that ends 5 cycles before it
    soft_reset_on_sample("last sample after the commit", 1, 0, 9);
    soft_reset_on_sample("pop in the commit cycle", 0, 0, 4);
    soft_reset_on_sample("last sample of the last word", 1, 1, 4);
    soft_reset_on_sample("last sample before the commit", 1, 0, -2);

    // a request made before adc_clk first runs after reset_n, at twelve start phases of the clock
    for (int step = 0; step < 12; step++) soft_reset_before_clock(step);
    pass();
  endtask

  // GEOMETRY restarts of axis 0 that take effect lead cycles before the errors of a record whose readout has ended
  // The errors of one axis come every N * W samples, so the next ones are predicted from ERROR_TIME, and the write is sent
  // at the host_clk cycle that puts its restart there, timed by a CYCLE_COUNT read as in soft_reset_on_sample.
  // axis_restart is 1 five cycles after the cycle in which a read that ends at the same host_clk edge executes.
  localparam int RESTART_LATENCY = 5;

  task automatic restart_before_errors(input int lead, input int bin_count);
    int base = 32;
    bit [31:0] geometry = {11'h0, 5'd1, 5'h0, 11'(bin_count)};
    bit [31:0] invalid_before;
    bit [31:0] invalid_after;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] errors_time;
    bit [31:0] errors_after;
    real t_end;
    real t_response;
    real read_end;
    real write_end;
    real record_cycles;
    real errors_cycle;
    longint read_cycle;
    longint start_cycle;
    longint write_cycle;
    longint target;
    host_result_t res;

    read_reg(base + INVALID_RECORDS, invalid_before, t_end, t_response);
    do begin
      read_reg(base + ERROR_COUNT, count_before, t_end, t_response);
      read_reg(base + ERROR_TIME, errors_time, t_end, t_response);
      read_reg(base + ERROR_COUNT, count_after, t_end, t_response);
    end while (count_before != count_after || count_before == 0);

    // command latency
    start_cycle = u_host.host_cycle + 4;
    if (start_cycle < u_host.last_end_cycle + 52) start_cycle = u_host.last_end_cycle + 52;
    host_command_at(0, CYCLE_COUNT, 0, start_cycle, res);
    read_end = res.t_end;
    read_cycle = longint'(res.value);

    // the first errors that a write can reach, which ends 80 host_clk cycles after the read at the earliest
    record_cycles = real'(scoreboard.shadow[base + GEOMETRY][10:0] * scoreboard.shadow[base + GEOMETRY][20:16]) * u_adc.half_period_ns / fog_world::core_edge_period_ns;
    errors_cycle = real'(errors_time);
    while (errors_cycle - lead < real'(read_cycle) + 80.0 * 20.0 / fog_world::core_edge_period_ns + RESTART_LATENCY + 40.0) errors_cycle += record_cycles;
    target = longint'(errors_cycle) - lead;
    write_cycle = start_cycle - 16 + longint'(real'(target - read_cycle - RESTART_LATENCY) * fog_world::core_edge_period_ns / 20.0);
    write_end = read_end + 20.0 * real'(write_cycle - start_cycle + 16);
    $display("restart %0d cycles before the errors: aimed at cycle %0d, errors due at cycle %0.0f", lead, target, errors_cycle);
    scoreboard.write_done(base + GEOMETRY, geometry, write_end, write_end + COMMAND_LATENCY_MAX);
    host_command_at(1, base + GEOMETRY, geometry, write_cycle, res);
    if (res.value != 0) fail($sformatf("GEOMETRY write gave status 0x%02h", res.value));
    if (res.t_end - write_end > 0.5 || res.t_end - write_end < -0.5) fail($sformatf("the GEOMETRY write ended at %0.1f ns, not at %0.1f ns", res.t_end, write_end));
    pause_adc();
    wait_ready(3'b001);

    // the record read out is dropped and counted with the filling record
    read_reg(base + ERROR_TIME, errors_after, t_end, t_response);
    read_reg(base + INVALID_RECORDS, invalid_after, t_end, t_response);
    if (real'(errors_after) > errors_cycle - record_cycles / 2.0)
      fail($sformatf("restart %0d cycles before the errors: the record gave errors at cycle %0d, the restart came too late", lead, errors_after));
    if (invalid_after - invalid_before != 2)
      fail($sformatf("restart %0d cycles before the errors of a record read out: INVALID_RECORDS rose by %0d, the dropped record and the filling record make 2", lead, invalid_after - invalid_before));
    resume_adc();
    #30000;
    quiet();
    check_axis_state(0);
    resume_adc();
    #20000;
  endtask

  task automatic run_restart_after_readout();
    axis_config_t c = axis_config(1024, 1, 1, 255, 0, 40);
    chip_reset();
    configure_axis(0, c);
    write_reg(CONTROL, 1);
    start_stream();
    #30000;
    restart_before_errors(6, 1000);
    restart_before_errors(15, 700);
    restart_before_errors(22, 1024);
    quiet();
    check_axis_state(0);
    check_reg(SAMPLE_COUNT);
    pass();
  endtask

  // two adc soft resets at the host's normal spacing with adc_clk at 250 kHz
  // The first commits about 150 core cycles before a rising edge of adc_clk, which takes its toggle into the request
  // synchronizer, and the second commits before the next edge. SAMPLE_COUNT is read once between the edge before the
  // first commit and that commit, and must read the same from then until the pulse of the second request has ended.
  // The model is set for 100 MSPS, so the run is judged at the ports alone.
  task automatic run_adc_soft_reset_twice();
    bit [31:0] value;
    bit [31:0] count_before;
    real t_end;
    real t_response;
    real read_end;
    real read_ns;
    real edge_ns;
    real commit_ns;
    real write_end;
    real pulse_end_ns;
    real second_end_ns;
    longint start_cycle;
    longint write_cycle;
    host_result_t res;
    chip_reset();
    scoreboard.disabled = 1;
    u_adc.half_period_ns = 2000.0;
    resume_adc();
    #20000;

    // command latency, and the adc_clk edge to aim at
    start_cycle = u_host.host_cycle + 4;
    if (start_cycle < u_host.last_end_cycle + 52) start_cycle = u_host.last_end_cycle + 52;
    host_command_at(0, CYCLE_COUNT, 0, start_cycle, res);
    read_end = res.t_end;
    read_ns = cycle0_ns + real'(res.value) * fog_world::core_edge_period_ns;
    edge_ns = u_adc.resumed_ns + 4.0 * u_adc.half_period_ns - u_adc.launch_delay_ns;
    while (edge_ns < read_end + 4800.0) edge_ns += 2.0 * u_adc.half_period_ns;
    commit_ns = edge_ns - 150.0 * fog_world::core_edge_period_ns;

    // the count at the commit, read 0.6 us after the edge before it
    host_command_at(0, SAMPLE_COUNT, 0, start_cycle + longint'((edge_ns - 3400.0 - read_end) / 20.0), res);
    count_before = res.value;

    // the two writes, the first committing COMMIT_CYCLES_MIN to COMMIT_CYCLES_MAX cycles after a read that ends with it executes
    write_cycle = start_cycle - 16 + longint'((commit_ns - 3.0 * fog_world::core_edge_period_ns - read_ns) / 20.0);
    write_end = read_end + 20.0 * real'(write_cycle - start_cycle + 16);
    host_command_at(1, SOFT_RESET, 32'h1, write_cycle, res);
    if (res.value != 0) fail($sformatf("first adc soft reset write gave status 0x%02h", res.value));
    if (res.t_end - write_end > 0.5 || res.t_end - write_end < -0.5) fail($sformatf("the first adc soft reset write ended at %0.1f ns, not at %0.1f ns", res.t_end, write_end));
    host_command_at(1, SOFT_RESET, 32'h1, u_host.last_end_cycle + 48, res);
    if (res.value != 0) fail($sformatf("second adc soft reset write gave status 0x%02h", res.value));
    if (res.t_end > edge_ns + 2.0 * u_adc.half_period_ns - 500.0) fail($sformatf("the second adc soft reset write ended at %0.1f ns, too close to the adc_clk edge at %0.1f ns", res.t_end, edge_ns + 2.0 * u_adc.half_period_ns));
    $display("first adc soft reset aimed to commit %0.1f ns before the adc_clk edge at %0.1f ns, second write ended %0.1f ns after it; SAMPLE_COUNT %0d",
             edge_ns - commit_ns, edge_ns, res.t_end - edge_ns, count_before);

    // the edge takes the first toggle into stage 1, the next into stage 2, and the pulse runs for the 16 edges after that
    pulse_end_ns = edge_ns + 18.0 * 2.0 * u_adc.half_period_ns;
    while ($realtime < pulse_end_ns - 3000.0) begin
      read_reg(SAMPLE_COUNT, value, t_end, t_response);
      if (value != count_before)
        fail($sformatf("SAMPLE_COUNT reads %0d in a read that ended %0.1f us after the first adc soft reset write, %0d at its commit; the pulse of its request ends %0.1f us after it",
                       value, (t_end - write_end) / 1000.0, count_before, (pulse_end_ns - write_end) / 1000.0));
      #2000;
    end

    // the second request is held until the first returns, and its pulse starts 3 to 5 edges after the first ends
    second_end_ns = pulse_end_ns + 19.0 * 2.0 * u_adc.half_period_ns;
    while ($realtime < second_end_ns - 3000.0) begin
      read_reg(SAMPLE_COUNT, value, t_end, t_response);
      if (value != count_before)
        fail($sformatf("SAMPLE_COUNT reads %0d in a read that ended %0.1f us after the first adc soft reset write, %0d at its commit; the pulse of the second request ends at the earliest %0.1f us after that write",
                       value, (t_end - write_end) / 1000.0, count_before, (second_end_ns - write_end) / 1000.0));
      #2000;
    end

    // the stream comes back
    #(edge_ns + 200000.0 - $realtime);
    read_reg(STATUS, value, t_end, t_response);
    if (!value[7]) fail($sformatf("STATUS reads 0x%08h 200 us after the adc soft resets, the adc domain is still in reset", value));
    read_reg(SAMPLE_COUNT, value, t_end, t_response);
    if (value == count_before) fail("no sample delivered 200 us after the adc soft resets");
    pass();
  endtask

  // host_clk restarted from low, phase / phases of a core period after a core_clk rising edge
  task automatic restart_host_clk(input int phase, input int phases);
    host_clk_hold = 1;
    wait (host_clk_held);
    @(posedge core_clk);
    #(period_ns * phase / phases);
    host_clk_hold = 0;
  endtask

  // host soft resets while rate packets back up in the transmit FIFO, each at another phase of host_clk against core_clk
  // A reset nearly always cuts the packet on the lane as it asserts, which the host discards. That packet must end
  // CUT_FIRST to CUT_LAST host_clk cycles after the write, and every other packet must be whole.
  localparam int TX_RESET_PHASES = 12;
  localparam int CUT_FIRST = 6;
  localparam int CUT_LAST = 10;

  task automatic host_reset_phases();
    axis_config_t c [3];
    real resumed_ns;
    int judged;
    bit phase_seen [TX_RESET_PHASES];
    int phases_seen = 0;
    chip_reset();
    c[0] = axis_config(64, 1, 1, 2, 3, 10);
    c[1] = axis_config(32, 3, 1, 2, 0, 7);
    c[2] = axis_config(32, 2, 1, 2, 5, 9);
    for (int a = 0; a < 3; a++) begin
      c[a].decimation = 1;
      configure_axis(a, c[a]);
    end
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();
    resumed_ns = $realtime;
    #10000;
    check_rate_turns(resumed_ns + 3000.0, $realtime);
    u_host.keep_packets = 1;
    judged = u_host.lane_packets.size();

    for (int k = 0; k < TX_RESET_PHASES; k++) begin
      host_request_t r;
      host_result_t res;
      longint write_end;
      int cut = -1;
      int first = -1;
      real after_ns;

      // the write, 3 * k cycles later against the lane so that each reset cuts the packet at another symbol
      while (u_host.host_cycle < u_host.last_end_cycle + 50) @(posedge host_clk);
      repeat (3 * k) @(posedge host_clk);
      restart_host_clk(k, TX_RESET_PHASES);
      r = host_request(HOST_WRITE, SOFT_RESET, 32'h2, 0);
      r.kind = HOST_AT_CYCLE;
      r.start_cycle = u_host.host_cycle + 2;
      host_call(r, res);
      write_end = u_host.last_end_cycle;
      scoreboard.host_reset_seen(res.t_end);

      // packets up to the first one that starts after the reset
      while (first < 0 && u_host.host_cycle < write_end + 200) begin
        @(posedge host_clk);
        for (int i = judged; i < u_host.lane_packets.size(); i++) begin
          if (u_host.lane_packets[i].start_cycle > write_end + CUT_LAST) begin
            first = i;
            break;
          end
        end
      end
      if (first < 0) fail($sformatf("host reset %0d: no packet within 200 host_clk cycles of the write", k));
      for (int i = judged; i <= first; i++) begin
        if (u_host.lane_packets[i].whole) continue;
        if (i == first) fail($sformatf("host reset %0d: the first packet after the reset is cut short (%0d symbols)", k, u_host.lane_packets[i].symbols));
        if (u_host.lane_packets[i].end_cycle < write_end + CUT_FIRST || u_host.lane_packets[i].end_cycle > write_end + CUT_LAST)
          fail($sformatf("host reset %0d: a packet of %0d symbols ends %0d host_clk cycles after the write, not as the reset asserts", k,
                         u_host.lane_packets[i].symbols, u_host.lane_packets[i].end_cycle - write_end));
        if (cut >= 0) fail($sformatf("host reset %0d: a second packet cut short", k));
        cut = i;
      end

      // phase against core_clk of the host_clk edge at which the lane fell
      if (cut >= 0) begin
        real edge_ns = u_host.lane_packets[cut].end_ns - 1.0;
        real phase_ns = edge_ns - cycle0_ns - real'(cycle_at(edge_ns)) * fog_world::core_edge_period_ns;
        int twelfth = int'($floor(phase_ns / fog_world::core_edge_period_ns * TX_RESET_PHASES)) % TX_RESET_PHASES;
        if (twelfth < 0) twelfth += TX_RESET_PHASES;
        if (!phase_seen[twelfth]) phases_seen++;
        phase_seen[twelfth] = 1;
        $display("host reset %0d at %0.3f ns after a core_clk edge cuts a packet after %0d symbols, %0d host_clk cycles after the write; the next packet starts at %0d",
                 k, phase_ns, u_host.lane_packets[cut].symbols, u_host.lane_packets[cut].end_cycle - write_end, u_host.lane_packets[first].start_cycle - write_end);
      end else begin
        $display("host reset %0d with the lane idle; the next packet starts %0d host_clk cycles after the write", k, u_host.lane_packets[first].start_cycle - write_end);
      end
      judged = first + 1;

      // the response of the write is lost in the reset, and the next command is answered
      if (u_host.responses.size() != 0) fail($sformatf("host reset %0d: a response 0x%02h reached the host after the write", k, u_host.responses[0].bytes[0]));
      after_ns = $realtime;
      check_reg(ID);
      check_rate_turns(after_ns, $realtime, 2);
    end
    $display("FIGURE host_reset_phases %0d", phases_seen);
    if (phases_seen < 8) fail($sformatf("the resets cut packets at only %0d of %0d phases", phases_seen, TX_RESET_PHASES));

    // Runs of equal steps let a packet after a reset fit several windows of the steps the model holds, so the stream
    // runs on until the packets settle which steps were lost.
    #20000;
    quiet();
    check_rates_sent();
    check_reg(RX_ERRORS);
    for (int i = judged; i < u_host.lane_packets.size(); i++) if (!u_host.lane_packets[i].whole) fail("a packet cut short after the last reset");
    u_host.keep_packets = 0;
  endtask

  task automatic run_tx_host_reset();
    host_reset_phases();
    pass();
  endtask

  // SLOT_PERIODS of axis 0 lowered from 8 to 2 in the fifth period of a slot of axis 0
  // The slot has then run more than K periods, so it ends with the period in progress and the switch turns to axis 1
  // within one period of each axis after the write has taken effect.
  task automatic run_slot_lowered();
    axis_config_t c [2];
    real switched_ns;
    real write_end_ns;
    real deadline_ns;
    chip_reset();
    c[0] = axis_config(64, 1, 1, 8, 0, 16);
    c[1] = axis_config(64, 1, 1, 2, 5, 16);
    for (int a = 0; a < 2; a++) configure_axis(a, c[a]);
    write_reg(CONTROL, 3);
    start_stream();
    #10000;

    // a slot of axis 0 starts SETTLE samples after the switch, its fifth period 4 * S samples later, and the write ends
    // 29 host_clk cycles after it is started
    wait (slot_select == 2'd1);
    wait (slot_select == 2'd0);
    switched_ns = $realtime;
    #((8 + 4 * c[0].bin_count) * ADC_PERIOD_NS / 2.0 - 29 * 20.0);
    write_reg(32 + SLOT_PERIODS, 2);
    write_end_ns = u_host.last_end_ns;
    deadline_ns = write_end_ns + COMMAND_LATENCY_MAX + SAMPLE_LATENCY_MAX + (c[0].bin_count + c[1].bin_count) * ADC_PERIOD_NS / 2.0;
    while (slot_select == 2'd0 && $realtime < deadline_ns) #10;
    if (slot_select != 2'd1)
      fail($sformatf("slot_select is %0d %0.0f ns after SLOT_PERIODS of axis 0 went from 8 to 2, written %0.0f ns into its slot; the slot must end with the period in progress",
                     slot_select, $realtime - write_end_ns, write_end_ns - switched_ns));

    // raised from 2 to 8 in the second period of a slot, which then runs for eight periods
    wait (slot_select == 2'd0);
    switched_ns = $realtime;
    #((8 + c[0].bin_count + 8) * ADC_PERIOD_NS / 2.0 - 29 * 20.0);
    write_reg(32 + SLOT_PERIODS, 8);
    write_end_ns = u_host.last_end_ns;
    deadline_ns = switched_ns + (8 + 7 * c[0].bin_count) * ADC_PERIOD_NS / 2.0;
    while (slot_select == 2'd0 && $realtime < deadline_ns) #10;
    if (slot_select != 2'd0)
      fail($sformatf("slot_select is %0d %0.0f ns into a slot of axis 0 whose SLOT_PERIODS went from 2 to 8, written %0.0f ns into it; the slot must last eight periods",
                     slot_select, $realtime - switched_ns, write_end_ns - switched_ns));
    deadline_ns = switched_ns + SAMPLE_LATENCY_MAX + (8 + 8 * c[0].bin_count + c[1].bin_count) * ADC_PERIOD_NS / 2.0;
    while (slot_select == 2'd0 && $realtime < deadline_ns) #10;
    if (slot_select != 2'd1)
      fail($sformatf("slot_select is %0d %0.0f ns into a slot of axis 0 whose SLOT_PERIODS went from 2 to 8; the slot must end after eight periods",
                     slot_select, $realtime - switched_ns));

    // lowered from 8 to the four periods that have ended, in the fifth period of a slot
    wait (slot_select == 2'd0);
    switched_ns = $realtime;
    #((8 + 4 * c[0].bin_count) * ADC_PERIOD_NS / 2.0 - 29 * 20.0);
    write_reg(32 + SLOT_PERIODS, 4);
    write_end_ns = u_host.last_end_ns;
    deadline_ns = write_end_ns + COMMAND_LATENCY_MAX + SAMPLE_LATENCY_MAX + (c[0].bin_count + c[1].bin_count) * ADC_PERIOD_NS / 2.0;
    while (slot_select == 2'd0 && $realtime < deadline_ns) #10;
    if (slot_select != 2'd1)
      fail($sformatf("slot_select is %0d %0.0f ns after SLOT_PERIODS of axis 0 went from 8 to 4, written %0.0f ns into its slot; the slot must end with the period in progress",
                     slot_select, $realtime - write_end_ns, write_end_ns - switched_ns));

    // slots of four periods on axis 0 from here on
    #20000;
    quiet();
    check_all_axes();
    for (int a = 0; a < 2; a++) expect_records(a, 10);
    pass();
  endtask

  // GEOMETRY of axis 0 rewritten between N = 64, W = 2 and N = 128, W = 1 (S = 128 both) while samples run, with the
  // bias state of every DAC word held to the phase counter by the scoreboard
  // Each write ends M host_clk cycles after the one before, so its restart lands about 2 * M samples later, at
  // ph = 2 * M mod S of the old phase. The spacings cover both halves of the period and the first samples after the
  // bias changes at ph 0 and S / 2 at several phases of core_clk, so that some restarts meet the old bias request
  // still pending.
  task automatic run_bias_restart();
    axis_config_t c = axis_config(64, 2, 1, 1, 0, 16);
    int spacing [24] = '{160, 161, 224, 225, 288, 289, 352, 353, 416, 417, 128, 129, 192, 193, 256, 257, 320, 321, 136, 150, 170, 180, 140, 200};
    longint previous_end;
    chip_reset();
    configure_axis(0, c);
    write_reg(CONTROL, 1);
    start_stream();
    #10000;

    // The first restart starts the walk. Axis 0 leaves its slots first, so that the restarts drop no readout, which
    // run geometry covers.
    write_reg(CONTROL, 0);
    #3000;
    write_reg(32 + GEOMETRY, {11'h0, 5'd1, 5'h0, 11'd128});
    previous_end = u_host.last_end_cycle;
    foreach (spacing[k]) begin
      bit [31:0] geometry = k % 2 == 0 ? {11'h0, 5'd2, 5'h0, 11'd64} : {11'h0, 5'd1, 5'h0, 11'd128};
      while (u_host.host_cycle < previous_end + spacing[k] - 29) @(posedge host_clk);
      write_reg(32 + GEOMETRY, geometry);
      if (u_host.last_end_cycle != previous_end + spacing[k])
        fail($sformatf("restart %0d: the write ended %0d host_clk cycles after the one before, not %0d", k, u_host.last_end_cycle - previous_end, spacing[k]));
      previous_end = u_host.last_end_cycle;
    end

    // the rate loop closes again once the records are cleared
    pause_adc();
    wait_ready(3'b001);
    write_reg(CONTROL, 1);
    resume_adc();
    #40000;
    quiet();
    check_axis_state(0);
    expect_records(0, 10);
    pass();
  endtask

  initial begin
    #2;
    case (test)
      "workload": begin
        watchdog_ns = 2.0e6;
        run_workload();
      end
      "registers": run_registers();
      "resets": run_resets();
      "mbist": run_mbist();
      "jtag": run_jtag();
      "forwarding": run_forwarding();
      "overrun": run_overrun();
      "min_period": run_min_period();
      "loop_order": run_loop_order();
      "geometry": run_geometry();
      "coincident": run_coincident();
      "adc_soft_reset": run_adc_soft_reset();
      "restart_after_readout": run_restart_after_readout();
      "adc_soft_reset_twice": run_adc_soft_reset_twice();
      "tx_host_reset": run_tx_host_reset();
      "slot_lowered": run_slot_lowered();
      "bias_restart": run_bias_restart();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
