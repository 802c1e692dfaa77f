module demodulator
  import fog_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,
  input  logic [AXES-1:0]                     record_ready,
  output logic                                grant_valid,
  output logic [1:0]                          grant_axis,
  input  logic                                readout_valid,
  input  logic [1:0]                          readout_axis,
  input  logic [8:0]                          readout_index,
  input  logic [31:0]                         readout_even,
  input  logic [31:0]                         readout_odd,
  input  logic                                readout_last,
  input  logic [9:0]                          readout_periods,
  input  logic [AXES-1:0]                     axis_restart,
  input  logic [AXES-1:0][SEGMENTS-1:0][23:0] segments,
  input  logic [AXES-1:0][19:0]               shift,
  output logic                                error_valid,
  output logic [1:0]                          error_axis,
  output logic [LANES-1:0][23:0]              error_value
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SCALE
  } state_t;

  localparam int DIVIDE_STEPS = 17;
  localparam int FINISH_STEP = 4 * LANES + 3;

  function automatic logic [23:0] saturate24(input logic [48:0] value);
    if (value[48] && !(&value[47:23])) begin
      return 24'h800000;
    end
    if (!value[48] && (|value[47:23])) begin
      return 24'h7FFFFF;
    end
    return value[23:0];
  endfunction

  state_t state;
  logic [1:0]       serve_axis;
  logic [AXES-1:0]  serve_select;
  logic [1:0]       last_served;
  logic [AXES-1:0]  restart_delayed;
  logic             restart_hit;

  // axis 3 never occurs and reads axis 2
  logic [SEGMENTS-1:0][23:0] serve_segments;
  logic [19:0]               serve_shift;

  assign serve_segments = serve_axis[1] ? segments[2] : (serve_axis[0] ? segments[1] : segments[0]);
  assign serve_shift = serve_axis[1] ? shift[2] : (serve_axis[0] ? shift[1] : shift[0]);
  assign restart_hit = |(axis_restart & serve_select);

  // Datapath clocks, open from the grant to the end of scaling and for the two partial product loads that
  // follow the last scaling step, so registers behind them that load in every cycle load only then. The
  // lanes and their inputs take one gate and the scaling the other, because they are placed apart.
  logic partial_load;
  logic product_load;
  logic active;
  logic read_clk;
  logic scale_clk;

  assign active = state != IDLE || partial_load || product_load;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (scale_clk)
  );

  // round-robin grant
  logic [AXES-1:0] candidates;
  logic [1:0]      grant_next;

  // a restart also masks the next cycle, so a record_ready that falls one cycle late is not granted
  assign candidates = record_ready & ~axis_restart & ~restart_delayed;

  always_comb begin
    grant_next = '0;
    for (int offset = AXES; offset >= 1; offset--) begin
      for (int axis = 0; axis < AXES; axis++) begin
        if (candidates[axis] && axis == (int'(last_served) + offset) % AXES) begin
          grant_next = 2'(axis);
        end
      end
    end
  end

  // readout words of the served axis
  logic accept;
  logic first_word;

  assign accept = state == READ && readout_valid && readout_axis == serve_axis && !restart_hit;

  // input registers
  logic        word_valid;
  logic        word_last;
  logic [8:0]  word_index;
  logic [31:0] word_even;
  logic [31:0] word_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= accept;
      word_last <= accept && readout_last;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_even <= '0;
      word_odd <= '0;
    end else begin
      word_even <= readout_even;
      word_odd <= readout_odd;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else begin
      word_index <= readout_index;
    end
  end

  // segment table of the served axis, one cycle behind like the words
  logic [SEGMENTS-1:1][9:0] table_start;
  logic [SEGMENTS-1:0][7:0] table_weights;

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_start <= '0;
      table_weights <= '0;
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        table_weights[segment] <= serve_segments[segment][23:16];
      end
      for (int segment = 1; segment < SEGMENTS; segment++) begin
        table_start[segment] <= serve_segments[segment][9:0];
      end
    end
  end

  function automatic logic [2*LANES-1:0] bin_weights(input logic [SEGMENTS-1:1][9:0] starts, input logic [SEGMENTS-1:0][7:0] codes, input logic [9:0] bin);
    logic [2*LANES-1:0] weights;
    weights = codes[0];
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      if (starts[segment] <= bin) begin
        weights = codes[segment];
      end
    end
    return weights;
  endfunction

  // weight lookup, one control copy per lane segment (select, negate), all 0 without a word
  logic                       lookup_last;
  logic                       lane_last;
  logic                       sum_last;
  logic [2*LANES-1:0]         code_even;
  logic [2*LANES-1:0]         code_odd;
  logic [LANES-1:0][2:0][1:0] weight_even;
  logic [LANES-1:0][2:0][1:0] weight_odd;
  logic [31:0]                bin_even;
  logic [31:0]                bin_odd;

  assign code_even = bin_weights(table_start, table_weights, {word_index, 1'b0});
  assign code_odd = bin_weights(table_start, table_weights, {word_index, 1'b1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_last <= 1'b0;
      lane_last <= 1'b0;
      sum_last <= 1'b0;
      weight_even <= '0;
      weight_odd <= '0;
    end else begin
      lookup_last <= word_last;
      // the idle cycle after a restart drops the flag, so it cannot end the next record
      lane_last <= lookup_last && state == READ;
      sum_last <= lane_last && state == READ;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int segment = 0; segment < 3; segment++) begin
          weight_even[lane][segment][0] <= word_valid && code_even[2*lane];
          weight_even[lane][segment][1] <= word_valid && code_even[2*lane] && code_even[2*lane+1];
          weight_odd[lane][segment][0] <= word_valid && code_odd[2*lane];
          weight_odd[lane][segment][1] <= word_valid && code_odd[2*lane] && code_odd[2*lane+1];
        end
      end
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_even <= '0;
      bin_odd <= '0;
    end else begin
      bin_even <= word_even;
      bin_odd <= word_odd;
    end
  end

  // correlator lanes
  logic [LANES-1:0][47:0] lane_sum;
  logic                   lane_clear;

  assign lane_clear = grant_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    correlator_lane u_lane (
      .clk         (read_clk),
      .rst_n       (rst_n),
      .clear       (lane_clear),
      .weight_even (weight_even[lane]),
      .weight_odd  (weight_odd[lane]),
      .bin_even    (bin_even),
      .bin_odd     (bin_odd),
      .sum         (lane_sum[lane])
    );
  end

  // period count reciprocal by restoring division of 2^16
  logic [9:0]  divisor;
  logic [9:0]  remainder;
  logic [16:0] reciprocal;
  logic [4:0]  divide_count;
  logic        divide_done;
  logic [10:0] partial;
  logic [9:0]  difference;

  assign divide_done = divide_count == 5'(DIVIDE_STEPS);
  assign partial = {remainder, divide_count == 5'd0};
  assign difference = partial[9:0] - divisor;

  logic divide_start;
  logic divide_step;

  assign divide_start = accept && first_word;
  assign divide_step = state != IDLE && !first_word && !divide_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
    end else if (divide_start) begin
      divide_count <= '0;
    end else if (divide_step) begin
      divide_count <= divide_count + 5'd1;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      reciprocal <= '0;
    end else if (divide_start) begin
      divisor <= readout_periods;
      remainder <= '0;
      reciprocal <= '0;
    end else if (divide_step) begin
      if (partial >= {1'b0, divisor}) begin
        remainder <= difference;
        reciprocal <= {reciprocal[15:0], 1'b1};
      end else begin
        remainder <= partial[9:0];
        reciprocal <= {reciprocal[15:0], 1'b0};
      end
    end
  end

  // scaling, one lane after another, four reciprocal bits per cycle from the top
  logic [4:0]         scale_count;
  logic               scale_run;
  logic [47:0]        operand_sum;
  logic [3:0]         operand_bits;
  logic               operand_first;
  logic signed [52:0] partial_product;
  logic               partial_first;
  logic               scale_last;
  logic signed [64:0] product;

  assign scale_run = state == SCALE && divide_done;

  // operands of step scale_count are registered here and multiplied in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_load <= 1'b0;
      product_load <= 1'b0;
      scale_last <= 1'b0;
    end else begin
      partial_load <= scale_run;
      product_load <= partial_load;
      scale_last <= scale_run && scale_count == 5'(FINISH_STEP - 1);
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sum <= '0;
      operand_bits <= '0;
      operand_first <= 1'b0;
    end else begin
      if (scale_run) begin
        operand_sum <= lane_sum[scale_count[3:2]];
        operand_first <= scale_count[1:0] == 2'd0;
        case (scale_count[1:0])
          2'd0:    operand_bits <= reciprocal[15:12];
          2'd1:    operand_bits <= reciprocal[11:8];
          2'd2:    operand_bits <= reciprocal[7:4];
          default: operand_bits <= reciprocal[3:0];
        endcase
      end
    end
  end

  // The partial product of a step is registered before it is added. The reciprocal reaches 2^16 only for a
  // period count of 1, its low bits are then 0, and the first step adds L shifted by 4 in their place.
  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_product <= '0;
      partial_first <= 1'b0;
    end else if (partial_load) begin
      partial_first <= operand_first;
      if (operand_first && reciprocal[16]) begin
        partial_product <= 53'(signed'(operand_sum)) <<< 4;
      end else begin
        partial_product <= 53'(signed'(operand_sum)) * $signed({1'b0, operand_bits});
      end
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (product_load) begin
      product <= ((product <<< 4) & {65{!partial_first}}) + 65'(partial_product);
    end
  end

  // lane l's product is complete at count 4l + 6, shifted then and saturated at 4l + 7
  logic [4:0]  finish_shift;
  logic [48:0] shifted;
  logic [23:0] finish_error;
  logic [LANES-2:0][23:0] staged_error;

  assign finish_error = saturate24(shifted);

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_shift <= '0;
      shifted <= '0;
      staged_error <= '0;
    end else begin
      if (scale_run && scale_count[1:0] == 2'd3 && !scale_count[4]) begin
        finish_shift <= serve_shift[5*scale_count[3:2] +: 5];
      end
      shifted <= 49'($signed(product[64:16]) >>> finish_shift);
      if (scale_run && scale_count[1:0] == 2'd3) begin
        for (int lane = 0; lane < LANES - 1; lane++) begin
          if (scale_count[4:2] == 3'(lane + 1)) begin
            staged_error[lane] <= finish_error;
          end
        end
      end
    end
  end

  // the final lane goes straight to the output, which only the error request qualifies
  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_value <= '0;
    end else if (scale_last) begin
      error_value <= {finish_error, staged_error};
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_axis <= '0;
      serve_select <= '0;
      last_served <= 2'(AXES - 1);
      restart_delayed <= '0;
      grant_valid <= 1'b0;
      grant_axis <= '0;
      first_word <= 1'b0;
      scale_count <= '0;
      error_valid <= 1'b0;
      error_axis <= '0;
    end else begin
      restart_delayed <= axis_restart;
      grant_valid <= 1'b0;
      error_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (|candidates) begin
            state <= READ;
            serve_axis <= grant_next;
            serve_select <= AXES'(1) << grant_next;
            last_served <= grant_next;
            grant_valid <= 1'b1;
            grant_axis <= grant_next;
            first_word <= 1'b1;
          end
        end
        READ: begin
          if (restart_hit) begin
            state <= IDLE;
          end else begin
            if (accept) begin
              first_word <= 1'b0;
            end
            if (sum_last) begin
              state <= SCALE;
              scale_count <= '0;
            end
          end
        end
        default: begin
          if (restart_hit) begin
            state <= IDLE;
          end else if (scale_run) begin
            if (scale_last) begin
              state <= IDLE;
              error_valid <= 1'b1;
              error_axis <= serve_axis;
            end else begin
              scale_count <= scale_count + 5'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
