--- a/tb/fog_tb.sv
+++ b/tb/fog_tb.sv
@@ -163,9 +163,21 @@
     forever #(period_ns / 2.0) core_clk = ~core_clk;
   end
 
+  // host_clk can be held low and restarted, so that a run sets its phase against core_clk
+  bit host_clk_hold = 0;
+  bit host_clk_held = 0;
+
   initial begin
     #6.1;
-    forever #10.0 host_clk = ~host_clk;
+    forever begin
+      #10.0;
+      host_clk = ~host_clk;
+      if (!host_clk && host_clk_hold) begin
+        host_clk_held = 1;
+        wait (!host_clk_hold);
+        host_clk_held = 0;
+      end
+    end
   end
 
   // CYCLE_COUNT reads 0 in the cycle that starts at the third rising edge after reset_n rises
@@ -852,7 +864,7 @@
   endtask
 
   // While every axis has a packet waiting, rate packets of axes 0, 1 and 2 take turns.
-  task automatic check_rate_turns(input real from_ns, input real to_ns);
+  task automatic check_rate_turns(input real from_ns, input real to_ns, input int minimum = 6);
     int previous = -1;
     int seen = 0;
     for (int i = 0; i < u_host.rate_order.size(); i++) begin
@@ -862,7 +874,7 @@
       previous = u_host.rate_order[i];
       seen++;
     end
-    if (seen < 6) fail($sformatf("only %0d rate packets between %0.1f and %0.1f ns", seen, from_ns, to_ns));
+    if (seen < minimum) fail($sformatf("only %0d rate packets between %0.1f and %0.1f ns", seen, from_ns, to_ns));
   endtask
 
   // with the ADC stopped: every axis whose steps reach DECIMATION has sent its packet
@@ -1135,6 +1147,8 @@
     write_reg(64 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd128});
     check_reg(64 + GEOMETRY);
     write_reg(96 + RAMP_OFFSET, 240);
+    write_reg(32 + RAMP_OFFSET, 100);
+    write_reg(32 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd64});
     write_reg(32 + GEOMETRY, {11'h0, 5'd2, 5'h0, 11'd128});
     check_reg(32 + GEOMETRY);
 
@@ -1327,6 +1341,9 @@
     #20000;
     quiet();
     check_all_axes();
+
+    // host soft resets at 12 phases while rate packets back up
+    host_reset_phases();
     pass();
   endtask
 
@@ -1986,6 +2003,124 @@
     pass();
   endtask
 
+  // host_clk restarted from low, phase / phases of a core period after a core_clk rising edge
+  task automatic restart_host_clk(input int phase, input int phases);
+    host_clk_hold = 1;
+    wait (host_clk_held);
+    @(posedge core_clk);
+    #(period_ns * phase / phases);
+    host_clk_hold = 0;
+  endtask
+
+  // host soft resets while rate packets back up in the transmit FIFO, each at another phase of host_clk against core_clk
+  // A reset nearly always cuts the packet on the lane as it asserts, which the host discards. That packet must end
+  // CUT_FIRST to CUT_LAST host_clk cycles after the write, and every other packet must be whole.
+  localparam int TX_RESET_PHASES = 12;
+  localparam int CUT_FIRST = 6;
+  localparam int CUT_LAST = 10;
+
+  task automatic host_reset_phases();
+    axis_config_t c [3];
+    real resumed_ns;
+    int judged;
+    bit phase_seen [TX_RESET_PHASES];
+    int phases_seen = 0;
+    chip_reset();
+    c[0] = axis_config(64, 1, 1, 2, 3, 10);
+    c[1] = axis_config(32, 3, 1, 2, 0, 7);
+    c[2] = axis_config(32, 2, 1, 2, 5, 9);
+    for (int a = 0; a < 3; a++) begin
+      c[a].decimation = 1;
+      configure_axis(a, c[a]);
+    end
+    write_reg(CONTROL, 7);
+    start_stream();
+    resume_adc();
+    resumed_ns = $realtime;
+    #10000;
+    check_rate_turns(resumed_ns + 3000.0, $realtime);
+    u_host.keep_packets = 1;
+    judged = u_host.lane_packets.size();
+
+    for (int k = 0; k < TX_RESET_PHASES; k++) begin
+      host_request_t r;
+      host_result_t res;
+      longint write_end;
+      int cut = -1;
+      int first = -1;
+      real after_ns;
+
+      // the write, 3 * k cycles later against the lane so that each reset cuts the packet at another symbol
+      while (u_host.host_cycle < u_host.last_end_cycle + 50) @(posedge host_clk);
+      repeat (3 * k) @(posedge host_clk);
+      restart_host_clk(k, TX_RESET_PHASES);
+      r = host_request(HOST_WRITE, SOFT_RESET, 32'h2, 0);
+      r.kind = HOST_AT_CYCLE;
+      r.start_cycle = u_host.host_cycle + 2;
+      host_call(r, res);
+      write_end = u_host.last_end_cycle;
+      scoreboard.host_reset_seen(res.t_end);
+
+      // packets up to the first one that starts after the reset
+      while (first < 0 && u_host.host_cycle < write_end + 200) begin
+        @(posedge host_clk);
+        for (int i = judged; i < u_host.lane_packets.size(); i++) begin
+          if (u_host.lane_packets[i].start_cycle > write_end + CUT_LAST) begin
+            first = i;
+            break;
+          end
+        end
+      end
+      if (first < 0) fail($sformatf("host reset %0d: no packet within 200 host_clk cycles of the write", k));
+      for (int i = judged; i <= first; i++) begin
+        if (u_host.lane_packets[i].whole) continue;
+        if (i == first) fail($sformatf("host reset %0d: the first packet after the reset is cut short (%0d symbols)", k, u_host.lane_packets[i].symbols));
+        if (u_host.lane_packets[i].end_cycle < write_end + CUT_FIRST || u_host.lane_packets[i].end_cycle > write_end + CUT_LAST)
+          fail($sformatf("host reset %0d: a packet of %0d symbols ends %0d host_clk cycles after the write, not as the reset asserts", k,
+                         u_host.lane_packets[i].symbols, u_host.lane_packets[i].end_cycle - write_end));
+        if (cut >= 0) fail($sformatf("host reset %0d: a second packet cut short", k));
+        cut = i;
+      end
+
+      // phase against core_clk of the host_clk edge at which the lane fell
+      if (cut >= 0) begin
+        real edge_ns = u_host.lane_packets[cut].end_ns - 1.0;
+        real phase_ns = edge_ns - cycle0_ns - real'(cycle_at(edge_ns)) * fog_world::core_edge_period_ns;
+        int twelfth = int'($floor(phase_ns / fog_world::core_edge_period_ns * TX_RESET_PHASES)) % TX_RESET_PHASES;
+        if (twelfth < 0) twelfth += TX_RESET_PHASES;
+        if (!phase_seen[twelfth]) phases_seen++;
+        phase_seen[twelfth] = 1;
+        $display("host reset %0d at %0.3f ns after a core_clk edge cuts a packet after %0d symbols, %0d host_clk cycles after the write; the next packet starts at %0d",
+                 k, phase_ns, u_host.lane_packets[cut].symbols, u_host.lane_packets[cut].end_cycle - write_end, u_host.lane_packets[first].start_cycle - write_end);
+      end else begin
+        $display("host reset %0d with the lane idle; the next packet starts %0d host_clk cycles after the write", k, u_host.lane_packets[first].start_cycle - write_end);
+      end
+      judged = first + 1;
+
+      // the response of the write is lost in the reset, and the next command is answered
+      if (u_host.responses.size() != 0) fail($sformatf("host reset %0d: a response 0x%02h reached the host after the write", k, u_host.responses[0].bytes[0]));
+      after_ns = $realtime;
+      check_reg(ID);
+      check_rate_turns(after_ns, $realtime, 2);
+    end
+    $display("FIGURE host_reset_phases %0d", phases_seen);
+    if (phases_seen < 8) fail($sformatf("the resets cut packets at only %0d of %0d phases", phases_seen, TX_RESET_PHASES));
+
+    // Runs of equal steps let a packet after a reset fit several windows of the steps the model holds, so the stream
+    // runs on until the packets settle which steps were lost.
+    #20000;
+    quiet();
+    check_rates_sent();
+    check_reg(RX_ERRORS);
+    for (int i = judged; i < u_host.lane_packets.size(); i++) if (!u_host.lane_packets[i].whole) fail("a packet cut short after the last reset");
+    u_host.keep_packets = 0;
+  endtask
+
+  task automatic run_tx_host_reset();
+    host_reset_phases();
+    pass();
+  endtask
+
   initial begin
     #2;
     case (test)
@@ -2004,6 +2139,7 @@
       "geometry": run_geometry();
       "coincident": run_coincident();
       "adc_soft_reset": run_adc_soft_reset();
+      "tx_host_reset": run_tx_host_reset();
       default: fail($sformatf("unknown test %s", test));
     endcase
   end
--- a/tb/host_agent.sv
+++ b/tb/host_agent.sv
@@ -24,6 +24,18 @@
   string        problem = "";
   bit           monitor_enable = 0;
 
+  // every packet on the transmit lane, kept for a run that judges cut packets itself
+  typedef struct {
+    longint start_cycle;
+    longint end_cycle;
+    real    end_ns;
+    int     symbols;
+    bit     whole;
+  } lane_packet_t;
+
+  bit           keep_packets = 0;
+  lane_packet_t lane_packets [$];
+
   initial begin
     host_rx_valid = 1'b0;
     host_rx_data = 2'b00;
@@ -42,6 +54,7 @@
   int           symbol_count = 0;
   bit [7:0]     current = 0;
   real          packet_start = 0;
+  longint       packet_start_cycle = 0;
 
   always @(posedge host_clk) begin
     #1;
@@ -49,7 +62,10 @@
       symbol_count = 0;
       rx_bytes.delete();
     end else if (host_tx_valid === 1'b1) begin
-      if (symbol_count == 0) packet_start = $realtime;
+      if (symbol_count == 0) begin
+        packet_start = $realtime;
+        packet_start_cycle = host_cycle;
+      end
       current = {current[5:0], host_tx_data};
       symbol_count++;
       if (symbol_count % 4 == 0) rx_bytes.push_back(current);
@@ -62,19 +78,31 @@
     end
   end
 
+  function automatic void keep_packet(input bit whole);
+    lane_packet_t record;
+    record.start_cycle = packet_start_cycle;
+    record.end_cycle = host_cycle;
+    record.end_ns = $realtime;
+    record.symbols = symbol_count;
+    record.whole = whole;
+    lane_packets.push_back(record);
+  endfunction
+
   function automatic void finish_packet();
     host_packet_t p;
     byte unsigned body [$];
     int expected_length;
     bit tolerated = $realtime < tolerate_until_ns;
     if (symbol_count % 4 != 0 || rx_bytes.size() < 2) begin
-      if (tolerated) broken_packets++;
+      if (keep_packets) keep_packet(0);
+      else if (tolerated) broken_packets++;
       else if (problem == "") problem = $sformatf("packet of %0d symbols at %0.1f ns", symbol_count, packet_start);
       return;
     end
     body = rx_bytes[0:rx_bytes.size() - 2];
     if (crc8(body) != rx_bytes[rx_bytes.size() - 1]) begin
-      if (tolerated) broken_packets++;
+      if (keep_packets) keep_packet(0);
+      else if (tolerated) broken_packets++;
       else if (problem == "") problem = $sformatf("packet with a bad CRC at %0.1f ns (first byte 0x%02h)", packet_start, rx_bytes[0]);
       return;
     end
@@ -85,10 +113,12 @@
       default: expected_length = -1;
     endcase
     if (expected_length != rx_bytes.size()) begin
-      if (tolerated) broken_packets++;
+      if (keep_packets) keep_packet(0);
+      else if (tolerated) broken_packets++;
       else if (problem == "") problem = $sformatf("packet 0x%02h of %0d bytes at %0.1f ns", rx_bytes[0], rx_bytes.size(), packet_start);
       return;
     end
+    if (keep_packets) keep_packet(1);
     p.bytes = rx_bytes;
     p.start_ns = packet_start;
     p.end_ns = $realtime;
--- a/tb/transmit_checks.sv
+++ b/tb/transmit_checks.sv
@@ -0,0 +1,142 @@
+`timescale 1ns / 1ps
+
+module transmit_checks #(
+  parameter int POINTER_BITS = 3
+) (
+  input logic                    clk,
+  input logic                    rst_n,
+  input logic                    host_rst_n,
+  input logic                    tx_ready,
+  input logic                    tx_push,
+  input logic                    command_pop,
+  input logic [POINTER_BITS-1:0] command_pointer,
+  input logic                    command_peer_alive
+);
+
+  // time steps of core_clk edges and core reset changes
+  // A reset_n assertion reaches rst_n in its own time step, and the release comes at a core_clk edge.
+  realtime core_edge_ns = -1.0;
+  realtime reset_change_ns = -1.0;
+  realtime changed_ns = -1.0;
+  realtime changed_edge_ns = -1.0;
+  string   changed_name = "";
+
+  always @(posedge clk) begin
+    core_edge_ns = $realtime;
+    if (changed_ns == core_edge_ns) changed_ns = -1.0;
+  end
+
+  always @(rst_n) begin
+    reset_change_ns = $realtime;
+    if (changed_ns == reset_change_ns) changed_ns = -1.0;
+  end
+
+  // A change is held until the time step is left, because the edge that allows it may come later in the same step.
+  task automatic note_change(input string name, input logic previous, input logic current);
+    if ($isunknown(previous) || $isunknown(current)) return;
+    if ($realtime == core_edge_ns || $realtime == reset_change_ns) return;
+    if (changed_ns < 0) begin
+      changed_ns = $realtime;
+      changed_edge_ns = core_edge_ns;
+      changed_name = name;
+    end
+  endtask
+
+  logic tx_ready_seen;
+  logic tx_push_seen;
+
+  always @(tx_ready) begin
+    note_change("tx_ready", tx_ready_seen, tx_ready);
+    tx_ready_seen = tx_ready;
+  end
+
+  always @(tx_push) begin
+    note_change("the transmit FIFO's write handshake", tx_push_seen, tx_push);
+    tx_push_seen = tx_push;
+  end
+
+  always @(clk or rst_n or host_rst_n or tx_ready or tx_push) begin
+    if (changed_ns >= 0 && $realtime > changed_ns) begin
+      $display("BENCH FAIL transmit: %s changed at %0.3f ns, between core_clk edges (the last at %0.3f ns)",
+               changed_name, changed_ns, changed_edge_ns);
+      changed_ns = -1.0;
+    end
+  end
+
+  // command FIFO pop taken at the last core edge
+  logic popped;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      popped <= 1'b0;
+    end else begin
+      popped <= command_pop;
+    end
+  end
+
+  // Judged at the moment host_rst_n falls, from the values just before it, because at zero delay a pop set up for
+  // the closing edge vanishes. A reset_n assertion resets the core side with it and is left out.
+  command_pop_at_host_reset: assert property (@(negedge host_rst_n) disable iff (!rst_n) !popped && !command_pop)
+    else $display("BENCH FAIL transmit: host_rst_n fell at %0.3f ns in a core cycle %s a command FIFO pop", $realtime,
+                  popped ? "that opened with" : "that was to close with");
+
+  // write pointer steps on the core side of the command FIFO
+  function automatic logic [POINTER_BITS-1:0] next_code(input logic [POINTER_BITS-1:0] code);
+    logic [POINTER_BITS-1:0] binary;
+    binary[POINTER_BITS-1] = code[POINTER_BITS-1];
+    for (int i = POINTER_BITS - 2; i >= 0; i--) binary[i] = binary[i + 1] ^ code[i];
+    binary = binary + 1'b1;
+    return binary ^ (binary >> 1);
+  endfunction
+
+  // A host reset clears the write pointer, so any step between its assertion and the flush is a jump, even one that
+  // looks like the next code (from 100 to 000).
+  int host_resets = 0;
+  int host_resets_flushed = 0;
+
+  always @(negedge host_rst_n) begin
+    if (rst_n === 1'b1) host_resets++;
+  end
+
+  logic [POINTER_BITS-1:0] pointer_last;
+  logic                    pointer_jumped;
+  logic                    jump_now;
+  logic [POINTER_BITS-1:0] jump_from;
+  logic [POINTER_BITS-1:0] jump_to;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pointer_last = '0;
+      pointer_jumped = 1'b0;
+      host_resets_flushed = host_resets;
+    end else if (command_peer_alive !== 1'b1) begin
+      pointer_last = '0;
+      pointer_jumped = 1'b0;
+      host_resets_flushed = host_resets;
+    end else begin
+      jump_now = command_pointer != pointer_last
+              && (command_pointer != next_code(pointer_last) || host_resets != host_resets_flushed);
+      if (jump_now) begin
+        jump_from = pointer_last;
+        jump_to = command_pointer;
+      end
+      if (command_pop === 1'b1 && (pointer_jumped || jump_now))
+        $display("BENCH FAIL transmit: command FIFO pop at %0.3f ns after its synchronized write pointer jumped from %b to %b without a flush",
+                 $realtime, jump_from, jump_to);
+      pointer_jumped = pointer_jumped || jump_now;
+      pointer_last = command_pointer;
+    end
+  end
+
+endmodule
+
+bind host_link transmit_checks u_transmit_checks (
+  .clk                (clk),
+  .rst_n              (rst_n),
+  .host_rst_n         (host_rst_n),
+  .tx_ready           (tx_ready),
+  .tx_push            (tx_push_valid && tx_push_ready),
+  .command_pop        (command_valid && command_ready),
+  .command_pointer    (u_command_fifo.write_gray_r),
+  .command_peer_alive (u_command_fifo.write_alive_r)
+);
