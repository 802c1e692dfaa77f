--- a/rtl/adc_capture.sv
+++ b/rtl/adc_capture.sv
@@ -65,6 +65,7 @@
     .write_ready      (write_ready),
     .write_data       ({early_sample, rise_capture}),
     .write_side_ready (write_side_ready),
+    .read_alive       (1'b1),
     .read_clk         (clk),
     .read_rst_n       (rst_n),
     .read_valid       (word_valid),
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -1,6 +1,9 @@
 module async_fifo #(
   parameter int WIDTH      = 8,
-  parameter int DEPTH_LOG2 = 3
+  parameter int DEPTH_LOG2 = 3,
+  // 1: the write side sees the read domain's reset through read_alive and a two-flop synchronizer on
+  // write_clk, for assertion as well as release, so that write_ready changes only at write_clk edges
+  parameter bit SYNC_READ_ALIVE = 1'b0
 ) (
   input  logic             write_clk,
   input  logic             write_rst_n,
@@ -8,6 +11,7 @@
   output logic             write_ready,
   input  logic [WIDTH-1:0] write_data,
   output logic             write_side_ready,
+  input  logic             read_alive,
   input  logic             read_clk,
   input  logic             read_rst_n,
   output logic             read_valid,
@@ -24,10 +28,12 @@
   logic read_alive_w;
   logic write_alive_r;
 
+  // With SYNC_READ_ALIVE the synchronizer has no reset: read_alive is 0 while the read domain is in reset,
+  // and reset_n holds that domain in reset, so the write_clk edges that release the write side flush it.
   sync_cell u_read_reset_sync (
     .clk   (write_clk),
-    .rst_n (read_rst_n),
-    .d     (1'b1),
+    .rst_n (SYNC_READ_ALIVE ? 1'b1 : read_rst_n),
+    .d     (SYNC_READ_ALIVE ? read_alive : 1'b1),
     .q     (read_alive_w)
   );
 
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -21,7 +21,8 @@
   output logic jtag_rst_n,
   output logic adc_in_reset,
   output logic adc_reset_pending,
-  output logic host_in_reset
+  output logic host_in_reset,
+  output logic host_alive
 );
 
   // test clock selection
@@ -270,6 +271,11 @@
     );
 
     assign domain_in_reset[domain] = !alive_core;
+
+    // the host domain's registered reset state, 0 while it is in reset, for the transmit FIFO's synchronizer
+    if (domain == 1) begin : g_alive_out
+      assign host_alive = domain_alive;
+    end
   end
 
 endmodule
--- a/rtl/fog_core.sv
+++ b/rtl/fog_core.sv
@@ -43,6 +43,7 @@
   logic adc_in_reset;
   logic adc_reset_pending;
   logic host_in_reset;
+  logic host_alive;
   logic adc_soft_reset;
   logic host_soft_reset;
 
@@ -69,7 +70,8 @@
     .jtag_rst_n        (jtag_rst_n),
     .adc_in_reset      (adc_in_reset),
     .adc_reset_pending (adc_reset_pending),
-    .host_in_reset     (host_in_reset)
+    .host_in_reset     (host_in_reset),
+    .host_alive        (host_alive)
   );
 
   // capture
@@ -354,6 +356,7 @@
   host_link u_host_link (
     .host_clk        (host_clk_int),
     .host_rst_n      (host_rst_n),
+    .host_alive      (host_alive),
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .host_rx_valid   (host_rx_valid),
--- a/rtl/host_link.sv
+++ b/rtl/host_link.sv
@@ -1,6 +1,7 @@
 module host_link (
   input  logic        host_clk,
   input  logic        host_rst_n,
+  input  logic        host_alive,
   input  logic        clk,
   input  logic        rst_n,
   input  logic        host_rx_valid,
@@ -172,6 +173,7 @@
     .write_ready      (command_push_ready),
     .write_data       (command_push_word),
     .write_side_ready (unused_command_write_side_ready),
+    .read_alive       (1'b1),
     .read_clk         (clk),
     .read_rst_n       (rst_n),
     .read_valid       (command_valid),
@@ -210,9 +212,11 @@
     end
   end
 
+  // the core side sees a host reset only at core_clk edges, through the synchronizer of host_alive
   async_fifo #(
-    .WIDTH      (9),
-    .DEPTH_LOG2 (3)
+    .WIDTH           (9),
+    .DEPTH_LOG2      (3),
+    .SYNC_READ_ALIVE (1'b1)
   ) u_transmit_fifo (
     .write_clk        (clk),
     .write_rst_n      (rst_n),
@@ -220,6 +224,7 @@
     .write_ready      (tx_push_ready),
     .write_data       ({tx_last, tx_byte}),
     .write_side_ready (tx_write_side_ready),
+    .read_alive       (host_alive),
     .read_clk         (host_clk),
     .read_rst_n       (host_rst_n),
     .read_valid       (tx_pop_valid),
