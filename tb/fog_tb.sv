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

  initial begin
    #6.1;
    forever #10.0 host_clk = ~host_clk;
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

  function automatic longint cycle_at(input real t);
    return longint'($floor((t - cycle0_ns) / period_ns));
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

  // BIST from the TAP while samples run; the ADC stops once band 2 reports done, before the records come back
  task automatic mbist_run(input bit trst_mid_run);
    bit [3:0] captured;
    bit [31:0] value;
    real t_end;
    real t_response;
    real t_start;
    real started = $realtime;
    bit reset_done = 0;
    bit band_started;
    jtag_call(JTAG_RESET, 0, 0, 0, jtag_scratch);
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
      if ($realtime - started > 600000.0) fail($sformatf("memory BIST not done after 600 us, MBIST_STATUS 0x%08h", value));
    end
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

  task automatic stream_setup(input int decimation);
    axis_config_t c0 = axis_config(64, 1, 1, 2, 3, 10);
    axis_config_t c1 = axis_config(32, 3, 1, 2, 0, 7);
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
    #10000;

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
    stream_setup(2);
    wait_ready(3'b111);
    resume_adc();
    #30000;
    quiet();
    check_all_axes();
    check_reg(RX_ERRORS);
    pass();
  endtask

  task automatic run_mbist();
    chip_reset();
    configure_axis(0, axis_config(64, 1, 1, 1, 0, 8));
    configure_axis(1, axis_config(100, 1, 1, 1, 0, 8));
    configure_axis(2, axis_config(32, 4, 2, 1, 0, 8));
    write_reg(CONTROL, 7);
    start_stream();
    resume_adc();
    #20000;
    mbist_run(0);
    resume_adc();
    #15000;
    quiet();
    check_all_axes();
    resume_adc();
    mbist_run(1);
    resume_adc();
    #15000;
    quiet();
    check_all_axes();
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
    pass();
  endtask

  task automatic run_overrun();
    axis_config_t c2 = exact_config(1024, 1, 11, 4'b0100);
    axis_config_t c0 = exact_config(64, 1, 0, 4'b0100);
    c2.shift = {5'd4, 5'd4, 5'd4, 5'd4};
    c0.slot_periods = 8;
    chip_reset();
    configure_axis(2, c2);
    configure_axis(0, c0);
    for (int a = 0; a < 3; a += 2) exact_segments(a, a == 0 ? 64 : 1024);
    write_reg(CONTROL, 5);
    start_stream();
    resume_adc();
    #100000;
    quiet();
    check_all_axes();
    if (scoreboard.worlds[0].overruns[0] == 0) fail("no overrun on axis 0");

    // records of several periods, set while the axis restarts
    c0 = exact_config(32, 2, 0, 4'b0100);
    c0.periods = 3;
    c0.slot_periods = 5;
    configure_axis(0, c0);
    exact_segments(0, 32);
    wait_ready(3'b001);
    resume_adc();
    #100000;
    quiet();
    check_all_axes();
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
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
