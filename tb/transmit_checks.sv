`timescale 1ns / 1ps

module transmit_checks #(
  parameter int POINTER_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    host_rst_n,
  input logic                    tx_ready,
  input logic                    tx_push,
  input logic                    command_pop,
  input logic [POINTER_BITS-1:0] command_pointer,
  input logic                    command_peer_alive
);

  // time steps of core_clk edges and core reset changes
  // A reset_n assertion reaches rst_n in its own time step, and the release comes at a core_clk edge.
  realtime core_edge_ns = -1.0;
  realtime reset_change_ns = -1.0;
  realtime changed_ns = -1.0;
  realtime changed_edge_ns = -1.0;
  string   changed_name = "";

  always @(posedge clk) begin
    core_edge_ns = $realtime;
    if (changed_ns == core_edge_ns) changed_ns = -1.0;
  end

  always @(rst_n) begin
    reset_change_ns = $realtime;
    if (changed_ns == reset_change_ns) changed_ns = -1.0;
  end

  // A change is held until the time step is left, because the edge that allows it may come later in the same step.
  task automatic note_change(input string name, input logic previous, input logic current);
    if ($isunknown(previous) || $isunknown(current)) return;
    if ($realtime == core_edge_ns || $realtime == reset_change_ns) return;
    if (changed_ns < 0) begin
      changed_ns = $realtime;
      changed_edge_ns = core_edge_ns;
      changed_name = name;
    end
  endtask

  logic tx_ready_seen;
  logic tx_push_seen;

  always @(tx_ready) begin
    note_change("tx_ready", tx_ready_seen, tx_ready);
    tx_ready_seen = tx_ready;
  end

  always @(tx_push) begin
    note_change("the transmit FIFO's write handshake", tx_push_seen, tx_push);
    tx_push_seen = tx_push;
  end

  always @(clk or rst_n or host_rst_n or tx_ready or tx_push) begin
    if (changed_ns >= 0 && $realtime > changed_ns) begin
      $display("BENCH FAIL transmit: %s changed at %0.3f ns, between core_clk edges (the last at %0.3f ns)",
               changed_name, changed_ns, changed_edge_ns);
      changed_ns = -1.0;
    end
  end

  // command FIFO pop taken at the last core edge
  logic popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= command_pop;
    end
  end

  // Judged at the moment host_rst_n falls, from the values just before it, because at zero delay a pop set up for
  // the closing edge vanishes. A reset_n assertion resets the core side with it and is left out.
  command_pop_at_host_reset: assert property (@(negedge host_rst_n) disable iff (!rst_n) !popped && !command_pop)
    else $display("BENCH FAIL transmit: host_rst_n fell at %0.3f ns in a core cycle %s a command FIFO pop", $realtime,
                  popped ? "that opened with" : "that was to close with");

  // write pointer steps on the core side of the command FIFO
  function automatic logic [POINTER_BITS-1:0] next_code(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) binary[i] = binary[i + 1] ^ code[i];
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // A host reset clears the write pointer, so any step between its assertion and the flush is a jump, even one that
  // looks like the next code (from 100 to 000).
  int host_resets = 0;
  int host_resets_flushed = 0;

  always @(negedge host_rst_n) begin
    if (rst_n === 1'b1) host_resets++;
  end

  logic [POINTER_BITS-1:0] pointer_last;
  logic                    pointer_jumped;
  logic                    jump_now;
  logic [POINTER_BITS-1:0] jump_from;
  logic [POINTER_BITS-1:0] jump_to;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_last = '0;
      pointer_jumped = 1'b0;
      host_resets_flushed = host_resets;
    end else if (command_peer_alive !== 1'b1) begin
      pointer_last = '0;
      pointer_jumped = 1'b0;
      host_resets_flushed = host_resets;
    end else begin
      jump_now = command_pointer != pointer_last
              && (command_pointer != next_code(pointer_last) || host_resets != host_resets_flushed);
      if (jump_now) begin
        jump_from = pointer_last;
        jump_to = command_pointer;
      end
      if (command_pop === 1'b1 && (pointer_jumped || jump_now))
        $display("BENCH FAIL transmit: command FIFO pop at %0.3f ns after its synchronized write pointer jumped from %b to %b without a flush",
                 $realtime, jump_from, jump_to);
      pointer_jumped = pointer_jumped || jump_now;
      pointer_last = command_pointer;
    end
  end

endmodule

bind host_link transmit_checks u_transmit_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .host_rst_n         (host_rst_n),
  .tx_ready           (tx_ready),
  .tx_push            (tx_push_valid && tx_push_ready),
  .command_pop        (command_valid && command_ready),
  .command_pointer    (u_command_fifo.write_gray_r),
  .command_peer_alive (u_command_fifo.write_alive_r)
);
