`timescale 1ns / 1ps

module capture_checks (
  input logic clk,
  input logic rst_n,
  input logic adc_rst_n,
  input logic word_pop
);

  // pop taken at the last core edge
  logic popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= word_pop;
    end
  end

  // The write-side reset drops read_valid between core edges, and at zero delay a pop set up for the next edge then
  // simply vanishes. Both the pop taken at the edge that opened the cycle and the one set up for the edge that closes
  // it are therefore judged at the moment adc_rst_n falls. A reset_n assertion aborts the pop with the core.
  pop_at_reset_fall: assert property (@(negedge adc_rst_n) disable iff (!rst_n) !popped && !word_pop)
    else $display("BENCH FAIL capture: adc_rst_n fell at %0.3f ns in a core cycle %s a word pop", $realtime,
                  popped ? "that opened with" : "that was to close with");

  pop_in_reset: assert property (@(posedge clk) disable iff (!rst_n) !adc_rst_n |-> !word_pop)
    else $display("BENCH FAIL capture: a word popped at %0.3f ns while adc_rst_n is low", $realtime);

endmodule

bind adc_capture capture_checks u_capture_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .adc_rst_n (adc_rst_n),
  .word_pop  (word_pop)
);
