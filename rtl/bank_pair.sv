module bank_pair
  import fog_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             update_valid,
  input  logic             update_record,
  input  logic [8:0]       update_address,
  input  logic [11:0]      update_sample,
  input  logic             squash,
  output logic             update_busy,
  input  logic             read_valid,
  input  logic             read_record,
  input  logic [8:0]       read_address,
  input  logic [1:0]       clear_valid,
  input  logic [1:0][8:0]  clear_address,
  output logic [31:0]      readout_data,
  input  logic             memory_hold,
  input  sram_bist_t       bist,
  output logic [1:0][31:0] a_dout,
  output logic [1:0][31:0] b_dout
);

  // stage T: tag register
  logic        tag_valid;
  logic        tag_record;
  logic [8:0]  tag_address;
  logic [11:0] tag_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_record <= 1'b0;
      tag_address <= '0;
      tag_sample <= '0;
    end else begin
      tag_valid <= update_valid && !squash;
      tag_record <= update_record;
      tag_address <= update_address;
      tag_sample <= update_sample;
    end
  end

  // stage R: port B address from the tag register
  logic [1:0]       b_enable;
  logic [1:0][8:0]  b_address;
  logic [1:0]       update_read;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      update_read[r] = tag_valid && (tag_record == 1'(r));
      b_enable[r] = !memory_hold && (update_read[r] || (read_valid && (read_record == 1'(r))));
      b_address[r] = update_read[r] ? tag_address : read_address;
    end
  end

  logic        d_valid;
  logic        d_record;
  logic [8:0]  d_address;
  logic [11:0] d_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_record <= 1'b0;
      d_address <= '0;
      d_sample <= '0;
    end else begin
      d_valid <= tag_valid && !squash;
      d_record <= tag_record;
      d_address <= tag_address;
      d_sample <= tag_sample;
    end
  end

  // stage D: read registers at the macro outputs, forwarding compare one stage ahead of the add
  logic [1:0][31:0] macro_b_dout;
  logic [1:0][31:0] read_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reg <= '0;
    end else begin
      read_reg <= macro_b_dout;
    end
  end

  // the BIST controller sees port B through the read registers
  assign b_dout = read_reg;

  logic        a_valid;
  logic        a_record;
  logic [8:0]  a_address;
  logic [11:0] a_sample;
  logic        w_valid;
  logic        w_record;
  logic [8:0]  w_address;
  logic [31:0] w_sum;
  logic        copy1_valid;
  logic        copy1_record;
  logic [8:0]  copy1_address;
  logic [31:0] copy1_sum;
  logic [31:0] forward_sum;

  logic hit_a;
  logic hit_w;
  logic hit_copy1;

  assign hit_a = a_valid && (a_record == d_record) && (a_address == d_address);
  assign hit_w = w_valid && (w_record == d_record) && (w_address == d_address);
  assign hit_copy1 = copy1_valid && (copy1_record == d_record) && (copy1_address == d_address);

  // youngest first: the sum one sample back, an older sum chosen here, else the read of this record
  logic [3:0] select_next;

  assign select_next[0] = hit_a;
  assign select_next[1] = !hit_a && (hit_w || hit_copy1);
  assign select_next[2] = !hit_a && !hit_w && !hit_copy1 && !d_record;
  assign select_next[3] = !hit_a && !hit_w && !hit_copy1 && d_record;

  // the select is kept once per byte of the sum, to keep each copy next to its slice of the adder
  logic [3:0][3:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_record <= 1'b0;
      a_address <= '0;
      a_sample <= '0;
      select <= '0;
      forward_sum <= '0;
    end else begin
      a_valid <= d_valid && !squash;
      a_record <= d_record;
      a_address <= d_address;
      a_sample <= d_sample;
      for (int slice = 0; slice < 4; slice++) begin
        select[slice] <= select_next;
      end
      forward_sum <= hit_w ? w_sum : copy1_sum;
    end
  end

  // stage A: one-hot mux, then a 12-bit prefix add whose carry flips the upper 20 bits up to their lowest zero
  logic [31:0] operand;
  logic [11:0] half_sum;
  logic [12:0] carry;
  logic [19:0] ones_below;
  logic [31:0] sum;

  for (genvar slice = 0; slice < 4; slice++) begin : g_operand
    assign operand[8*slice +: 8] = ({8{select[slice][0]}} & w_sum[8*slice +: 8])
                                 | ({8{select[slice][1]}} & forward_sum[8*slice +: 8])
                                 | ({8{select[slice][2]}} & read_reg[0][8*slice +: 8])
                                 | ({8{select[slice][3]}} & read_reg[1][8*slice +: 8]);
  end

  always_comb begin
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    logic [19:0] group_ones;

    group_generate = operand[11:0] & a_sample;
    group_propagate = operand[11:0] ^ a_sample;
    for (int span = 1; span < 12; span = 2 * span) begin
      for (int i = 11; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    half_sum = operand[11:0] ^ a_sample;
    carry = {group_generate, 1'b0};

    group_ones = operand[31:12];
    for (int span = 1; span < 20; span = 2 * span) begin
      for (int i = 19; i >= span; i--) begin
        group_ones[i] = group_ones[i] & group_ones[i-span];
      end
    end
    ones_below = {group_ones[18:0], 1'b1};
  end

  assign sum = {operand[31:12] ^ ({20{carry[12]}} & ones_below), half_sum ^ carry[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_record <= 1'b0;
      w_address <= '0;
      w_sum <= '0;
      copy1_valid <= 1'b0;
      copy1_record <= 1'b0;
      copy1_address <= '0;
      copy1_sum <= '0;
    end else begin
      w_valid <= a_valid && !squash;
      w_record <= a_record;
      w_address <= a_address;
      w_sum <= sum;
      copy1_valid <= w_valid && !squash;
      copy1_record <= w_record;
      copy1_address <= w_address;
      copy1_sum <= w_sum;
    end
  end

  // stage W: port A writes the sum, or zero for a clear of the other record
  logic [1:0]       a_enable;
  logic [1:0][8:0]  a_address_pin;
  logic [1:0][31:0] a_data;
  logic [1:0]       update_write;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      update_write[r] = w_valid && (w_record == 1'(r));
      a_enable[r] = !memory_hold && (update_write[r] || clear_valid[r]);
      a_address_pin[r] = update_write[r] ? w_address : clear_address[r];
      a_data[r] = w_sum & {32{update_write[r]}};
    end
  end

  assign update_busy = tag_valid || d_valid || a_valid || w_valid;

  // readout: read register, then one stage here that holds zero between readouts
  logic readout1_valid;
  logic readout1_record;
  logic readout2_valid;
  logic readout2_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout1_valid <= 1'b0;
      readout1_record <= 1'b0;
      readout2_valid <= 1'b0;
      readout2_record <= 1'b0;
      readout_data <= '0;
    end else begin
      readout1_valid <= read_valid && !squash;
      readout1_record <= read_record;
      readout2_valid <= readout1_valid && !squash;
      readout2_record <= readout1_record;
      readout_data <= read_reg[readout2_record] & {32{readout2_valid}};
    end
  end

  // record 0 and record 1 SRAMs
  for (genvar r = 0; r < 2; r++) begin : g_sram
    sram_512x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .write_enable  (a_enable[r]),
      .write_address (a_address_pin[r]),
      .write_data    (a_data[r]),
      .read_enable   (b_enable[r]),
      .read_address  (b_address[r]),
      .bist          (bist),
      .a_dout        (a_dout[r]),
      .b_dout        (macro_b_dout[r])
    );
  end

  // the protocol keeps updates and readout on different records
  update_readout_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(tag_valid && read_valid && (tag_record == read_record))
  );

  update_clear_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(w_valid && clear_valid[w_record])
  );

endmodule
