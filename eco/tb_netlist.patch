--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -284,6 +284,29 @@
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
@@ -296,6 +319,7 @@
       end
     end
   end
+`endif
 
   // per-axis configuration: geometry, the last segment weighting every bin, loop coefficients
   logic [31:0] geometry [3] = '{32'h0001_0040, 32'h0002_0020, 32'h0001_0040};
