module correlator_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [2:0][1:0] weight_even,
  input  logic [2:0][1:0] weight_odd,
  input  logic [31:0]     bin_even,
  input  logic [31:0]     bin_odd,
  output logic [47:0]     sum
);

  // Each 16-bit segment has its own copy of the controls (bit 0 selects the bin, bit 1 negates it), so that
  // no control net spans the lane. A negated bin is its complement plus a carry.
  logic [47:0] wide_even;
  logic [47:0] wide_odd;
  logic [47:0] term_even;
  logic [47:0] term_odd;
  logic        negate_even;
  logic        negate_odd;

  assign wide_even = {16'd0, bin_even};
  assign wide_odd = {16'd0, bin_odd};

  for (genvar segment = 0; segment < 3; segment++) begin : g_segment
    assign term_even[16*segment +: 16] = (wide_even[16*segment +: 16] ^ {16{weight_even[segment][1]}}) & {16{weight_even[segment][0]}};
    assign term_odd[16*segment +: 16] = (wide_odd[16*segment +: 16] ^ {16{weight_odd[segment][1]}}) & {16{weight_odd[segment][0]}};
  end

  assign negate_even = weight_even[0][1];
  assign negate_odd = weight_odd[0][1];

  // The sum is kept in three 16-bit segments, and the carry out of each segment (0 to 2) is added to the
  // next one a cycle later, so no addition spans more than 16 bits. The sum is exact in the third cycle after the last term.
  logic [17:0] low_next;
  logic [17:0] middle_next;
  logic [1:0]  low_carry;
  logic [1:0]  middle_carry;

  assign low_next = {2'd0, sum[15:0]} + {2'd0, term_even[15:0]} + {2'd0, term_odd[15:0]} + {17'd0, negate_even} + {17'd0, negate_odd};
  assign middle_next = {2'd0, sum[31:16]} + {2'd0, term_even[31:16]} + {2'd0, term_odd[31:16]} + {16'd0, low_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      low_carry <= '0;
      middle_carry <= '0;
    end else if (clear) begin
      sum <= '0;
      low_carry <= '0;
      middle_carry <= '0;
    end else begin
      sum[15:0] <= low_next[15:0];
      low_carry <= low_next[17:16];
      sum[31:16] <= middle_next[15:0];
      middle_carry <= middle_next[17:16];
      sum[47:32] <= sum[47:32] + term_even[47:32] + term_odd[47:32] + {14'd0, middle_carry};
    end
  end

endmodule
