module demodulator
  import fog_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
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
  localparam int SCALE_STEPS = 4 * LANES;

  function automatic logic [2*LANES-1:0] bin_weights(input logic [SEGMENTS-1:0][23:0] table_words, input logic [9:0] bin);
    logic [2*LANES-1:0] weights;
    weights = table_words[0][23:16];
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      if (table_words[segment][9:0] <= bin) begin
        weights = table_words[segment][23:16];
      end
    end
    return weights;
  endfunction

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
  logic [1:0]       last_served;
  logic [AXES-1:0]  restart_delayed;
  logic             abort;

  // axis 3 never occurs and reads axis 2
  logic [SEGMENTS-1:0][23:0] serve_segments;
  logic [19:0]               serve_shift;
  logic                      serve_restart;

  assign serve_segments = serve_axis[1] ? segments[2] : (serve_axis[0] ? segments[1] : segments[0]);
  assign serve_shift = serve_axis[1] ? shift[2] : (serve_axis[0] ? shift[1] : shift[0]);
  assign serve_restart = serve_axis[1] ? axis_restart[2] : (serve_axis[0] ? axis_restart[1] : axis_restart[0]);
  assign abort = serve_restart && state != IDLE;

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

  assign accept = state == READ && readout_valid && readout_axis == serve_axis && !abort;

  // weight lookup
  logic                      lookup_valid;
  logic                      lookup_last;
  logic [LANES-1:0][1:0]     weight_even;
  logic [LANES-1:0][1:0]     weight_odd;
  logic [31:0]               bin_even;
  logic [31:0]               bin_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_last <= 1'b0;
      weight_even <= '0;
      weight_odd <= '0;
      bin_even <= '0;
      bin_odd <= '0;
    end else begin
      lookup_valid <= accept;
      lookup_last <= accept && readout_last;
      weight_even <= bin_weights(serve_segments, {readout_index, 1'b0});
      weight_odd <= bin_weights(serve_segments, {readout_index, 1'b1});
      bin_even <= readout_even;
      bin_odd <= readout_odd;
    end
  end

  // correlator lanes
  logic [LANES-1:0][47:0] lane_sum;
  logic                   lane_clear;

  assign lane_clear = grant_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    correlator_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (lane_clear),
      .enable      (lookup_valid && !abort),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      reciprocal <= '0;
      divide_count <= '0;
    end else if (accept && first_word) begin
      divisor <= readout_periods;
      remainder <= '0;
      reciprocal <= '0;
      divide_count <= '0;
    end else if (state != IDLE && !first_word && !divide_done) begin
      if (partial >= {1'b0, divisor}) begin
        remainder <= difference;
        reciprocal <= {reciprocal[15:0], 1'b1};
      end else begin
        remainder <= partial[9:0];
        reciprocal <= {reciprocal[15:0], 1'b0};
      end
      divide_count <= divide_count + 5'd1;
    end
  end

  // scaling, one lane after another, four reciprocal bits per cycle from the top
  logic [4:0]         scale_count;
  logic [1:0]         scale_lane;
  logic [1:0]         scale_chunk;
  logic [47:0]        scale_sum;
  logic [3:0]         scale_bits;
  logic signed [64:0] product_base;
  logic signed [64:0] product;
  logic signed [64:0] product_next;
  logic               scale_run;

  assign scale_lane = scale_count[3:2];
  assign scale_chunk = scale_count[1:0];
  assign scale_sum = lane_sum[scale_lane];
  assign scale_run = state == SCALE && divide_done && !abort;

  always_comb begin
    case (scale_chunk)
      2'd0:    scale_bits = reciprocal[15:12];
      2'd1:    scale_bits = reciprocal[11:8];
      2'd2:    scale_bits = reciprocal[7:4];
      default: scale_bits = reciprocal[3:0];
    endcase
  end

  // the reciprocal reaches 2^16 only for a period count of 1, and its low bits are then 0
  always_comb begin
    if (scale_chunk != 2'd0) begin
      product_base = product;
    end else if (reciprocal[16]) begin
      product_base = 65'(signed'(scale_sum));
    end else begin
      product_base = '0;
    end
  end

  assign product_next = (product_base <<< 4) + 65'(signed'(scale_sum)) * $signed({1'b0, scale_bits});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

  // shift and saturate the lane finished in the previous cycle
  logic [1:0]  finish_lane;
  logic [4:0]  finish_shift;
  logic [48:0] shifted;
  logic [23:0] finish_error;
  logic [LANES-2:0][23:0] staged_error;

  assign finish_lane = 2'(scale_count[4:2] - 3'd1);
  assign finish_shift = serve_shift[5*finish_lane +: 5];
  assign shifted = 49'($signed(product[64:16]) >>> finish_shift);
  assign finish_error = saturate24(shifted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_error <= '0;
    end else if (scale_run && scale_chunk == 2'd0 && scale_count != 5'd0 && scale_count != 5'(SCALE_STEPS)) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        if (finish_lane == 2'(lane)) begin
          staged_error[lane] <= finish_error;
        end
      end
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_axis <= '0;
      last_served <= 2'(AXES - 1);
      restart_delayed <= '0;
      grant_valid <= 1'b0;
      grant_axis <= '0;
      first_word <= 1'b0;
      scale_count <= '0;
      error_valid <= 1'b0;
      error_axis <= '0;
      error_value <= '0;
    end else begin
      restart_delayed <= axis_restart;
      grant_valid <= 1'b0;
      error_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (|candidates) begin
            state <= READ;
            serve_axis <= grant_next;
            last_served <= grant_next;
            grant_valid <= 1'b1;
            grant_axis <= grant_next;
            first_word <= 1'b1;
          end
        end
        READ: begin
          if (abort) begin
            state <= IDLE;
          end else begin
            if (accept) begin
              first_word <= 1'b0;
            end
            if (lookup_valid && lookup_last) begin
              state <= SCALE;
              scale_count <= '0;
            end
          end
        end
        default: begin
          if (abort) begin
            state <= IDLE;
          end else if (scale_run) begin
            if (scale_count == 5'(SCALE_STEPS)) begin
              state <= IDLE;
              error_valid <= 1'b1;
              error_axis <= serve_axis;
              error_value <= {finish_error, staged_error};
            end else begin
              scale_count <= scale_count + 5'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
