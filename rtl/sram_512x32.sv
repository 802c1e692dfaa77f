module sram_512x32
  import fog_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  sram_bist_t  bist,
  output logic [31:0] a_dout,
  output logic [31:0] b_dout
);

  logic [31:0] macro_a_dout;

  // scan test (test_mode at 1) holds both ports idle: no functional or BIST access, and BIST_EN stays at 0,
  // so neither shift nor capture reads or writes the array and no BIST_EN edge meets an access
  logic port_write;
  logic port_read;
  logic bist_enable;
  logic bist_a_men;
  logic bist_b_men;

  assign port_write = write_enable && !test_mode;
  assign port_read = read_enable && !test_mode;
  assign bist_enable = bist.enable && !test_mode;
  assign bist_a_men = bist.a_men && !test_mode;
  assign bist_b_men = bist.b_men && !test_mode;

  // port A writes and port B reads, with the functional and BIST clock pins on one net
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_write),
    .A_WEN       (port_write),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist.a_wen),
    .A_BIST_REN  (bist.a_ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  (bist.data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (port_read),
    .B_WEN       (1'b0),
    .B_REN       (port_read),
    .B_ADDR      (read_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist.b_wen),
    .B_BIST_REN  (bist.b_ren),
    .B_BIST_ADDR (bist.addr),
    .B_BIST_DIN  (bist.data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // port A is read only by the BIST, and its data is registered here at the pins because the controller is far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout <= '0;
    end else begin
      a_dout <= macro_a_dout;
    end
  end

  // the macro needs one idle cycle on each side of a BIST_EN edge, on both ports and both enables
  logic access;

  assign access = port_write || port_read || bist_a_men || bist_b_men;

  bist_enable_edge_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_enable) |-> !access && !$past(access)
  );

  bist_enable_edge_idle_after : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(bist_enable) != $past(bist_enable, 2)) |-> !access
  );

  // in scan test the macro sees no access and BIST_EN at 0, whatever the core's enables do
  scan_test_idle : assert property (
    @(posedge clk)
    test_mode |-> !port_write && !port_read && !bist_a_men && !bist_b_men && !bist_enable
  );

endmodule
