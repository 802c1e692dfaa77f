module host_link (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_alive,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_rx_valid,
  input  logic [1:0]  host_rx_data,
  output logic        host_tx_valid,
  output logic [1:0]  host_tx_data,
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_write,
  output logic        command_error,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [7:0]  tx_byte,
  input  logic        tx_last
);

  localparam logic [7:0] WRITE_COMMAND = 8'h57;
  localparam logic [7:0] READ_COMMAND = 8'h52;
  localparam logic [7:0] CRC_POLYNOMIAL = 8'h07;

  // crc-8 over one symbol, high bit first
  function automatic logic [7:0] crc_symbol(input logic [7:0] crc, input logic [1:0] symbol);
    logic [7:0] value;
    value = crc;
    for (int i = 1; i >= 0; i--) begin
      if (value[7] ^ symbol[i]) begin
        value = {value[6:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  // receive input registers
  logic       rx_valid_reg;
  logic       rx_valid_prev;
  logic [1:0] rx_data_reg;
  logic [1:0] startup_count;
  logic       rx_enable;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      rx_valid_reg <= 1'b0;
      rx_valid_prev <= 1'b0;
      rx_data_reg <= 2'd0;
      startup_count <= 2'd0;
    end else begin
      rx_valid_reg <= host_rx_valid;
      rx_valid_prev <= rx_valid_reg;
      rx_data_reg <= host_rx_data;
      if (!rx_enable) begin
        startup_count <= startup_count + 2'd1;
      end
    end
  end

  // the first sample that may start a packet is the one taken at the third edge after reset
  assign rx_enable = startup_count == 2'd3;

  // deserializer
  logic        rx_busy;
  logic [1:0]  rx_symbol;
  logic [5:0]  rx_shift;
  logic [3:0]  rx_byte_count;
  logic [7:0]  rx_crc;
  logic        rx_is_write;
  logic        rx_is_read;
  logic [7:0]  rx_address;
  logic [31:0] rx_data;
  logic        rx_start;
  logic        rx_symbol_taken;
  logic        rx_finish;
  logic        rx_good;
  logic [1:0]  symbol_index;
  logic [3:0]  byte_index;
  logic [7:0]  crc_base;
  logic [7:0]  rx_byte;

  assign rx_start = rx_enable && rx_valid_reg && !rx_valid_prev;
  assign rx_symbol_taken = rx_start || (rx_busy && rx_valid_reg);
  assign rx_finish = rx_busy && !rx_valid_reg;
  assign symbol_index = rx_start ? 2'd0 : rx_symbol;
  assign byte_index = rx_start ? 4'd0 : rx_byte_count;
  assign crc_base = rx_start ? 8'h00 : rx_crc;
  assign rx_byte = {rx_shift, rx_data_reg};

  // the crc register runs over the crc byte too, so a good packet leaves zero
  assign rx_good = rx_symbol == 2'd0
                && rx_crc == 8'h00
                && ((rx_is_write && rx_byte_count == 4'd7) || (rx_is_read && rx_byte_count == 4'd3));

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      rx_busy <= 1'b0;
      rx_symbol <= 2'd0;
      rx_shift <= 6'd0;
      rx_byte_count <= 4'd0;
      rx_crc <= 8'h00;
      rx_is_write <= 1'b0;
      rx_is_read <= 1'b0;
      rx_address <= 8'h00;
      rx_data <= 32'h0;
    end else begin
      if (rx_start) begin
        rx_busy <= 1'b1;
      end else if (rx_finish) begin
        rx_busy <= 1'b0;
      end

      if (rx_symbol_taken) begin
        rx_symbol <= symbol_index + 2'd1;
        rx_shift <= {rx_shift[3:0], rx_data_reg};
        rx_crc <= crc_symbol(crc_base, rx_data_reg);
        rx_byte_count <= byte_index;
        if (symbol_index == 2'd3) begin
          if (byte_index != 4'd8) begin
            rx_byte_count <= byte_index + 4'd1;
          end
          if (byte_index == 4'd0) begin
            rx_is_write <= rx_byte == WRITE_COMMAND;
            rx_is_read <= rx_byte == READ_COMMAND;
          end
          if (byte_index == 4'd1) begin
            rx_address <= rx_byte;
          end
          if (byte_index >= 4'd2 && byte_index <= 4'd5) begin
            rx_data <= {rx_data[23:0], rx_byte};
          end
        end
      end
    end
  end

  // command fifo write side
  logic        command_push_valid;
  logic        command_push_ready;
  logic [41:0] command_push_word;
  logic [41:0] command_pop_word;
  logic [3:0]  errors_owed;
  logic        unused_command_write_side_ready;
  logic        unused_command_read_side_ready;

  // a packet that finds the fifo full is dropped and its error entry is pushed once there is room
  assign command_push_valid = rx_finish || errors_owed != 4'd0;
  assign command_push_word = {!(rx_finish && rx_good), rx_is_write, rx_address, rx_data};

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      errors_owed <= 4'd0;
    end else if (rx_finish) begin
      if (!command_push_ready && errors_owed != 4'hF) begin
        errors_owed <= errors_owed + 4'd1;
      end
    end else if (errors_owed != 4'd0 && command_push_ready) begin
      errors_owed <= errors_owed - 4'd1;
    end
  end

  async_fifo #(
    .WIDTH      (42),
    .DEPTH_LOG2 (2)
  ) u_command_fifo (
    .write_clk        (host_clk),
    .write_rst_n      (host_rst_n),
    .write_valid      (command_push_valid),
    .write_ready      (command_push_ready),
    .write_data       (command_push_word),
    .write_side_ready (unused_command_write_side_ready),
    .read_alive       (1'b1),
    .read_clk         (clk),
    .read_rst_n       (rst_n),
    .read_valid       (command_valid),
    .read_ready       (command_ready),
    .read_data        (command_pop_word),
    .read_side_ready  (unused_command_read_side_ready)
  );

  assign command_error = command_pop_word[41];
  assign command_write = command_pop_word[40];
  assign command_address = command_pop_word[39:32];
  assign command_data = command_pop_word[31:0];

  // transmit fifo write side
  logic       tx_push_valid;
  logic       tx_push_ready;
  logic       tx_write_side_ready;
  logic       tx_discard;
  logic       tx_drop_rest;
  logic       tx_pop_valid;
  logic       tx_pop_ready;
  logic [8:0] tx_pop_word;
  logic       unused_tx_read_side_ready;

  // while the host side is in reset every offered byte is taken and dropped, and a packet that
  // was cut by the reset is dropped to its end, so that no partial packet ever reaches the lane
  assign tx_discard = !tx_write_side_ready || tx_drop_rest;
  assign tx_push_valid = tx_valid && !tx_discard;
  assign tx_ready = tx_discard || tx_push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_drop_rest <= 1'b0;
    end else if (tx_valid && tx_discard) begin
      tx_drop_rest <= !tx_last;
    end
  end

  // the core side sees a host reset only at core_clk edges, through the synchronizer of host_alive
  async_fifo #(
    .WIDTH           (9),
    .DEPTH_LOG2      (3),
    .SYNC_READ_ALIVE (1'b1)
  ) u_transmit_fifo (
    .write_clk        (clk),
    .write_rst_n      (rst_n),
    .write_valid      (tx_push_valid),
    .write_ready      (tx_push_ready),
    .write_data       ({tx_last, tx_byte}),
    .write_side_ready (tx_write_side_ready),
    .read_alive       (host_alive),
    .read_clk         (host_clk),
    .read_rst_n       (host_rst_n),
    .read_valid       (tx_pop_valid),
    .read_ready       (tx_pop_ready),
    .read_data        (tx_pop_word),
    .read_side_ready  (unused_tx_read_side_ready)
  );

  // transmit lane
  logic       tx_busy;
  logic [1:0] tx_symbol;
  logic [5:0] tx_shift;
  logic       tx_byte_last;
  logic       tx_byte_crc;
  logic [7:0] tx_crc;
  logic       tx_byte_end;
  logic       tx_take_byte;
  logic       tx_take_crc;
  logic       tx_finish;

  assign tx_byte_end = tx_busy && tx_symbol == 2'd3;
  assign tx_take_crc = tx_byte_end && tx_byte_last && !tx_byte_crc;
  assign tx_finish = tx_byte_end && tx_byte_crc;
  assign tx_take_byte = tx_pop_valid && (!tx_busy || (tx_byte_end && !tx_byte_last && !tx_byte_crc));
  assign tx_pop_ready = tx_take_byte;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      tx_busy <= 1'b0;
      tx_symbol <= 2'd0;
      tx_shift <= 6'd0;
      tx_byte_last <= 1'b0;
      tx_byte_crc <= 1'b0;
      tx_crc <= 8'h00;
      host_tx_valid <= 1'b0;
      host_tx_data <= 2'd0;
    end else if (tx_take_byte) begin
      tx_busy <= 1'b1;
      tx_symbol <= 2'd0;
      tx_shift <= tx_pop_word[5:0];
      tx_byte_last <= tx_pop_word[8];
      tx_byte_crc <= 1'b0;
      tx_crc <= crc_symbol(tx_busy ? tx_crc : 8'h00, tx_pop_word[7:6]);
      host_tx_valid <= 1'b1;
      host_tx_data <= tx_pop_word[7:6];
    end else if (tx_take_crc) begin
      tx_symbol <= 2'd0;
      tx_shift <= tx_crc[5:0];
      tx_byte_crc <= 1'b1;
      host_tx_valid <= 1'b1;
      host_tx_data <= tx_crc[7:6];
    end else if (tx_busy && !tx_byte_end) begin
      tx_symbol <= tx_symbol + 2'd1;
      tx_shift <= {tx_shift[3:0], 2'd0};
      if (!tx_byte_crc) begin
        tx_crc <= crc_symbol(tx_crc, tx_shift[5:4]);
      end
      host_tx_data <= tx_shift[5:4];
    end else begin
      // idle after the crc, or while a data byte is late
      if (tx_finish) begin
        tx_busy <= 1'b0;
      end
      host_tx_valid <= 1'b0;
      host_tx_data <= 2'd0;
    end
  end

endmodule
