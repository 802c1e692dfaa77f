module slot_sequencer
  import fog_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sample_valid,
  input  logic [11:0]                 sample_data,
  input  logic                        stream_break,
  input  logic [AXES-1:0]             axis_enable,
  input  logic [5:0]                  settle,
  input  logic [AXES-1:0][10:0]       bin_count,
  input  logic [AXES-1:0][4:0]        bin_width,
  input  logic [AXES-1:0][7:0]        slot_periods,
  input  logic [AXES-1:0][13:0]       offset,
  input  logic [AXES-1:0][13:0]       ramp_offset,
  input  logic [AXES-1:0]             axis_restart,
  input  logic [AXES-1:0]             axis_ready,
  input  logic                        accept_hold,
  output logic [1:0]                  slot_select,
  output logic                        tag_valid,
  output logic [1:0]                  tag_axis,
  output logic [9:0]                  tag_bin,
  output logic [11:0]                 tag_sample,
  output logic                        tag_period_end,
  output logic [AXES-1:0]             word_request,
  output logic [AXES-1:0]             word_bias,
  output logic [AXES-1:0]             word_ramp,
  output logic [AXES-1:0]             word_restart
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SEEK   = 2'd1;
  localparam logic [1:0] SETTLE = 2'd2;
  localparam logic [1:0] SLOT   = 2'd3;

  // phase targets, one axis per cycle
  logic [1:0]            target_axis;
  logic [AXES-1:0][14:0] period;
  logic [AXES-1:0][13:0] switch_target;
  logic [AXES-1:0][13:0] ramp_half_target;
  logic [AXES-1:0][13:0] offset_seen;
  logic [AXES-1:0]       offset_moved;
  logic                  settle_zero;

  // index 3 never occurs, padded so that every index is defined
  logic [3:0][10:0]      bins_by_axis;
  logic [3:0][4:0]       width_by_axis;
  logic [3:0][13:0]      offset_by_axis;
  logic [3:0][13:0]      ramp_by_axis;
  logic [3:0][14:0]      period_by_axis;

  assign bins_by_axis = {11'd0, bin_count};
  assign width_by_axis = {5'd0, bin_width};
  assign offset_by_axis = {14'd0, offset};
  assign ramp_by_axis = {14'd0, ramp_offset};
  assign period_by_axis = {15'd0, period};

  // the configuration of one axis is registered here first, because it comes from the far side of the core
  logic [1:0]  target_read_axis;
  logic [10:0] target_bins;
  logic [4:0]  target_width;
  logic [13:0] target_offset;
  logic [13:0] target_ramp;
  logic [14:0] target_period;
  logic [5:0]  target_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_axis <= '0;
      target_read_axis <= '0;
      target_bins <= 11'd64;
      target_width <= 5'd1;
      target_offset <= '0;
      target_ramp <= '0;
      target_period <= 15'd64;
      target_settle <= 6'd8;
    end else begin
      target_axis <= (target_axis == 2'd2) ? 2'd0 : target_axis + 1'b1;
      target_read_axis <= target_axis;
      target_bins <= bins_by_axis[target_axis];
      target_width <= width_by_axis[target_axis];
      target_offset <= offset_by_axis[target_axis];
      target_ramp <= ramp_by_axis[target_axis];
      target_period <= period_by_axis[target_axis];
      target_settle <= settle;
    end
  end

  // reset values follow the register defaults (N = 64, W = 1, SETTLE = 8), so the first samples after reset see settled targets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= {AXES{15'd64}};
      switch_target <= {AXES{14'd56}};
      ramp_half_target <= {AXES{14'd32}};
      offset_seen <= '0;
      settle_zero <= 1'b0;
    end else begin
      period[target_read_axis] <= 15'(target_bins * target_width);
      if ({1'b0, target_offset} >= {9'd0, target_settle}) begin
        switch_target[target_read_axis] <= target_offset - 14'(target_settle);
      end else begin
        switch_target[target_read_axis] <= 14'({1'b0, target_offset} + target_period - {9'd0, target_settle});
      end
      ramp_half_target[target_read_axis] <= target_ramp + target_period[14:1];
      offset_seen <= offset;
      settle_zero <= (settle == 6'd0);
    end
  end

  for (genvar a = 0; a < AXES; a++) begin : g_offset_moved
    assign offset_moved[a] = (offset[a] != offset_seen[a]);
  end

  // stage 0: sample and events in delivery order
  logic                  in_valid;
  logic [11:0]           in_data;
  logic                  in_break;
  logic [AXES-1:0]       in_restart;
  logic [AXES-1:0]       in_enable;
  logic [AXES-1:0]       in_ready;
  logic                  in_hold;

  // an event without a sample in its cycle is kept for the next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_break <= 1'b0;
      in_restart <= '0;
      in_enable <= '0;
      in_ready <= '0;
      in_hold <= 1'b0;
    end else begin
      in_valid <= sample_valid;
      in_data <= sample_data;
      in_break <= stream_break || (in_break && !in_valid);
      in_restart <= axis_restart | (in_valid ? '0 : in_restart);
      in_enable <= axis_enable;
      in_ready <= axis_ready;
      in_hold <= accept_hold;
    end
  end

  // stage 1: phase counters and comparisons
  logic [AXES-1:0][13:0] phase;
  logic [AXES-1:0][13:0] phase_now;
  logic [AXES-1:0][14:0] phase_plus;
  logic [AXES-1:0]       phase_wrap;
  logic [AXES-1:0][13:0] phase_next;
  logic [AXES-1:0][14:0] period_last;
  logic [AXES-1:0][13:0] offset_last;
  logic [AXES-1:0]       next_at_offset;
  logic [AXES-1:0]       moved_pending;

  logic                  mid_valid;
  logic [11:0]           mid_data;
  logic                  mid_break;
  logic [AXES-1:0]       mid_restart;
  logic [AXES-1:0]       mid_moved;
  logic [AXES-1:0]       mid_enable;
  logic [AXES-1:0]       mid_ready;
  logic                  mid_hold;
  logic [AXES-1:0]       mid_start;
  logic [AXES-1:0]       mid_end;
  logic [AXES-1:0]       mid_switch;

  // q = 0 where ph equals OFFSET, and the period ends where the next ph does
  for (genvar a = 0; a < AXES; a++) begin : g_phase
    assign phase_now[a] = in_restart[a] ? 14'd0 : phase[a];
    assign phase_plus[a] = {1'b0, phase_now[a]} + 1'b1;
    assign phase_next[a] = phase_wrap[a] ? 14'd0 : phase_plus[a][13:0];

    // compared against the target less one, so no increment lies before the compares
    assign period_last[a] = period[a] - 15'd1;
    assign offset_last[a] = offset[a] - 14'd1;
    assign phase_wrap[a] = ({1'b0, phase_now[a]} == period_last[a]);
    assign next_at_offset[a] = phase_wrap[a] ? (offset[a] == 14'd0) : (phase_now[a] == offset_last[a]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      word_bias <= '0;
      word_ramp <= '0;
      word_restart <= '0;
      mid_start <= '0;
      mid_end <= '0;
      mid_switch <= '0;
    end else begin
      for (int a = 0; a < AXES; a++) begin
        if (in_valid) begin
          phase[a] <= phase_next[a];
        end
        word_bias[a] <= in_valid && (phase_now[a] == 14'd0 || phase_now[a] == period[a][14:1]);
        word_ramp[a] <= in_valid && (phase_now[a] == ramp_offset[a] || phase_now[a] == ramp_half_target[a]);
        word_restart[a] <= in_valid && in_restart[a];
        mid_start[a] <= (phase_now[a] == offset[a]);
        mid_end[a] <= next_at_offset[a];
        mid_switch[a] <= (phase_now[a] == switch_target[a]);
      end
    end
  end

  assign word_request = word_bias | word_ramp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_data <= '0;
      mid_break <= 1'b0;
      mid_restart <= '0;
      mid_moved <= '0;
      moved_pending <= '0;
      mid_enable <= '0;
      mid_ready <= '0;
      mid_hold <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_data <= in_data;
      mid_break <= in_valid && in_break;
      mid_restart <= in_valid ? in_restart : '0;
      mid_moved <= in_valid ? (moved_pending | offset_moved) : '0;
      moved_pending <= in_valid ? '0 : (moved_pending | offset_moved);
      mid_enable <= in_enable;
      mid_ready <= in_ready;
      mid_hold <= in_hold;
    end
  end

  // stage 2: slot schedule, acceptance and bins
  logic [1:0]            state;
  logic [1:0]            state_axis;
  logic [7:0]            slot_count;
  logic [AXES-1:0]       accepting;
  logic [AXES-1:0]       skip;
  logic [AXES-1:0][9:0]  bin;
  logic [AXES-1:0][3:0]  bin_step;

  function automatic logic [1:0] next_enabled(input logic [1:0] current, input logic [AXES-1:0] enable);
    logic [1:0] result;
    result = current;
    case (current)
      2'd0: result = enable[1] ? 2'd1 : (enable[2] ? 2'd2 : 2'd0);
      2'd1: result = enable[2] ? 2'd2 : (enable[0] ? 2'd0 : 2'd1);
      default: result = enable[0] ? 2'd0 : (enable[1] ? 2'd1 : 2'd2);
    endcase
    return result;
  endfunction

  logic                  any_enabled;
  logic [1:0]            lowest_enabled;
  logic [1:0]            adjusted_state;
  logic [1:0]            adjusted_axis;
  logic                  in_slot;
  logic                  slot_start;
  logic [1:0]            following_state;
  logic [1:0]            following_axis;
  logic [7:0]            count_base;
  logic [7:0]            count_plus;
  logic [7:0]            following_count;
  logic                  period_done;
  logic                  slot_done;
  logic                  select_change;
  logic [AXES-1:0]       skip_now;
  logic [AXES-1:0]       accept_now;
  logic [AXES-1:0][9:0]  bin_now;
  logic [AXES-1:0][3:0]  step_now;

  logic [3:0]            enable_by_axis;
  logic [3:0]            restart_by_axis;
  logic [3:0]            switch_by_axis;
  logic [3:0]            start_by_axis;
  logic [3:0]            end_by_axis;
  logic [3:0]            accept_by_axis;
  logic [AXES-1:0]       single_period;
  logic [AXES-1:0]       last_period;
  logic [3:0]            single_by_axis;
  logic [3:0]            last_by_axis;
  logic [3:0][9:0]       bin_by_axis;

  assign enable_by_axis = {1'b0, mid_enable};
  assign restart_by_axis = {1'b0, mid_restart};
  assign switch_by_axis = {1'b0, mid_switch};
  assign start_by_axis = {1'b0, mid_start};
  assign end_by_axis = {1'b0, mid_end};
  assign accept_by_axis = {1'b0, accept_now};
  assign single_by_axis = {1'b0, single_period};
  assign last_by_axis = {1'b0, last_period};
  assign bin_by_axis = {10'd0, bin_now};
  assign any_enabled = |mid_enable;
  assign lowest_enabled = next_enabled(2'd2, mid_enable);

  // period counts compared per axis, outside the state loop
  // SLOT_PERIODS can be lowered below the count of the running slot, which then ends with the period in progress.
  for (genvar a = 0; a < AXES; a++) begin : g_slot_compare
    assign single_period[a] = (slot_periods[a] == 8'd1);
    assign last_period[a] = ({1'b0, slot_count} + 9'd1 >= {1'b0, slot_periods[a]});
  end

  // target disabled or restarted
  always_comb begin
    adjusted_state = state;
    adjusted_axis = state_axis;
    case (state)
      IDLE: begin
        if (any_enabled) begin
          adjusted_state = SEEK;
          adjusted_axis = lowest_enabled;
        end
      end
      SLOT: begin
        if (!enable_by_axis[state_axis] || restart_by_axis[state_axis]) begin
          adjusted_state = any_enabled ? SEEK : IDLE;
          adjusted_axis = next_enabled(state_axis, mid_enable);
        end
      end
      default: begin
        if (!enable_by_axis[state_axis]) begin
          adjusted_state = any_enabled ? SEEK : IDLE;
          adjusted_axis = next_enabled(state_axis, mid_enable);
        end
      end
    endcase
  end

  // this sample
  always_comb begin
    in_slot = 1'b0;
    slot_start = 1'b0;
    select_change = 1'b0;
    following_state = adjusted_state;
    following_axis = adjusted_axis;
    case (adjusted_state)
      SEEK: begin
        if (switch_by_axis[adjusted_axis]) begin
          select_change = 1'b1;
          if (settle_zero) begin
            in_slot = 1'b1;
            slot_start = 1'b1;
          end else begin
            following_state = SETTLE;
          end
        end
      end
      SETTLE: begin
        if (start_by_axis[adjusted_axis]) begin
          in_slot = 1'b1;
          slot_start = 1'b1;
        end
      end
      SLOT: begin
        in_slot = 1'b1;
      end
      default: begin
      end
    endcase

    count_base = slot_start ? 8'd0 : slot_count;
    period_done = in_slot && end_by_axis[adjusted_axis];
    count_plus = count_base + 1'b1;
    slot_done = period_done && (slot_start ? single_by_axis[adjusted_axis] : last_by_axis[adjusted_axis]);
    following_count = period_done ? count_plus : count_base;
    if (in_slot) begin
      following_state = slot_done ? SEEK : SLOT;
      following_axis = slot_done ? next_enabled(adjusted_axis, mid_enable) : adjusted_axis;
    end
  end

  // acceptance starts only at a period start
  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      skip_now[a] = mid_break || skip[a];
      accept_now[a] = 1'b0;
      if (in_slot && adjusted_axis == 2'(a)) begin
        if (mid_start[a]) begin
          accept_now[a] = mid_ready[a] && !mid_hold && !skip_now[a];
        end else begin
          accept_now[a] = accepting[a] && !mid_break && !mid_moved[a] && mid_ready[a] && !mid_hold;
        end
      end
      bin_now[a] = mid_start[a] ? 10'd0 : bin[a];
      step_now[a] = mid_start[a] ? 4'd0 : bin_step[a];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      state_axis <= '0;
      slot_count <= '0;
      slot_select <= '0;
      accepting <= '0;
      skip <= '0;
      bin <= '0;
      bin_step <= '0;
    end else if (mid_valid) begin
      state <= following_state;
      state_axis <= following_axis;
      slot_count <= following_count;
      if (select_change) begin
        slot_select <= adjusted_axis;
      end
      accepting <= accept_now;
      for (int a = 0; a < AXES; a++) begin
        skip[a] <= skip_now[a] && !mid_start[a];
        if ({1'b0, step_now[a]} + 1'b1 == bin_width[a]) begin
          bin_step[a] <= '0;
          bin[a] <= bin_now[a] + 1'b1;
        end else begin
          bin_step[a] <= step_now[a] + 1'b1;
          bin[a] <= bin_now[a];
        end
      end
    end
  end

  // stage 3: tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_axis <= '0;
      tag_bin <= '0;
      tag_sample <= '0;
      tag_period_end <= 1'b0;
    end else begin
      tag_valid <= mid_valid && accept_by_axis[adjusted_axis];
      tag_axis <= adjusted_axis;
      tag_bin <= bin_by_axis[adjusted_axis];
      tag_sample <= mid_data;
      tag_period_end <= mid_valid && accept_by_axis[adjusted_axis] && end_by_axis[adjusted_axis];
    end
  end

endmodule
