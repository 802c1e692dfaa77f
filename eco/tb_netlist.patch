--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -239,13 +239,26 @@
   int           symbols = 0;
   logic [7:0]   tx_shift = '0;
   int           rate_packets = 0;
+  // a host soft reset may cut the one packet that it meets, so a short or bad packet that starts before
+  // cut_before passes, once
+  real          packet_start = 0.0;
+  real          cut_before = -1.0;
+  int           cut_packets = 0;
 
   always @(posedge host_clk) begin
     #1;
     if (checking && host_tx_valid === 1'b1) begin
+      if (symbols == 0) packet_start = $realtime;
       tx_shift = {tx_shift[5:0], host_tx_data};
       symbols++;
       if (symbols % 4 == 0) tx_bytes.push_back(tx_shift);
+    end else if (symbols > 0 && (symbols % 4 != 0 || tx_bytes.size() < 2
+                                 || crc8(tx_bytes[0:tx_bytes.size() - 2]) != tx_bytes[tx_bytes.size() - 1])
+                 && packet_start < cut_before && cut_packets == 0) begin
+      $display("packet of %0d symbols started at %0.3f ns cut by the host soft reset", symbols, packet_start);
+      cut_packets++;
+      symbols = 0;
+      tx_bytes.delete();
     end else if (symbols > 0) begin
       if (symbols % 4 != 0 || tx_bytes.size() < 2) fail($sformatf("packet of %0d symbols", symbols));
       if (crc8(tx_bytes[0:tx_bytes.size() - 2]) != tx_bytes[tx_bytes.size() - 1]) fail("packet with a bad CRC");
@@ -284,6 +297,29 @@
   endtask
 
   // the sram arrays must start unknown
+`ifdef RESET_X_NETLIST
+  // A flat netlist names each macro with one escaped identifier, which a generate loop cannot build, so the
+  // twelve are listed.
+  task automatic sram_start(input int number, input logic [31:0] word);
+    if (!$isunknown(word)) fail($sformatf("sram %0d does not start unknown", number));
+  endtask
+
+  initial begin
+    #0.1;
+    sram_start(0, dut.\u_core.u_accumulator.g_axis[0].g_pair[0].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(1, dut.\u_core.u_accumulator.g_axis[0].g_pair[1].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(2, dut.\u_core.u_accumulator.g_axis[0].g_pair[0].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(3, dut.\u_core.u_accumulator.g_axis[0].g_pair[1].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(4, dut.\u_core.u_accumulator.g_axis[1].g_pair[0].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(5, dut.\u_core.u_accumulator.g_axis[1].g_pair[1].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(6, dut.\u_core.u_accumulator.g_axis[1].g_pair[0].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(7, dut.\u_core.u_accumulator.g_axis[1].g_pair[1].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(8, dut.\u_core.u_accumulator.g_axis[2].g_pair[0].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(9, dut.\u_core.u_accumulator.g_axis[2].g_pair[1].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(10, dut.\u_core.u_accumulator.g_axis[2].g_pair[0].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+    sram_start(11, dut.\u_core.u_accumulator.g_axis[2].g_pair[1].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
+  end
+`else
   for (genvar axis = 0; axis < 3; axis++) begin : g_axis
     for (genvar parity = 0; parity < 2; parity++) begin : g_parity
       for (genvar record = 0; record < 2; record++) begin : g_record
@@ -296,6 +332,7 @@
       end
     end
   end
+`endif
 
   // per-axis configuration: geometry, the last segment weighting every bin, loop coefficients
   logic [31:0] geometry [3] = '{32'h0001_0040, 32'h0002_0020, 32'h0001_0040};
@@ -363,6 +400,27 @@
       if (words[axis] == 0) fail($sformatf("no dac word for axis %0d", axis));
       $display("axis %0d: records %0d, dac words %0d, step %0d, gain %h", axis, count[axis], words[axis], $signed(step), gain);
     end
+
+    // a host soft reset while rate packets flow: every output stays known, the reset cuts at most the one packet
+    // that it meets, and the link then answers and sends whole rate packets again; the write's response is lost
+    // in the reset (interface document, section "Packets, chip to host")
+    begin
+      int rate_before;
+      send_packet('{8'h57, 8'h02, 8'h00, 8'h00, 8'h00, 8'h02});
+      cut_before = $realtime + 40 * 2 * HOST_HALF_NS;
+      repeat (100) @(posedge host_clk);
+      responses.delete();
+      rate_before = rate_packets;
+      read_register(8'h00, value);
+      if (value !== 32'h464F4731) fail($sformatf("ID reads %h after the host soft reset", value));
+      deadline = $realtime + 100000.0;
+      while (rate_packets < rate_before + 3) begin
+        if ($realtime > deadline) fail($sformatf("%0d rate packets after the host soft reset", rate_packets - rate_before));
+        @(posedge host_clk);
+      end
+      $display("host soft reset: %0d packet cut, %0d whole rate packets and the ID read after it",
+               cut_packets, rate_packets - rate_before);
+    end
     repeat (200) @(posedge core_clk);
 
     $display("%0d samples of the control outputs, %0d rate packets, all known", samples, rate_packets);
