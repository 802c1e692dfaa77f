module output_unit
  import fog_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   step_valid,
  input  logic [1:0]             step_axis,
  input  logic [31:0]            step_value,
  input  logic [AXES-1:0][15:0]  decimation,
  input  logic                   response_valid,
  output logic                   response_ready,
  input  logic                   response_write,
  input  logic [7:0]             response_address,
  input  logic [7:0]             response_status,
  input  logic [31:0]            response_data,
  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [7:0]             tx_byte,
  output logic                   tx_last
);

  localparam logic [7:0] WRITE_RESPONSE = 8'h77;
  localparam logic [7:0] READ_RESPONSE = 8'h72;
  localparam logic [5:0] RATE_PACKET = 6'b101000;

  logic [47:0]           step_extended;
  logic [AXES-1:0][15:0] count;
  logic [AXES-1:0][47:0] sum;
  logic [AXES-1:0]       pending;
  logic [AXES-1:0][15:0] pending_count;
  logic [AXES-1:0][47:0] pending_sum;
  logic [AXES-1:0]       rate_take;

  assign step_extended = {{16{step_value[31]}}, step_value};

  // decimation per axis
  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    logic        step_here;
    logic        move;
    logic [32:0] low_sum;
    logic [15:0] high_up;
    logic [15:0] high_down;
    logic [47:0] sum_next;

    assign step_here = step_valid && step_axis == axis;

    // upper bits by carry select, so the carry chain is only 32 bits long
    assign low_sum = {1'b0, sum[axis][31:0]} + {1'b0, step_value};
    assign high_up = sum[axis][47:32] + 16'd1;
    assign high_down = sum[axis][47:32] - 16'd1;

    always_comb begin
      sum_next[31:0] = low_sum[31:0];
      if (low_sum[32] && !step_value[31]) begin
        sum_next[47:32] = high_up;
      end else if (!low_sum[32] && step_value[31]) begin
        sum_next[47:32] = high_down;
      end else begin
        sum_next[47:32] = sum[axis][47:32];
      end
    end

    // a full count waits here while the buffer is busy and keeps taking steps
    assign move = !pending[axis] && count[axis] >= decimation[axis];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[axis] <= 16'd0;
        pending[axis] <= 1'b0;
      end else begin
        if (move) begin
          count[axis] <= {15'd0, step_here};
        end else if (step_here && count[axis] != 16'hFFFF) begin
          count[axis] <= count[axis] + 16'd1;
        end

        if (move) begin
          pending[axis] <= 1'b1;
        end else if (rate_take[axis]) begin
          pending[axis] <= 1'b0;
        end
      end
    end

    // sums, clocked only for a step or a move to the packet buffer
    logic sum_clk;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (move || step_here || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[axis] <= 48'd0;
        pending_count[axis] <= 16'd0;
        pending_sum[axis] <= 48'd0;
      end else if (move) begin
        pending_count[axis] <= count[axis];
        pending_sum[axis] <= sum[axis];
        sum[axis] <= step_here ? step_extended : 48'd0;
      end else if (step_here) begin
        sum[axis] <= sum_next;
      end
    end
  end

  // packet selection
  logic [71:0] packet_shift;
  logic [3:0]  packet_remaining;
  logic [1:0]  last_rate_axis;
  logic        packet_idle;
  logic        take_response;
  logic        take_rate;
  logic [1:0]  rate_axis;
  logic [63:0] rate_word;

  assign packet_idle = packet_remaining == 4'd0;
  assign response_ready = packet_idle;
  assign take_response = packet_idle && response_valid;
  assign take_rate = packet_idle && !response_valid && pending != '0;

  // round robin, starting after the axis sent last
  always_comb begin
    rate_axis = last_rate_axis;
    case (last_rate_axis)
      2'd0: begin
        if (pending[1]) begin
          rate_axis = 2'd1;
        end else if (pending[2]) begin
          rate_axis = 2'd2;
        end else begin
          rate_axis = 2'd0;
        end
      end
      2'd1: begin
        if (pending[2]) begin
          rate_axis = 2'd2;
        end else if (pending[0]) begin
          rate_axis = 2'd0;
        end else begin
          rate_axis = 2'd1;
        end
      end
      default: begin
        if (pending[0]) begin
          rate_axis = 2'd0;
        end else if (pending[1]) begin
          rate_axis = 2'd1;
        end else begin
          rate_axis = 2'd2;
        end
      end
    endcase
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_take
    assign rate_take[axis] = take_rate && rate_axis == axis;
  end

  always_comb begin
    rate_word = 64'd0;
    for (int axis = 0; axis < AXES; axis++) begin
      if (rate_axis == 2'(axis)) begin
        rate_word = {pending_count[axis], pending_sum[axis]};
      end
    end
  end

  // packet bytes, pushed one per cycle without pauses of their own
  assign tx_valid = !packet_idle;
  assign tx_byte = packet_shift[71:64];
  assign tx_last = packet_remaining == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_remaining <= 4'd0;
      last_rate_axis <= 2'd2;
    end else if (take_response) begin
      packet_remaining <= response_write ? 4'd3 : 4'd6;
    end else if (take_rate) begin
      packet_remaining <= 4'd9;
      last_rate_axis <= rate_axis;
    end else if (tx_valid && tx_ready) begin
      packet_remaining <= packet_remaining - 4'd1;
    end
  end

  // packet register, clocked only when a packet is taken or a byte leaves
  logic packet_load;
  logic packet_clk;

  assign packet_load = take_response || take_rate || (tx_valid && tx_ready);

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_shift <= 72'd0;
    end else if (take_response) begin
      if (response_write) begin
        packet_shift <= {WRITE_RESPONSE, response_address, response_status, 48'd0};
      end else begin
        packet_shift <= {READ_RESPONSE, response_address, response_data, 24'd0};
      end
    end else if (take_rate) begin
      packet_shift <= {RATE_PACKET, rate_axis, rate_word};
    end else if (tx_valid && tx_ready) begin
      packet_shift <= {packet_shift[63:0], 8'd0};
    end
  end

endmodule
