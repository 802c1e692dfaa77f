module dac_interface (
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic        word_valid,
  input  logic [1:0]  word_axis,
  input  logic [15:0] word_data,
  output logic        dac_load,
  output logic [1:0]  dac_select,
  output logic [15:0] dac_data
);

  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      dac_load <= 1'b0;
      dac_select <= '0;
      dac_data <= '0;
    end else begin
      dac_load <= word_valid;
      if (word_valid) begin
        dac_select <= word_axis;
        dac_data <= word_data;
      end
    end
  end

endmodule
