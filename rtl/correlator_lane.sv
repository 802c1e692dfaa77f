module correlator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [1:0]  weight_even,
  input  logic [1:0]  weight_odd,
  input  logic [31:0] bin_even,
  input  logic [31:0] bin_odd,
  output logic [47:0] sum
);

  // weight codes: bit 0 selects the bin, bit 1 negates it; with enable low both terms are zero
  logic        use_even;
  logic        use_odd;
  logic        negate_even;
  logic        negate_odd;
  logic [47:0] term_even;
  logic [47:0] term_odd;

  assign use_even = enable && weight_even[0];
  assign use_odd = enable && weight_odd[0];
  assign negate_even = use_even && weight_even[1];
  assign negate_odd = use_odd && weight_odd[1];

  // a negated bin is its complement plus a carry
  assign term_even = ({16'd0, bin_even} ^ {48{negate_even}}) & {48{use_even}};
  assign term_odd = ({16'd0, bin_odd} ^ {48{negate_odd}}) & {48{use_odd}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (clear) begin
      sum <= '0;
    end else begin
      sum <= sum + term_even + term_odd + {47'd0, negate_even} + {47'd0, negate_odd};
    end
  end

endmodule
