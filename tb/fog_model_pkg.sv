`timescale 1ns / 1ps

package fog_model_pkg;

  localparam int AXES = 3;
  localparam int MAX_BINS = 1024;

  // bench assumptions on latencies the specification leaves free, in ns
  localparam real SAMPLE_LATENCY_MIN = 0.0;
  localparam real SAMPLE_LATENCY_NOMINAL = 40.0;
  localparam real SAMPLE_LATENCY_MAX = 250.0;
  localparam real COMMAND_LATENCY_MAX = 500.0;
  localparam real ADC_PERIOD_NS = 20.0;
  localparam real ADC_RESET_START_NS = 8 * ADC_PERIOD_NS;
  localparam real ADC_RESET_END_NS = 40 * ADC_PERIOD_NS;
  localparam real MODEL_LAG = 800.0;
  localparam real OBSERVATION_LATENCY_MIN = 10.0;
  // cycles after the one in which a read sent at the same host_clk phase executes, in which an adc soft reset may commit
  // The command pipeline puts the commit at 3 (check, commit stage, pulse), and one cycle each way covers the host
  // link's crossing.
  localparam int  COMMIT_CYCLES_MIN = 2;
  localparam int  COMMIT_CYCLES_MAX = 4;
  localparam int  SCHEDULE_TOLERANCE = 30;
  // a reading that still waits for an update this long after the ADC stopped is contradicted by the pads
  localparam real QUIET_SETTLE_NS = 20000.0;
  // adc_clk cycles from an adc soft reset commit to the first sample taken after the reset, with one cycle of margin
  // each way: the request crosses in 2 or 3 cycles, the 16-cycle pulse starts at the next edge
  localparam int  ADC_RESUME_CYCLES_MIN = 17;
  localparam int  ADC_RESUME_CYCLES_MAX = 22;

  // DAC word displacement with the one loop multiplier that the chip is built with
  localparam int  DISPLACEMENT_CYCLES = 27;
  localparam int  DISPLACEMENT_SAMPLES = 23;
  localparam real MONITOR_DELAY_NS = 0.1;
  localparam int  WORLD_LIMIT = 4000;

  typedef enum int {
    EV_CONFIG,
    EV_STREAM_START,
    EV_GAP_START,
    EV_GAP_END,
    EV_READY,
    EV_BIST_START,
    EV_ADC_COMMIT
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          address;
    longint      data;
    real         t_lo;
    real         t_hi;
    bit          done;
    bit          apply_now;
    bit          at_delivery;
  } model_event_t;

  typedef struct {
    int  value;
    bit  overrange;
    real feed_ns;
    int  pause_tail;
    bit  held;
  } sample_t;

  // level is the bias state that the rule gives from this request's bias change on (1 at ph 0, 0 at ph S / 2), or -1;
  // restart marks the first request after a restart, which sets the bias state to 1
  typedef struct {
    bit  bias;
    bit  ramp;
    bit  restart;
    int  level;
    real feed_ns;
    real delivery_ns;
  } word_request_t;

  typedef struct {
    logic [3:0][31:0] errors;
    real              complete_ns;
    real              readout_ns;
    real              register_ns;
    int               record_id;
  } error_request_t;

  typedef struct {
    int     axis;
    int     count;
    longint cycle;
  } latency_entry_t;

  typedef struct {
    byte unsigned bytes [$];
    real          start_ns;
    real          end_ns;
  } host_packet_t;

  // record states
  localparam int R_CLEAR = 0;
  localparam int R_FILL = 1;
  localparam int R_WAIT = 2;
  localparam int R_READ = 3;
  localparam int R_WIPE = 4;

  // slot sequencer states
  localparam int S_IDLE = 0;
  localparam int S_SLOT = 1;
  localparam int S_SEEK = 2;
  localparam int S_SETTLE = 3;

  function automatic bit [7:0] crc8(input byte unsigned bytes[$]);
    bit [7:0] crc = 8'h00;
    foreach (bytes[i]) begin
      crc = crc ^ bytes[i];
      for (int k = 0; k < 8; k++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic longint sat32(input longint x);
    if (x > 64'sd2147483647) return 64'sd2147483647;
    if (x < -64'sd2147483648) return -64'sd2147483648;
    return x;
  endfunction

  function automatic int dac_word(input bit [31:0] phase, input bit bias, input int gain, input bit [31:0] depth);
    bit [31:0] t;
    longint unsigned product;
    longint unsigned word;
    t = bias ? phase + depth : phase - depth;
    product = longint'(t[31:1]) * longint'(gain);
    word = (product + (64'd1 << 36)) >> 37;
    if (word > 65535) word = 65535;
    return int'(word);
  endfunction

  // bins that a displaced modulation edge can reach: tag phases x to x + DISPLACEMENT_SAMPLES - 1 after each change at x = 0, S / 2, R and R + S / 2
  function automatic bit [MAX_BINS-1:0] reachable_bins(input int bin_count, input int width, input int ramp_offset);
    bit [MAX_BINS-1:0] reach = '0;
    int period = bin_count * width;
    int change [4];
    change[0] = 0;
    change[1] = period / 2;
    change[2] = ramp_offset;
    change[3] = ramp_offset + period / 2;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < DISPLACEMENT_SAMPLES; k++) reach[((change[i] + k) % period) / width] = 1'b1;
    end
    return reach;
  endfunction

  // one consistent reading of everything the chip did; the scoreboard keeps every reading that the pads have not yet contradicted
  class fog_world;

    real cycle_ns;

    // configuration
    bit [2:0]  enable;
    int        settle;
    bit [31:0] geometry [AXES];
    int        bins_n [AXES];
    int        width [AXES];
    int        period [AXES];
    int        periods_per_record [AXES];
    int        slot_periods [AXES];
    int        offset [AXES];
    int        ramp_offset [AXES];
    bit [31:0] depth [AXES];
    int        kp [AXES];
    int        ki [AXES];
    int        kg [AXES];
    bit [19:0] shift [AXES];
    bit [3:0]  lane_select [AXES];
    bit [23:0] segment [AXES][8];

    // stream
    bit     streaming;
    bit     in_gap;
    longint delivered;
    longint overrange_count;

    // sequencer
    int ph [AXES];
    bit restart_first [AXES];
    int slot_state;
    int slot_axis;
    int slot_count;
    int select;
    bit ready [AXES];
    bit accepting [AXES];
    int skip [AXES];

    // records
    int unsigned bin_sum [AXES][2][MAX_BINS];
    int          record_state [AXES][2];
    int          record_periods [AXES][2];
    bit          record_held [AXES][2];
    int          record_id [AXES][2];
    real         record_ready_ns [AXES][2];
    real         record_clear_ns [AXES][2];
    real         record_register_ns [AXES][2];
    longint      record_hash [AXES][2];
    int          fill [AXES];
    int          next_record_id;
    real         demod_free_ns;
    int          round_robin_last;

    // registers kept by the chip
    int overruns [AXES];
    int invalid_records [AXES];
    int error_count [AXES];
    int error_register [AXES][4];

    // loop state
    int        integrator [AXES];
    int        step [AXES];
    bit [31:0] phase [AXES];
    bit        bias_state [AXES];
    int        gain [AXES];

    // pending outputs
    word_request_t  words [AXES][$];
    error_request_t errors [AXES][$];
    int             steps [AXES][$];
    int             selects [$];
    model_event_t   events [$];
    latency_entry_t latency_log [$];
    bit             rate_resync [AXES];
    real            resync_after_ns [AXES];
    real            last_reset_ns [AXES];

    // samples that the capture may still hold while the ADC clock is stopped
    int      hold_depth;
    sample_t held [$];
    sample_t pending [$];

    // forks
    int  override_mask;
    int  override_value;
    bit  in_step_body;
    bit  resume_step;
    real word_delay_max_ns;
    real displacement_max_ns;
    string displacement_worst;
    real pop_ns;
    bit second_half;
    bit resume_commit;
    int discard_left;

    // delivery plan of a copy run ahead on samples that the ADC has not fed yet
    bit  planning;
    real planned_delivery [$];
    bit  planned_first [$];
    int  planned_end_axis [$];
    // a rising edge of core_clk and the period as the simulator runs it, rounded to its time precision
    static real core_edge_ns = 0;
    static real core_edge_period_ns = 0;
    real now_ns;
    string why;
    string breach;

    function new(real cycle);
      cycle_ns = cycle;
      reset_state();
    endfunction

    static int next_id = 0;
    static bit trace_loop = 0;
    int id;

    function fog_world clone();
      fog_world copy = new this;
      next_id++;
      copy.id = next_id;
      return copy;
    endfunction

    function void reset_state();
      enable = 0;
      settle = 8;
      streaming = 0;
      in_gap = 0;
      delivered = 0;
      overrange_count = 0;
      slot_state = S_IDLE;
      slot_axis = 0;
      slot_count = 0;
      select = 0;
      next_record_id = 0;
      demod_free_ns = 0;
      round_robin_last = AXES - 1;
      override_mask = 0;
      override_value = 0;
      in_step_body = 0;
      resume_step = 0;
      hold_depth = 0;
      word_delay_max_ns = 0;
      displacement_max_ns = 0;
      displacement_worst = "";
      pop_ns = 0;
      second_half = 0;
      resume_commit = 0;
      discard_left = 0;
      planning = 0;
      planned_delivery.delete();
      planned_first.delete();
      planned_end_axis.delete();
      now_ns = 0;
      selects.delete();
      events.delete();
      latency_log.delete();
      held.delete();
      pending.delete();
      for (int a = 0; a < AXES; a++) begin
        geometry[a] = 32'h0001_0040;
        bins_n[a] = 64;
        width[a] = 1;
        period[a] = 64;
        periods_per_record[a] = 1;
        slot_periods[a] = 1;
        offset[a] = 0;
        ramp_offset[a] = 0;
        depth[a] = 32'h4000_0000;
        kp[a] = 0;
        ki[a] = 0;
        kg[a] = 0;
        shift[a] = 0;
        lane_select[a] = 4'h4;
        for (int s = 0; s < 8; s++) segment[a][s] = 0;
        ph[a] = 0;
        restart_first[a] = 0;
        ready[a] = 0;
        accepting[a] = 0;
        skip[a] = 0;
        fill[a] = 0;
        for (int r = 0; r < 2; r++) begin
          record_state[a][r] = r == 0 ? R_FILL : R_CLEAR;
          record_periods[a][r] = 0;
          record_held[a][r] = 0;
          record_id[a][r] = 0;
          record_hash[a][r] = 0;
          record_ready_ns[a][r] = 0;
          record_clear_ns[a][r] = 0;
          record_register_ns[a][r] = 0;
          for (int b = 0; b < MAX_BINS; b++) bin_sum[a][r][b] = 0;
        end
        overruns[a] = 0;
        invalid_records[a] = 0;
        error_count[a] = 0;
        for (int l = 0; l < 4; l++) error_register[a][l] = 0;
        integrator[a] = 0;
        step[a] = 0;
        phase[a] = 0;
        bias_state[a] = 0;
        gain[a] = 32'h40_0000;
        rate_resync[a] = 0;
        resync_after_ns[a] = 0;
        last_reset_ns[a] = 0;
      end
      words[0].delete();
      words[1].delete();
      words[2].delete();
      errors[0].delete();
      errors[1].delete();
      errors[2].delete();
      steps[0].delete();
      steps[1].delete();
      steps[2].delete();
    endfunction

    // queues of one axis are changed only with constant indices, which Verilator handles correctly
    function void word_push(int a, word_request_t request);
      case (a)
        0: words[0].push_back(request);
        1: words[1].push_back(request);
        default: words[2].push_back(request);
      endcase
    endfunction

    function word_request_t word_pop(int a);
      case (a)
        0: return words[0].pop_front();
        1: return words[1].pop_front();
        default: return words[2].pop_front();
      endcase
    endfunction

    function void error_push(int a, error_request_t request);
      case (a)
        0: errors[0].push_back(request);
        1: errors[1].push_back(request);
        default: errors[2].push_back(request);
      endcase
    endfunction

    function error_request_t error_pop(int a);
      case (a)
        0: return errors[0].pop_front();
        1: return errors[1].pop_front();
        default: return errors[2].pop_front();
      endcase
    endfunction

    function void error_delete(int a, int i);
      case (a)
        0: errors[0].delete(i);
        1: errors[1].delete(i);
        default: errors[2].delete(i);
      endcase
    endfunction

    function void error_times(int a, int i, real readout, real register);
      case (a)
        0: begin
          errors[0][i].readout_ns = readout;
          errors[0][i].register_ns = register;
        end
        1: begin
          errors[1][i].readout_ns = readout;
          errors[1][i].register_ns = register;
        end
        default: begin
          errors[2][i].readout_ns = readout;
          errors[2][i].register_ns = register;
        end
      endcase
    endfunction

    function void step_push(int a, int value);
      case (a)
        0: steps[0].push_back(value);
        1: steps[1].push_back(value);
        default: steps[2].push_back(value);
      endcase
    endfunction

    function void step_pop(int a);
      case (a)
        0: void'(steps[0].pop_front());
        1: void'(steps[1].pop_front());
        default: void'(steps[2].pop_front());
      endcase
    endfunction

    // a decision that the pads settle later: 1 or 0 when the estimate is clear, else the world forks
    function int decide(int index, real margin_ns, ref fog_world spawn[$]);
      if (override_mask[index]) return override_value[index];
      if (margin_ns > SCHEDULE_TOLERANCE * cycle_ns) return 1;
      if (margin_ns < -SCHEDULE_TOLERANCE * cycle_ns) return 0;
      begin
        fog_world other = clone();
        other.override_mask[index] = 1;
        other.override_value[index] = 0;
        other.resume_step = in_step_body;
        spawn.push_back(other);
      end
      override_mask[index] = 1;
      override_value[index] = 1;
      return 1;
    endfunction

    // demodulator schedule estimate

    function int waiting_record(int a);
      for (int r = 0; r < 2; r++) if (record_state[a][r] == R_WAIT) return r;
      return -1;
    endfunction

    function void start_readout(int a, int r, real start);
      record_state[a][r] = R_READ;
      record_register_ns[a][r] = start + (bins_n[a] / 2 + 32) * cycle_ns;
      record_clear_ns[a][r] = start + (bins_n[a] / 2 + 4) * cycle_ns;
      demod_free_ns = record_register_ns[a][r];
      round_robin_last = a;
      for (int i = 0; i < errors[a].size(); i++) begin
        if (errors[a][i].record_id == record_id[a][r]) error_times(a, i, start, record_register_ns[a][r]);
      end
    endfunction

    function void demod_advance(real t);
      forever begin
        real first = 1.0e30;
        real start;
        int chosen = -1;
        for (int a = 0; a < AXES; a++) begin
          int r = waiting_record(a);
          if (r >= 0 && record_ready_ns[a][r] < first) first = record_ready_ns[a][r];
        end
        if (first > 1.0e29) return;
        start = first > demod_free_ns ? first : demod_free_ns;
        if (start > t) return;
        for (int k = 1; k <= AXES && chosen < 0; k++) begin
          int a = (round_robin_last + k) % AXES;
          int r = waiting_record(a);
          if (r >= 0 && record_ready_ns[a][r] <= start) chosen = a;
        end
        start_readout(chosen, waiting_record(chosen), start);
      end
    endfunction

    // clear time of a record from the schedule as it stands, without committing it
    function real clear_estimate(int a, int r);
      real free_ns = demod_free_ns;
      int last = round_robin_last;
      bit pending [AXES];
      if (record_state[a][r] == R_CLEAR) return 0;
      if (record_state[a][r] == R_READ || record_state[a][r] == R_WIPE) return record_clear_ns[a][r];
      if (record_state[a][r] != R_WAIT) return 1.0e30;
      for (int x = 0; x < AXES; x++) pending[x] = waiting_record(x) >= 0;
      forever begin
        real first = 1.0e30;
        real start;
        int chosen = -1;
        for (int x = 0; x < AXES; x++) begin
          if (pending[x] && record_ready_ns[x][waiting_record(x)] < first) first = record_ready_ns[x][waiting_record(x)];
        end
        start = first > free_ns ? first : free_ns;
        for (int k = 1; k <= AXES && chosen < 0; k++) begin
          int x = (last + k) % AXES;
          if (pending[x] && record_ready_ns[x][waiting_record(x)] <= start) chosen = x;
        end
        if (chosen == a) return start + (bins_n[a] / 2 + 4) * cycle_ns;
        pending[chosen] = 0;
        last = chosen;
        free_ns = start + (bins_n[chosen] / 2 + 32) * cycle_ns;
      end
    endfunction

    function void settle_records(real t);
      demod_advance(t);
      for (int a = 0; a < AXES; a++) begin
        for (int r = 0; r < 2; r++) begin
          if ((record_state[a][r] == R_READ || record_state[a][r] == R_WIPE) && record_clear_ns[a][r] <= t) record_state[a][r] = R_CLEAR;
        end
      end
    endfunction

    // records

    function void wipe_bins(int a, int r);
      for (int b = 0; b < bins_n[a]; b++) bin_sum[a][r][b] = 0;
      record_hash[a][r] = 0;
      record_held[a][r] = 0;
      record_periods[a][r] = 0;
    endfunction

    function int lane_weight(int a, int lane, int b);
      int chosen = 0;
      int code;
      for (int s = 1; s < 8; s++) begin
        if (int'(segment[a][s][9:0]) <= b) chosen = s;
      end
      code = segment[a][chosen][16 + 2 * lane +: 2];
      return code == 1 ? 1 : (code == 3 ? -1 : 0);
    endfunction

    // a lane weight other than 0 on a bin that a displaced edge can reach
    function string weight_rule_breach(int a);
      bit [MAX_BINS-1:0] reach = reachable_bins(bins_n[a], width[a], ramp_offset[a]);
      for (int b = 0; b < bins_n[a]; b++) begin
        if (!reach[b]) continue;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_weight(a, lane, b) != 0) return $sformatf("axis %0d bin %0d has weight %0d in lane %0d, within reach of a displaced edge", a, b, lane_weight(a, lane, b), lane);
        end
      end
      return "";
    endfunction

    function void complete_record(int a, int r, real arrival);
      error_request_t request;
      int count = record_periods[a][r] > 1023 ? 1023 : record_periods[a][r];
      longint scale = 65536 / count;
      for (int lane = 0; lane < 4; lane++) begin
        longint sum = 0;
        longint product;
        longint value;
        int amount = 16 + int'(shift[a][5 * lane +: 5]);
        for (int b = 0; b < bins_n[a]; b++) begin
          int w = lane_weight(a, lane, b);
          if (w == 1) sum += longint'(bin_sum[a][r][b]);
          if (w == -1) sum -= longint'(bin_sum[a][r][b]);
        end
        sum = (sum << 16) >>> 16;
        product = sum * scale;
        value = amount >= 63 ? (product < 0 ? -1 : 0) : product >>> amount;
        if (value > 64'sd8388607) value = 64'sd8388607;
        if (value < -64'sd8388608) value = -64'sd8388608;
        request.errors[lane] = 32'(value);
      end
      if (trace_loop) begin
        $display("  world %0d axis %0d record complete, periods %0d, errors %0d %0d %0d %0d", id, a, count,
                 signed'(request.errors[0]), signed'(request.errors[1]), signed'(request.errors[2]), signed'(request.errors[3]));
        for (int b = 0; b < bins_n[a]; b++) $write("%0d ", bin_sum[a][r][b]);
        $display("");
      end
      next_record_id++;
      record_id[a][r] = next_record_id;
      request.record_id = next_record_id;
      request.complete_ns = arrival;
      request.readout_ns = 0;
      request.register_ns = 0;
      error_push(a, request);
      record_state[a][r] = R_WAIT;
      record_ready_ns[a][r] = arrival + 4 * cycle_ns;
      wipe_bins(a, r);
    endfunction

    function void drop_request(int a, int r);
      for (int i = errors[a].size() - 1; i >= 0; i--) begin
        if (errors[a][i].record_id == record_id[a][r]) error_delete(a, i);
      end
    endfunction

    function void wipe_filling(int a, real t);
      int r = fill[a];
      if (record_held[a][r]) invalid_records[a]++;
      wipe_bins(a, r);
    endfunction

    // the swap test at the end of a record's P-th or later period
    function void period_end(int a, real arrival, int decision);
      int r = fill[a];
      int other = 1 - r;
      if (record_periods[a][r] < 1023) record_periods[a][r]++;
      else record_periods[a][r] = 1023;
      if (record_periods[a][r] < periods_per_record[a]) return;
      if (decision == 1) begin
        complete_record(a, r, arrival);
        record_state[a][other] = R_FILL;
        fill[a] = other;
      end else begin
        if (overruns[a] < 65535) overruns[a]++;
      end
    endfunction

    // configuration and events

    function void restart_axis(int a, real t, ref fog_world spawn[$]);
      int keep [2];
      int served = -1;
      bit drop_served = 0;
      for (int r = 0; r < 2; r++) begin
        keep[r] = 0;
        if (record_state[a][r] == R_READ) keep[r] = decide(4 + r, t - record_register_ns[a][r], spawn);
      end

      // The record served last loses its errors too once its readout has ended, unless they were registered before
      // the restart. Every decision is taken before the state changes, since a fork repeats the restart.
      for (int i = 0; i < errors[a].size(); i++) if (errors[a][i].register_ns > 0) served = i;
      if (served >= 0) begin
        drop_served = 1;
        for (int r = 0; r < 2; r++) if (record_state[a][r] == R_READ && record_id[a][r] == errors[a][served].record_id) drop_served = 0;
        if (drop_served) drop_served = !decide(6, t - errors[a][served].register_ns, spawn);
      end
      if (drop_served) begin
        invalid_records[a]++;
        error_delete(a, served);
        if (demod_free_ns > t) demod_free_ns = t;
      end
      for (int r = 0; r < 2; r++) begin
        case (record_state[a][r])
          R_FILL: if (record_held[a][r]) invalid_records[a]++;
          R_WAIT: begin
            invalid_records[a]++;
            drop_request(a, r);
          end
          R_READ: begin
            if (!keep[r]) begin
              invalid_records[a]++;
              drop_request(a, r);
              if (demod_free_ns > t) demod_free_ns = t;
            end
          end
          default: ;
        endcase
        wipe_bins(a, r);
        record_state[a][r] = r == 0 ? R_FILL : R_CLEAR;
      end
      fill[a] = 0;
      ph[a] = 0;
      restart_first[a] = 1;
      ready[a] = 0;
      accepting[a] = 0;
      skip[a] = 0;
    endfunction

    function void config_write(int address, bit [31:0] data, real t, ref fog_world spawn[$]);
      int a;
      int reg_offset;
      if (address == 8'h01) begin
        bit [2:0] enable_before = enable;
        enable = data[2:0];
        if (enable == 0) slot_state = S_IDLE;
        else if (enable_before == 0 || slot_state == S_IDLE) begin
          slot_state = S_SEEK;
          slot_axis = enable[0] ? 0 : (enable[1] ? 1 : 2);
        end
        return;
      end
      if (address == 8'h05) begin
        settle = data[5:0];
        return;
      end
      if (address < 8'h20 || address > 8'h7F) return;
      a = address / 32 - 1;
      reg_offset = address % 32;
      case (reg_offset)
        8'h00: begin
          if (data != geometry[a]) begin
            restart_axis(a, t, spawn);
            geometry[a] = data;
            bins_n[a] = data[10:0];
            width[a] = data[20:16];
            period[a] = bins_n[a] * width[a];
          end
        end
        8'h01: periods_per_record[a] = data[9:0];
        8'h02: slot_periods[a] = data[7:0];
        8'h03: begin
          // a moved tag phase 0 drops the period in progress
          if (data[13:0] != offset[a]) accepting[a] = 0;
          offset[a] = data[13:0];
        end
        8'h04: ramp_offset[a] = data[13:0];
        8'h05: depth[a] = data;
        8'h06: kp[a] = data;
        8'h07: ki[a] = data;
        8'h08: kg[a] = data;
        8'h09: gain[a] = data[23:0];
        8'h0A: shift[a] = data[19:0];
        8'h0B: lane_select[a] = data[3:0];
        default: begin
          if (reg_offset >= 8'h0E && reg_offset <= 8'h15) segment[a][reg_offset - 8'h0E] = data[23:0];
        end
      endcase
    endfunction

    function void bist_start(real t, ref fog_world spawn[$]);
      int drain [AXES];
      for (int a = 0; a < AXES; a++) begin
        int r = waiting_record(a);
        drain[a] = 0;
        if (r >= 0) drain[a] = decide(a, t - clear_estimate(a, r) + (bins_n[a] / 2 + 4) * cycle_ns, spawn);
      end
      for (int a = 0; a < AXES; a++) begin
        for (int r = 0; r < 2; r++) begin
          case (record_state[a][r])
            R_FILL: if (record_held[a][r]) invalid_records[a]++;
            R_WAIT: begin
              if (drain[a]) start_readout(a, r, t);
              else begin
                invalid_records[a]++;
                drop_request(a, r);
                record_state[a][r] = R_CLEAR;
              end
            end
            default: ;
          endcase
        end
        wipe_bins(a, fill[a]);
        accepting[a] = 0;
        ready[a] = 0;
        skip[a] = 0;
      end
    endfunction

    function void make_ready(int mask);
      for (int a = 0; a < AXES; a++) begin
        if (!mask[a] || ready[a]) continue;
        ready[a] = 1;
        accepting[a] = 0;
        for (int r = 0; r < 2; r++) begin
          if (record_state[a][r] == R_FILL || record_state[a][r] == R_WIPE) begin
            wipe_bins(a, r);
            record_state[a][r] = R_CLEAR;
          end
        end
        if (record_state[a][0] == R_CLEAR) begin
          fill[a] = 0;
          record_state[a][0] = R_FILL;
        end else begin
          fill[a] = 1;
          record_state[a][1] = R_FILL;
        end
      end
    endfunction

    function void stream_break(real t);
      for (int a = 0; a < AXES; a++) begin
        wipe_filling(a, t);
        accepting[a] = 0;
        skip[a] = 2;
      end
    endfunction

    function void apply_event(int index, real t, ref fog_world spawn[$]);
      model_event_t e = events[index];
      if (trace_loop && e.kind != EV_CONFIG) $display("  world %0d event %0d at %0.1f, delivered %0d", id, e.kind, t, delivered);
      case (e.kind)
        EV_CONFIG: config_write(e.address, e.data, t, spawn);
        EV_STREAM_START: streaming = 1;
        EV_GAP_START: in_gap = 1;
        EV_GAP_END: begin
          in_gap = 0;
          stream_break(t);
        end
        EV_READY: make_ready(int'(e.data));
        EV_BIST_START: bist_start(t, spawn);
        EV_ADC_COMMIT: begin
          in_gap = 1;
          held.delete();
          stream_break(t);
          if (e.at_delivery) discard_left = second_half ? 1 : 2;
          else second_half = 0;
        end
        default: ;
      endcase
      events[index].done = 1;
      override_mask = 0;
      override_value = 0;
    endfunction

    function bit event_allowed(int index);
      if (events[index].kind == EV_CONFIG) begin
        for (int i = 0; i < index; i++) if (events[i].kind == EV_CONFIG && !events[i].done) return 0;
      end
      if (events[index].kind == EV_GAP_END) begin
        foreach (events[i]) if ((events[i].kind == EV_GAP_START || events[i].kind == EV_ADC_COMMIT) && !events[i].done) return 0;
      end
      return 1;
    endfunction

    // events due enable_before a sample fed at t, forking inside their windows
    function void due_events(real t, bit sample, ref fog_world spawn[$]);
      for (int i = 0; i < events.size(); i++) begin
        if (events[i].done || !event_allowed(i)) continue;
        // a commit window is on delivery times and is judged per sample in take_sample, or here once it has passed
        if (events[i].kind == EV_ADC_COMMIT) begin
          if (!sample && t >= events[i].t_hi + SAMPLE_LATENCY_MAX) apply_event(i, t, spawn);
          continue;
        end
        if (events[i].apply_now || t >= events[i].t_hi) begin
          apply_event(i, t, spawn);
        end else if (sample && t >= events[i].t_lo) begin
          fog_world other = clone();
          other.events[i].apply_now = 1;
          spawn.push_back(other);
        end
      end
      for (int i = events.size() - 1; i >= 0; i--) if (events[i].done) events.delete(i);
    endfunction

    function void tick(real t, ref fog_world spawn[$]);
      due_events(t, 0, spawn);
      settle_records(t);
      now_ns = t;
    endfunction

    // an adc soft reset commit against the next sample delivered, with the window on delivery cycles
    // A reading commits before the sample's cycle, so that its word is never popped, in that cycle, so that the sample
    // and the rest of its word are counted and discarded, or later. The first only exists where an empty cycle comes
    // before a word, since a word's second sample always follows its first.
    function void commit_check(sample_t s, ref fog_world spawn[$]);
      for (int i = 0; i < events.size(); i++) begin
        real period = core_edge_period_ns;
        real t;
        real last;
        bit earlier;
        bit same;
        bit later;
        if (events[i].kind != EV_ADC_COMMIT || events[i].done) continue;
        t = next_delivery(s);
        if (events[i].apply_now) begin
          apply_event(i, t, spawn);
          return;
        end
        last = pop_ns + period;
        earlier = !second_half && t - period >= events[i].t_lo && last + period <= events[i].t_hi && t - last > 1.5 * period;
        same = t >= events[i].t_lo && t <= events[i].t_hi;
        later = t + period < events[i].t_hi;

        // one reading goes on here, the others as copies that resume with this sample
        for (int option = 0; option < 2; option++) begin
          bit taken = option == 0 ? earlier : same;
          if (taken && (later || (option == 0 && same))) begin
            fog_world other = clone();
            other.events[i].apply_now = 1;
            other.events[i].at_delivery = option == 1;
            other.resume_step = 1;
            other.resume_commit = 1;
            spawn.push_back(other);
          end
        end
        if (later) return;
        events[i].at_delivery = same;
        apply_event(i, t, spawn);
        return;
      end
    endfunction

    // one sample written into the capture FIFO; a clone made at a decision resumes with the sample it was made at
    function void take_sample(sample_t s, ref fog_world spawn[$]);
      bit check_commit = !resume_step || resume_commit;
      if (!resume_step) begin
        due_events(s.feed_ns, 1, spawn);
        now_ns = s.feed_ns;
        if (!streaming || (in_gap && discard_left == 0)) begin
          held.delete();
          return;
        end
        if (discard_left == 0 && s.pause_tail > 0 && s.pause_tail <= hold_depth) begin
          held.push_back(s);
          return;
        end
        // held samples reach the core only once the ADC clock runs again, together with this one
        pending = held;
        foreach (pending[i]) begin
          pending[i].feed_ns = s.feed_ns;
          pending[i].held = 1;
        end
        pending.push_back(s);
        held.delete();
      end
      resume_step = 0;
      resume_commit = 0;

      // the count of discarded samples drops after the delivery, so that a clone made inside it repeats the same one
      while (pending.size() > 0) begin
        if (check_commit) commit_check(pending[0], spawn);
        check_commit = 1;
        if (in_gap && discard_left == 0) break;
        deliver(pending[0], spawn);
        if (discard_left > 0) discard_left--;
        void'(pending.pop_front());
      end
      pending.delete();
    endfunction

    // The capture timing of the clocking document: a word is written at the adc_clk rising edge after its second sample
    // (a held word at the first edge after the clock restarts), its pointer passes two core edges, it is popped at the
    // next edge unless the second sample of the word before is still being delivered, and its samples follow in two cycles.
    function real next_delivery(sample_t s);
      real written = s.held ? s.feed_ns : s.feed_ns + ADC_PERIOD_NS;
      real pop;
      if (second_half) return pop_ns + core_edge_period_ns;
      pop = core_edge_ns + ($floor((written - core_edge_ns) / core_edge_period_ns) + 3.0) * core_edge_period_ns;
      if (pop < pop_ns + 1.5 * core_edge_period_ns) pop = pop_ns + 2.0 * core_edge_period_ns;
      return pop;
    endfunction

    function real delivery_time(sample_t s);
      real delivery = next_delivery(s);
      if (second_half) begin
        second_half = 0;
      end else begin
        pop_ns = delivery;
        second_half = 1;
      end
      return delivery;
    endfunction

    function void deliver(sample_t s, ref fog_world spawn[$]);
      int q [AXES];
      int in_slot = -1;
      int decision = 0;
      real arrival = s.feed_ns + SAMPLE_LATENCY_NOMINAL;
      real delivery_ns = delivery_time(s);

      settle_records(arrival);
      in_step_body = 1;
      if (planning) begin
        planned_delivery.push_back(delivery_ns);
        planned_first.push_back(second_half);
        planned_end_axis.push_back(-1);
      end

      for (int a = 0; a < AXES; a++) q[a] = (ph[a] - offset[a] + period[a]) % period[a];

      // swap decision of a record that ends with this sample
      if (slot_state == S_SLOT) begin
        int a = slot_axis;
        if (ready[a] && accepting[a] && q[a] == period[a] - 1 && record_periods[a][fill[a]] + 1 >= periods_per_record[a]) begin
          decision = decide(0, arrival - clear_estimate(a, 1 - fill[a]), spawn);
        end
      end

      delivered++;
      if (s.overrange && overrange_count < 64'hFFFF_FFFF) overrange_count++;

      // word requests from the untagged phase
      for (int a = 0; a < AXES; a++) begin
        int half = period[a] / 2;
        bit bias = ph[a] == 0 || ph[a] == half;
        bit ramp = ph[a] == ramp_offset[a] || ph[a] == ramp_offset[a] + half;
        if (bias || ramp) begin
          word_request_t request;
          request.bias = bias;
          request.ramp = ramp;
          request.restart = restart_first[a];
          request.level = bias ? int'(ph[a] == 0) : -1;
          request.feed_ns = s.feed_ns;
          request.delivery_ns = delivery_ns;
          word_push(a, request);
        end
        restart_first[a] = 0;
      end

      // period starts count down the restart after a stream break
      for (int a = 0; a < AXES; a++) begin
        if (q[a] == 0 && skip[a] > 0) skip[a]--;
      end

      // slot schedule
      case (slot_state)
        S_SEEK: begin
          int b = slot_axis;
          if (q[b] == (period[b] - settle) % period[b]) begin
            if (select != b) selects.push_back(b);
            select = b;
            if (settle == 0) begin
              slot_state = S_SLOT;
              slot_count = 0;
              in_slot = b;
            end else begin
              slot_state = S_SETTLE;
            end
          end
        end
        S_SETTLE: begin
          if (q[slot_axis] == 0) begin
            slot_state = S_SLOT;
            slot_count = 0;
            in_slot = slot_axis;
          end
        end
        S_SLOT: in_slot = slot_axis;
        default: ;
      endcase

      if (in_slot >= 0) begin
        int a = in_slot;
        if (!accepting[a] && ready[a] && skip[a] == 0 && q[a] == 0) accepting[a] = 1;
        if (accepting[a] && ready[a]) begin
          int r = fill[a];
          int b = q[a] / width[a];
          int fill_before = fill[a];
          bin_sum[a][r][b] += s.value;
          record_hash[a][r] += longint'(s.value) * (64'h9E37_79B9_7F4A_7C15 ^ longint'((a * 2 + r) * 4096 + b) * 64'h0000_0100_0000_01B3);
          record_held[a][r] = 1;
          if (q[a] == period[a] - 1) period_end(a, arrival, decision);
          if (planning && fill[a] != fill_before) planned_end_axis[planned_end_axis.size() - 1] = a;
        end
        if (q[a] == period[a] - 1) begin
          slot_count++;
          if (slot_count >= slot_periods[a]) begin
            slot_state = S_SEEK;
            for (int k = 1; k <= AXES; k++) begin
              if (enable[(a + k) % AXES]) begin
                slot_axis = (a + k) % AXES;
                break;
              end
            end
          end
        end
      end
      override_mask = 0;
      override_value = 0;
      in_step_body = 0;

      for (int a = 0; a < AXES; a++) ph[a] = (ph[a] + 1) % period[a];
    endfunction

    // loop updates, applied as the pads show them

    function bit bias_after(int a, word_request_t request);
      if (request.restart) return 1;
      return request.bias ? !bias_state[a] : bias_state[a];
    endfunction

    function int word_after_word(int a, word_request_t request);
      bit [31:0] p = request.ramp ? phase[a] + step[a] : phase[a];
      return dac_word(p, bias_after(a, request), gain[a], depth[a]);
    endfunction

    // b is 1 from the bias change at ph 0 to the one at S / 2 and 0 from there to the next ph 0
    function bit bias_rule_kept(int a, word_request_t request, int value);
      bit b = bias_after(a, request);
      if (request.level < 0 || b == request.level) return 1;
      breach = $sformatf("DAC word 0x%04h of axis %0d for the bias change at ph %0s, fed at %0.1f ns, has b = %0d (t = p %0s D), where the phase counter gives b = %0d",
                         value, a, request.level == 1 ? "0" : "S / 2", request.feed_ns, b, b ? "+" : "-", request.level);
      return 0;
    endfunction

    function void error_terms(int a, error_request_t request, output int i_new, output int s_new, output int g_new);
      longint rate_error = longint'(signed'(request.errors[lane_select[a][1:0]]));
      longint gain_error = longint'(signed'(request.errors[lane_select[a][3:2]]));
      longint i_next = sat32(longint'(integrator[a]) + ((longint'(ki[a]) * rate_error) >>> 24));
      longint s_next = sat32(i_next + ((longint'(kp[a]) * rate_error) >>> 24));
      longint g_next = longint'(gain[a]) + ((longint'(kg[a]) * gain_error) >>> 24);
      if (g_next < 0) g_next = 0;
      if (g_next > 64'h7F_FFFF) g_next = 64'h7F_FFFF;
      i_new = int'(i_next);
      s_new = int'(s_next);
      g_new = int'(g_next);
    endfunction

    function int word_after_error(int a, error_request_t request);
      int i_new;
      int s_new;
      int g_new;
      error_terms(a, request, i_new, s_new, g_new);
      return dac_word(phase[a], bias_state[a], g_new, depth[a]);
    endfunction

    // t is the DAC monitor's sample, one core cycle after the word reached the pads
    function void note_word_time(int a, word_request_t request, real t);
      real pads_ns = t - MONITOR_DELAY_NS - cycle_ns;
      real displacement = pads_ns - request.delivery_ns;
      if (t - request.feed_ns > word_delay_max_ns) word_delay_max_ns = t - request.feed_ns;
      if (displacement > displacement_max_ns) begin
        displacement_max_ns = displacement;
        displacement_worst = $sformatf("axis %0d, requested by the sample fed at %0.1f ns and delivered at %0.1f ns, at the pads at %0.1f ns", a, request.feed_ns, request.delivery_ns, pads_ns);
      end
      if (trace_loop) $display("  world %0d axis %0d word fed %0.1f delivered %0.1f at the pads %0.1f", id, a, request.feed_ns, request.delivery_ns, pads_ns);
    endfunction

    function void apply_word(int a, real t);
      word_request_t request = word_pop(a);
      if (request.ramp) begin
        phase[a] = phase[a] + step[a];
        step_push(a, step[a]);
      end
      if (trace_loop) $display("  world %0d axis %0d word update bias %0d ramp %0d fed %0.1f: phase 0x%08h step %0d gain 0x%06h", id, a, request.bias, request.ramp, request.feed_ns, phase[a], step[a], gain[a]);
      bias_state[a] = bias_after(a, request);
      note_word_time(a, request, t);
    endfunction

    function void apply_error(int a, longint cycle);
      error_request_t request = error_pop(a);
      int i_new;
      int s_new;
      int g_new;
      latency_entry_t entry;
      error_terms(a, request, i_new, s_new, g_new);
      integrator[a] = i_new;
      step[a] = s_new;
      gain[a] = g_new;
      if (trace_loop) $display("  world %0d axis %0d error update %0d %0d %0d %0d: integrator %0d step %0d gain 0x%06h", id, a,
                               signed'(request.errors[0]), signed'(request.errors[1]), signed'(request.errors[2]), signed'(request.errors[3]), i_new, s_new, g_new);
      for (int l = 0; l < 4; l++) error_register[a][l] = int'(signed'(request.errors[l][23:0]));
      error_count[a] = (error_count[a] + 1) & 16'hFFFF;
      entry.axis = a;
      entry.count = error_count[a];
      entry.cycle = cycle;
      latency_log.push_back(entry);
      if (latency_log.size() > 256) void'(latency_log.pop_front());
    endfunction

    // two word requests of one axis not yet issued are merged into one update with the union of their flags
    function word_request_t merged_request(int a);
      word_request_t request = words[a][0];
      request.bias = words[a][0].bias | words[a][1].bias;
      request.ramp = words[a][0].ramp | words[a][1].ramp;
      request.restart = words[a][0].restart | words[a][1].restart;
      request.level = words[a][1].level >= 0 ? words[a][1].level : words[a][0].level;
      return request;
    endfunction

    function void apply_option(int a, int option, real t, longint cycle);
      case (option)
        0: apply_word(a, t);
        1: apply_error(a, cycle);
        default: begin
          word_request_t request = merged_request(a);
          void'(word_pop(a));
          void'(word_pop(a));
          if (request.ramp) begin
            phase[a] = phase[a] + step[a];
            step_push(a, step[a]);
          end
          bias_state[a] = bias_after(a, request);
          note_word_time(a, request, t);
        end
      endcase
    endfunction

    function bit consume_word(int a, int value, real t, longint cycle, ref fog_world spawn[$]);
      bit have_word = words[a].size() > 0;
      bit have_error = errors[a].size() > 0;
      bit have_merged = words[a].size() > 1;
      int expect_word = -1;
      int expect_error = -1;
      int expect_merged = -1;
      int matching [$];
      breach = "";
      if (have_error && t < errors[a][0].complete_ns + 0.8 * (bins_n[a] / 2) * cycle_ns) have_error = 0;
      if (have_word && have_error && errors[a][0].register_ns > 0) begin
        real request_ns = words[a][0].feed_ns + SAMPLE_LATENCY_NOMINAL;
        real slack = 2 * SCHEDULE_TOLERANCE * cycle_ns;
        if (errors[a][0].register_ns + slack < request_ns) begin
          have_word = 0;
          have_merged = 0;
        end else if (request_ns + 24 * cycle_ns + slack < errors[a][0].register_ns) have_error = 0;
      end
      if (have_merged && words[a][1].feed_ns - words[a][0].feed_ns > 2 * SCHEDULE_TOLERANCE * cycle_ns) have_merged = 0;
      if (have_word) begin
        expect_word = word_after_word(a, words[a][0]);
        if (expect_word == value && bias_rule_kept(a, words[a][0], value)) matching.push_back(0);
      end
      if (have_error) begin
        expect_error = word_after_error(a, errors[a][0]);
        if (expect_error == value) matching.push_back(1);
      end
      if (have_merged) begin
        expect_merged = word_after_word(a, merged_request(a));
        if (expect_merged == value && bias_rule_kept(a, merged_request(a), value)) matching.push_back(2);
      end
      if (matching.size() == 0 && breach != "") begin
        why = breach;
        return 0;
      end
      if (matching.size() == 0) begin
        if (words[a].size() > 0) expect_word = word_after_word(a, words[a][0]);
        if (errors[a].size() > 0) expect_error = word_after_error(a, errors[a][0]);
        why = $sformatf("DAC word of axis %0d is 0x%04h; the model expects 0x%04h from a word request (%0d pending, fed %0.1f ns, %0s) or 0x%04h from an error update (%0d pending, registered about %0.1f ns, %0s)",
                        a, value, expect_word, words[a].size(), words[a].size() > 0 ? words[a][0].feed_ns : 0.0, have_word ? "due" : "not due",
                        expect_error, errors[a].size(), errors[a].size() > 0 ? errors[a][0].register_ns : 0.0, have_error ? "due" : "not due");
        return 0;
      end
      for (int i = 1; i < matching.size(); i++) begin
        fog_world other = clone();
        other.apply_option(a, matching[i], t, cycle);
        spawn.push_back(other);
      end
      apply_option(a, matching[0], t, cycle);
      return 1;
    endfunction

    function bit consume_select(int value);
      if (selects.size() == 0) begin
        why = $sformatf("slot_select changed to %0d where the model holds %0d", value, select);
        return 0;
      end
      if (selects[0] != value) begin
        why = $sformatf("slot_select changed to %0d where the model changes it to %0d", value, selects[0]);
        return 0;
      end
      void'(selects.pop_front());
      return 1;
    endfunction

    // only a packet that starts after a host reset may follow steps that were lost in it; the earliest window that fits is taken,
    // and the resynchronization holds until a packet fits exactly one window, since runs of equal steps fit several
    function bit consume_rate(int a, int count, longint sum, real start_ns);
      longint total = 0;
      int skip_steps = 0;
      int windows [$];
      bit after_reset = rate_resync[a] && start_ns > resync_after_ns[a];
      int limit = after_reset ? steps[a].size() - count : 0;
      if (trace_loop) begin
        $write("  DBG world %0d axis %0d start %0.1f resync %0d after %0.1f steps:", id, a, start_ns, rate_resync[a], resync_after_ns[a]);
        foreach (steps[a][i]) $write(" %0d", steps[a][i]);
        $display("");
      end
      if (count == 0 || count == 65535) begin
        why = $sformatf("rate packet of axis %0d with count %0d", a, count);
        return 0;
      end
      for (skip_steps = 0; skip_steps <= limit; skip_steps++) begin
        total = 0;
        if (steps[a].size() < skip_steps + count) break;
        for (int i = 0; i < count; i++) total += longint'(steps[a][skip_steps + i]);
        if (total[47:0] == sum[47:0]) windows.push_back(skip_steps);
        if (!after_reset || windows.size() > 1) break;
      end
      if (windows.size() == 0) begin
        why = $sformatf("rate packet of axis %0d: count %0d sum 0x%012h; the model holds %0d steps summing to 0x%012h over that count",
                        a, count, sum[47:0], steps[a].size(), total[47:0]);
        return 0;
      end
      for (int i = 0; i < windows[0] + count; i++) step_pop(a);
      if (after_reset && windows.size() == 1) begin
        if (start_ns > last_reset_ns[a]) rate_resync[a] = 0;
        else resync_after_ns[a] = last_reset_ns[a];
      end
      return 1;
    endfunction

    function bit idle();
      for (int a = 0; a < AXES; a++) begin
        if (words[a].size() > 0 || errors[a].size() > 0) return 0;
      end
      return 1;
    endfunction

    function longint signature();
      longint h = 64'hCBF2_9CE4_8422_2325;
      h = (h ^ enable ^ (hold_depth << 8) ^ (held.size() << 16)) * 64'h100_0000_01B3;
      h = (h ^ settle) * 64'h100_0000_01B3;
      h = (h ^ streaming ^ (in_gap << 1) ^ (discard_left << 2)) * 64'h100_0000_01B3;
      h = (h ^ delivered) * 64'h100_0000_01B3;
      h = (h ^ overrange_count) * 64'h100_0000_01B3;
      h = (h ^ slot_state ^ (slot_axis << 4) ^ (slot_count << 8) ^ (select << 20)) * 64'h100_0000_01B3;
      for (int a = 0; a < AXES; a++) begin
        h = (h ^ geometry[a]) * 64'h100_0000_01B3;
        h = (h ^ ph[a] ^ (restart_first[a] << 19) ^ (ready[a] << 20) ^ (accepting[a] << 21) ^ (skip[a] << 22) ^ (fill[a] << 26)) * 64'h100_0000_01B3;
        h = (h ^ periods_per_record[a] ^ (slot_periods[a] << 12) ^ (longint'(offset[a]) << 20) ^ (longint'(ramp_offset[a]) << 40)) * 64'h100_0000_01B3;
        h = (h ^ {depth[a], kp[a]}) * 64'h100_0000_01B3;
        h = (h ^ {ki[a], kg[a]}) * 64'h100_0000_01B3;
        h = (h ^ {shift[a], lane_select[a]}) * 64'h100_0000_01B3;
        for (int s = 0; s < 8; s++) h = (h ^ segment[a][s]) * 64'h100_0000_01B3;
        for (int r = 0; r < 2; r++) begin
          h = (h ^ record_state[a][r] ^ (record_periods[a][r] << 4) ^ (record_held[a][r] << 16)) * 64'h100_0000_01B3;
          h = (h ^ record_hash[a][r]) * 64'h100_0000_01B3;
        end
        h = (h ^ overruns[a] ^ (longint'(invalid_records[a]) << 16) ^ (longint'(error_count[a]) << 32)) * 64'h100_0000_01B3;
        for (int l = 0; l < 4; l++) h = (h ^ error_register[a][l]) * 64'h100_0000_01B3;
        h = (h ^ {integrator[a], step[a]}) * 64'h100_0000_01B3;
        h = (h ^ {phase[a], 7'd0, bias_state[a], gain[a][23:0]}) * 64'h100_0000_01B3;
        foreach (words[a][i]) h = (h ^ (words[a][i].bias + 2 * words[a][i].ramp + 4 * (words[a][i].level + 1) + 16 * words[a][i].restart + 32)) * 64'h100_0000_01B3;
        foreach (errors[a][i]) h = (h ^ errors[a][i].errors[0] ^ (longint'(errors[a][i].errors[1]) << 32)) * 64'h100_0000_01B3;
        foreach (errors[a][i]) h = (h ^ errors[a][i].errors[2] ^ (longint'(errors[a][i].errors[3]) << 32)) * 64'h100_0000_01B3;
        foreach (steps[a][i]) h = (h ^ steps[a][i]) * 64'h100_0000_01B3;
        h = (h ^ rate_resync[a]) * 64'h100_0000_01B3;
      end
      foreach (selects[i]) h = (h ^ (selects[i] + 16)) * 64'h100_0000_01B3;
      foreach (events[i]) h = (h ^ (events[i].kind + 32 * events[i].apply_now + 64 * events[i].address) ^ events[i].data) * 64'h100_0000_01B3;
      return h;
    endfunction

  endclass

  typedef struct {
    int     axis;
    int     value;
    real    t;
    longint cycle;
  } dac_observation_t;

  typedef struct {
    int  value;
    real t;
  } select_observation_t;

  typedef struct {
    int     axis;
    int     count;
    longint sum;
    real    start_ns;
    real    t;
  } rate_observation_t;

  typedef class fog_model;
  fog_model scoreboard;

  // the scoreboard: every reading of the chip still consistent with its pads
  class fog_model;

    real                 cycle_ns;
    fog_world            worlds [$];
    sample_t             samples [$];
    dac_observation_t    dac_queue [$];
    select_observation_t select_queue [$];
    rate_observation_t   rate_queue [$];
    string               failure;
    int                  world_peak;
    bit                  trace;
    bit                  disabled;

    // register shadow for the configuration
    bit [31:0] shadow [128];

    function new(real cycle);
      fog_world w = new(cycle);
      cycle_ns = cycle;
      failure = "";
      world_peak = 1;
      trace = $test$plusargs("trace");
      fog_world::trace_loop = trace;
      disabled = $test$plusargs("no_model");
      worlds.push_back(w);
      reset_registers();
    endfunction

    function void reset_registers();
      for (int i = 0; i < 128; i++) shadow[i] = 0;
      shadow[8'h05] = 8;
      for (int a = 0; a < AXES; a++) begin
        int base = 32 * (a + 1);
        shadow[base + 8'h00] = 32'h0001_0040;
        shadow[base + 8'h01] = 1;
        shadow[base + 8'h02] = 1;
        shadow[base + 8'h05] = 32'h4000_0000;
        shadow[base + 8'h09] = 32'h40_0000;
        shadow[base + 8'h0B] = 4;
        shadow[base + 8'h0C] = 1;
      end
    endfunction

    // a core-domain reset: one fresh world, deliveries start inside the given window
    function void chip_reset(real t_lo, real t_hi);
      fog_world w = new(cycle_ns);
      worlds.delete();
      for (int depth = 2; depth <= 4; depth += 2) begin
        fog_world other = new(cycle_ns);
        other.hold_depth = depth;
        other.now_ns = t_lo;
        worlds.push_back(other);
      end
      samples.delete();
      dac_queue.delete();
      select_queue.delete();
      rate_queue.delete();
      w.now_ns = t_lo;
      worlds.push_back(w);
      reset_registers();
    endfunction

    function void add_event(event_kind_t kind, int address, longint data, real t_lo, real t_hi);
      model_event_t e;
      e.kind = kind;
      e.address = address;
      e.data = data;
      e.t_lo = t_lo;
      e.t_hi = t_hi;
      e.done = 0;
      e.apply_now = 0;
      e.at_delivery = 0;
      foreach (worlds[i]) worlds[i].events.push_back(e);
    endfunction

    // an event that takes effect at a time in [t_lo, t_hi] in the core, as a window on the feed times of samples
    function void add_core_event(event_kind_t kind, int address, longint data, real t_lo, real t_hi);
      add_event(kind, address, data, t_lo - SAMPLE_LATENCY_MAX, t_hi - SAMPLE_LATENCY_MIN);
    endfunction

    // delivery times and record ends of the next samples fed from first_feed_ns on, one word every word_ns
    // Every reading must agree, or the bench cannot time an event against one sample.
    function bit plan_deliveries(real first_feed_ns, real word_ns, int count, output real delivery [$], output bit first [$], output int end_axis [$]);
      delivery.delete();
      first.delete();
      end_axis.delete();
      foreach (worlds[i]) begin
        fog_world w = worlds[i].clone();
        fog_world spawn [$];
        w.planning = 1;
        w.planned_delivery.delete();
        w.planned_first.delete();
        w.planned_end_axis.delete();
        for (int k = 0; k < count; k++) begin
          sample_t s;
          s.value = 2048;
          s.overrange = 0;
          s.feed_ns = first_feed_ns + word_ns * (k / 2);
          s.pause_tail = 0;
          s.held = 0;
          w.take_sample(s, spawn);
          spawn.delete();
        end
        if (i == 0) begin
          delivery = w.planned_delivery;
          first = w.planned_first;
          end_axis = w.planned_end_axis;
        end else begin
          if (w.planned_delivery.size() != delivery.size()) return 0;
          foreach (delivery[k]) if (w.planned_delivery[k] != delivery[k] || w.planned_end_axis[k] != end_axis[k]) return 0;
        end
      end
      return 1;
    endfunction

    function void add_sample(int value, bit overrange, real feed_ns);
      sample_t s;
      s.value = value;
      s.overrange = overrange;
      s.feed_ns = feed_ns;
      s.pause_tail = 0;
      s.held = 0;
      samples.push_back(s);
    endfunction

    // the ADC clock stopped after the last sample written
    function void adc_paused();
      int last = samples.size() - 1;
      for (int i = 0; i < 4 && last - i >= 0; i++) samples[last - i].pause_tail = i + 1;
    endfunction

    function void check_worlds(string context_text, fog_world dead[$]);
      if (worlds.size() == 0 && failure == "") begin
        failure = dead.size() > 0 ? {context_text, ": ", dead[0].why} : {context_text, ": no model state left"};
      end
      if (worlds.size() > WORLD_LIMIT && failure == "") failure = $sformatf("%s: model ambiguity grew past %0d states", context_text, WORLD_LIMIT);
      if (worlds.size() > world_peak) world_peak = worlds.size();
    endfunction

    function void run_spawn(ref fog_world spawn[$], input sample_t s, input bit is_sample, input real t);
      while (spawn.size() > 0) begin
        fog_world w = spawn.pop_front();
        fog_world more [$];
        if (is_sample) w.take_sample(s, more);
        else w.tick(t, more);
        worlds.push_back(w);
        foreach (more[i]) spawn.push_back(more[i]);
        if (worlds.size() > WORLD_LIMIT) return;
      end
    endfunction

    function void dedupe();
      bit seen [longint];
      fog_world kept [$];
      if (worlds.size() < 2) return;
      foreach (worlds[i]) begin
        longint h = worlds[i].signature();
        if (!seen.exists(h)) begin
          seen[h] = 1;
          kept.push_back(worlds[i]);
        end
      end
      worlds = kept;
    endfunction

    // advance the model to now - MODEL_LAG and judge what the pads have shown up to then
    function void service(real now);
      real horizon = now - MODEL_LAG;
      fog_world dead [$];
      int stepped = 0;
      if (failure != "") return;
      if (disabled) begin
        samples.delete();
        dac_queue.delete();
        select_queue.delete();
        rate_queue.delete();
        return;
      end
      while (samples.size() > 0 && samples[0].feed_ns <= horizon) begin
        sample_t s = samples.pop_front();
        int count = worlds.size();
        fog_world spawn [$];
        for (int i = 0; i < count; i++) worlds[i].take_sample(s, spawn);
        run_spawn(spawn, s, 1, 0);
        check_worlds("model", dead);
        if (failure != "") return;
        stepped++;
        if (worlds.size() > 1 && stepped % 16 == 0) dedupe();
      end
      begin
        int count = worlds.size();
        fog_world spawn [$];
        sample_t none;
        for (int i = 0; i < count; i++) worlds[i].tick(horizon, spawn);
        run_spawn(spawn, none, 0, horizon);
      end
      dedupe();
      check_worlds("model", dead);
      if (failure != "") return;

      while (select_queue.size() > 0 && select_queue[0].t <= horizon + OBSERVATION_LATENCY_MIN) begin
        select_observation_t o = select_queue.pop_front();
        fog_world kept [$];
        foreach (worlds[i]) begin
          if (worlds[i].consume_select(o.value)) kept.push_back(worlds[i]);
          else dead.push_back(worlds[i]);
        end
        worlds = kept;
        check_worlds($sformatf("slot_select at %0.1f ns", o.t), dead);
        if (failure != "") return;
      end

      while (dac_queue.size() > 0 && dac_queue[0].t <= horizon + OBSERVATION_LATENCY_MIN) begin
        dac_observation_t o = dac_queue.pop_front();
        fog_world kept [$];
        fog_world spawn [$];
        if (trace) $display("%0.1f ns: model takes DAC word %0d 0x%04h seen at %0.1f ns, %0d states, first delivered %0d words %0d ph %0d slot %0d/%0d accepting %0d%0d%0d ready %0d%0d%0d records %0d%0d %0d%0d %0d%0d",
                            now, o.axis, o.value, o.t,
                            worlds.size(), worlds[0].delivered, worlds[0].words[o.axis].size(), worlds[0].ph[o.axis], worlds[0].slot_state, worlds[0].slot_axis,
                            worlds[0].accepting[0], worlds[0].accepting[1], worlds[0].accepting[2], worlds[0].ready[0], worlds[0].ready[1], worlds[0].ready[2],
                            worlds[0].record_state[0][0], worlds[0].record_state[0][1], worlds[0].record_state[1][0], worlds[0].record_state[1][1],
                            worlds[0].record_state[2][0], worlds[0].record_state[2][1]);
        if (trace) foreach (worlds[0].words[o.axis][k]) $display("   request bias %0d ramp %0d fed %0.1f", worlds[0].words[o.axis][k].bias, worlds[0].words[o.axis][k].ramp, worlds[0].words[o.axis][k].feed_ns);
        foreach (worlds[i]) begin
          if (worlds[i].consume_word(o.axis, o.value, o.t, o.cycle, spawn)) kept.push_back(worlds[i]);
          else if (worlds[i].breach != "") dead.push_front(worlds[i]);
          else dead.push_back(worlds[i]);
        end
        foreach (spawn[i]) kept.push_back(spawn[i]);
        worlds = kept;
        if (spawn.size() > 0) dedupe();
        check_worlds($sformatf("DAC word at %0.1f ns", o.t), dead);
        if (failure != "") return;
      end

      while (rate_queue.size() > 0 && rate_queue[0].t <= horizon + OBSERVATION_LATENCY_MIN) begin
        rate_observation_t o = rate_queue.pop_front();
        fog_world kept [$];
        if (trace) $display("%0.1f ns: rate packet axis %0d count %0d sum %0d", now, o.axis, o.count, o.sum);
        foreach (worlds[i]) begin
          if (worlds[i].consume_rate(o.axis, o.count, o.sum, o.start_ns)) kept.push_back(worlds[i]);
          else dead.push_back(worlds[i]);
        end
        worlds = kept;
        check_worlds($sformatf("rate packet at %0.1f ns", o.t), dead);
        if (failure != "") return;
      end
    endfunction

    function bit idle();
      if (samples.size() > 0 || dac_queue.size() > 0) return 0;
      foreach (worlds[i]) if (!worlds[i].idle()) return 0;
      return 1;
    endfunction

    // the chip quiet: readings that still wait for an update go if another reading waits for none
    function int drop_waiting();
      fog_world kept [$];
      int dropped;
      if (samples.size() > 0 || dac_queue.size() > 0) return 0;
      foreach (worlds[i]) if (worlds[i].idle()) kept.push_back(worlds[i]);
      if (kept.size() == 0 || kept.size() == worlds.size()) return 0;
      dropped = worlds.size() - kept.size();
      worlds = kept;
      return dropped;
    endfunction

    function string pending_text();
      if (worlds.size() == 0) return "no model state";
      return $sformatf("%0d/%0d/%0d word requests and %0d/%0d/%0d error updates not seen at the DAC",
                       worlds[0].words[0].size(), worlds[0].words[1].size(), worlds[0].words[2].size(),
                       worlds[0].errors[0].size(), worlds[0].errors[1].size(), worlds[0].errors[2].size());
    endfunction

    function void host_reset_seen(real write_end_ns);
      foreach (worlds[i]) begin
        for (int a = 0; a < AXES; a++) begin
          if (!worlds[i].rate_resync[a]) worlds[i].resync_after_ns[a] = write_end_ns;
          worlds[i].last_reset_ns[a] = write_end_ns;
          worlds[i].rate_resync[a] = 1;
        end
      end
    endfunction

    // configuration writes: the status the interface gives, and the shadow and model updates of a write that is done
    function bit [7:0] write_status(int address, bit [31:0] data);
      int a;
      int reg_offset;
      int s;
      if (address == 8'h01 || address == 8'h02 || address == 8'h05) return 8'h00;
      if (address < 8'h20 || address > 8'h7F) return 8'h01;
      a = address / 32 - 1;
      reg_offset = address % 32;
      s = int'(shadow[32 * (a + 1)][10:0]) * int'(shadow[32 * (a + 1)][20:16]);
      case (reg_offset)
        8'h00: begin
          int n = data[10:0];
          int w = data[20:16];
          if (n % 2 != 0 || n < 2 || n > 1024 || w < 1 || w > 16 || n * w < 64) return 8'h01;
          if (int'(shadow[32 * (a + 1) + 4]) >= n * w / 2) return 8'h01;
          return 8'h00;
        end
        8'h01: return (data[9:0] >= 1 && data[9:0] <= 1023) ? 8'h00 : 8'h01;
        8'h02: return data[7:0] >= 1 ? 8'h00 : 8'h01;
        8'h03: return int'(data[13:0]) < s ? 8'h00 : 8'h01;
        8'h04: return int'(data[13:0]) < s / 2 ? 8'h00 : 8'h01;
        8'h09: return data[23:0] <= 24'h7F_FFFF ? 8'h00 : 8'h01;
        8'h0C: return data[15:0] >= 1 ? 8'h00 : 8'h01;
        8'h05, 8'h06, 8'h07, 8'h08, 8'h0A, 8'h0B: return 8'h00;
        default: return (reg_offset >= 8'h0E && reg_offset <= 8'h15) ? 8'h00 : 8'h01;
      endcase
    endfunction

    function bit [31:0] field_mask(int address);
      int reg_offset = address % 32;
      if (address == 8'h01) return 32'h7;
      if (address == 8'h05) return 32'h3F;
      if (address < 8'h20) return 32'h0;
      case (reg_offset)
        8'h00: return 32'h001F_07FF;
        8'h01: return 32'h3FF;
        8'h02: return 32'hFF;
        8'h03, 8'h04: return 32'h3FFF;
        8'h05, 8'h06, 8'h07, 8'h08: return 32'hFFFF_FFFF;
        8'h09: return 32'hFF_FFFF;
        8'h0A: return 32'hF_FFFF;
        8'h0B: return 32'hF;
        8'h0C: return 32'hFFFF;
        default: return (reg_offset >= 8'h0E && reg_offset <= 8'h15) ? 32'h00FF_03FF : 32'h0;
      endcase
    endfunction

    // a write that is done, executed in the core in [t_lo, t_hi]
    function void write_done(int address, bit [31:0] data, real t_lo, real t_hi);
      bit [31:0] value = data & field_mask(address);
      if (address == 8'h02) return;
      shadow[address] = value;
      add_core_event(EV_CONFIG, address, value, t_lo, t_hi);
    endfunction

    function bit is_config_register(int address);
      int reg_offset = address % 32;
      if (address == 8'h01 || address == 8'h05) return 1;
      if (address < 8'h20 || address > 8'h7F) return 0;
      return reg_offset <= 8'h0C && reg_offset != 8'h09 || (reg_offset >= 8'h0E && reg_offset <= 8'h15);
    endfunction

    // state registers of the model, judged only while the chip is quiet
    function bit state_register(int address, output bit [31:0] value, input fog_world w);
      int a;
      int reg_offset;
      value = 0;
      case (address)
        8'h08: begin
          value = w.delivered[31:0];
          return 1;
        end
        8'h09: begin
          value = w.overrange_count[31:0];
          return 1;
        end
        default: ;
      endcase
      if (address < 8'h20 || address > 8'h7F) return 0;
      a = address / 32 - 1;
      reg_offset = address % 32;
      case (reg_offset)
        8'h09: value = w.gain[a];
        8'h0D: value = w.overruns[a];
        8'h16, 8'h17, 8'h18, 8'h19: value = w.error_register[a][reg_offset - 8'h16];
        8'h1B: value = w.error_count[a];
        8'h1C: value = w.integrator[a];
        8'h1D: value = w.step[a];
        8'h1E: value = w.phase[a];
        8'h1F: value = w.invalid_records[a] & 16'hFFFF;
        default: return 0;
      endcase
      return 1;
    endfunction

    // judge a read of model state; worlds that disagree are dropped
    function bit check_state(int address, bit [31:0] observed, output string message);
      fog_world kept [$];
      bit [31:0] first_expected = 0;
      bit [31:0] expected;
      bit judged = 0;
      message = "";
      foreach (worlds[i]) begin
        if (!state_register(address, expected, worlds[i])) return 1;
        if (!judged) first_expected = expected;
        judged = 1;
        if (expected == observed) kept.push_back(worlds[i]);
      end
      if (kept.size() == 0) begin
        message = $sformatf("register 0x%02h reads 0x%08h, the model expects 0x%08h", address, observed, first_expected);
        if (!$test$plusargs("debug_reads")) failure = message;
        return 0;
      end
      worlds = kept;
      return 1;
    endfunction

    function bit [2:0] ready_mask();
      bit [2:0] mask = 0;
      if (worlds.size() == 0) return 0;
      for (int a = 0; a < AXES; a++) mask[a] = worlds[0].ready[a];
      return mask;
    endfunction

    function bit latency_of(int axis, int count, output longint cycle);
      cycle = 0;
      if (worlds.size() == 0) return 0;
      foreach (worlds[0].latency_log[i]) begin
        if (worlds[0].latency_log[i].axis == axis && worlds[0].latency_log[i].count == count) begin
          cycle = worlds[0].latency_log[i].cycle;
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
