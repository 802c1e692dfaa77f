module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3,
  // 1: the write side sees the read domain's reset through read_alive and a two-flop synchronizer on
  // write_clk, for assertion as well as release, so that write_ready changes only at write_clk edges
  parameter bit SYNC_READ_ALIVE = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_side_ready,
  input  logic             read_alive,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_side_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  // peer reset seen in each domain
  logic read_alive_w;
  logic write_alive_r;

  // With SYNC_READ_ALIVE the synchronizer has no reset: read_alive is 0 while the read domain is in reset,
  // and reset_n holds that domain in reset, so the write_clk edges that release the write side flush it.
  sync_cell u_read_reset_sync (
    .clk   (write_clk),
    .rst_n (SYNC_READ_ALIVE ? 1'b1 : read_rst_n),
    .d     (SYNC_READ_ALIVE ? read_alive : 1'b1),
    .q     (read_alive_w)
  );

  sync_cell u_write_reset_sync (
    .clk   (read_clk),
    .rst_n (write_rst_n),
    .d     (1'b1),
    .q     (write_alive_r)
  );

  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray;

  // write side
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_next;
  logic [DEPTH_LOG2:0] read_gray_w;
  logic [DEPTH_LOG2:0] read_gray_w_raw;
  logic                write_full;
  logic                write_push;

  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_w_raw[i])
    );
  end

  // a flushed side sees the peer pointer as zero until the peer reset is released
  assign read_gray_w = read_alive_w ? read_gray_w_raw : '0;

  assign write_full = (write_gray[DEPTH_LOG2:DEPTH_LOG2-1] == ~read_gray_w[DEPTH_LOG2:DEPTH_LOG2-1])
                    && (write_gray[DEPTH_LOG2-2:0] == read_gray_w[DEPTH_LOG2-2:0]);
  assign write_side_ready = read_alive_w;
  assign write_ready = read_alive_w && !write_full;
  assign write_push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!read_alive_w) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // the storage has no reset, because a reset of it would change words under a read of the other side; the pointers qualify every word
  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // read side
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [DEPTH_LOG2:0] write_gray_r;
  logic [DEPTH_LOG2:0] write_gray_r_raw;
  logic                read_pop;

  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_r_raw[i])
    );
  end

  assign write_gray_r = write_alive_r ? write_gray_r_raw : '0;

  assign read_side_ready = write_alive_r;
  assign read_valid = write_alive_r && (read_gray != write_gray_r);
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];
  assign read_pop = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!write_alive_r) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
