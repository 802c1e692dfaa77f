module loop_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [31:0] product_high
);

  // product_high is bits 55:24 of the signed product, which is asr(product, 24)
  logic signed [31:0] multiplicand_reg;
  logic signed [23:0] multiplier_reg;
  logic signed [43:0] high_product;
  logic signed [43:0] low_product;
  logic signed [43:0] high_partial;
  logic signed [31:0] low_partial;
  logic signed [43:0] upper_sum;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_reg <= '0;
      multiplier_reg <= '0;
    end else begin
      multiplicand_reg <= multiplicand;
      multiplier_reg <= multiplier;
    end
  end

  // partial products of the upper and lower multiplier halves
  assign high_product = multiplicand_reg * $signed(multiplier_reg[23:12]);
  assign low_product = multiplicand_reg * $signed(multiplier_reg[11:0]);

  // bits 11:0 of the lower product only form product bits 11:0, so they are not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_partial <= '0;
      low_partial <= '0;
    end else begin
      high_partial <= high_product;
      low_partial <= 32'(low_product >>> 12);
    end
  end

  // final sum
  assign upper_sum = high_partial + 44'(low_partial);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
    end else begin
      product_high <= 32'(upper_sum >>> 12);
    end
  end

endmodule
