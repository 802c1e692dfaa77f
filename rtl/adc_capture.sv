module adc_capture (
  input  logic        adc_clk_rise,
  input  logic        adc_clk_fall,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_data,
  input  logic        adc_overrange,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset_commit,
  input  logic        adc_in_reset,
  input  logic        reset_pending,
  output logic        sample_valid,
  output logic [11:0] sample_data,
  output logic        sample_overrange,
  output logic        stream_break,
  output logic        fifo_ready
);

  // pad registers, one per adc_clk edge
  logic [12:0] fall_capture;
  logic [12:0] rise_capture;
  logic [12:0] early_sample;
  logic        capture_primed;

  always_ff @(posedge adc_clk_fall or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      fall_capture <= '0;
    end else begin
      fall_capture <= {adc_overrange, adc_data};
    end
  end

  // early_sample takes the falling-edge register half a cycle after its launch
  always_ff @(posedge adc_clk_rise or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      rise_capture <= '0;
      early_sample <= '0;
      capture_primed <= 1'b0;
    end else begin
      rise_capture <= {adc_overrange, adc_data};
      early_sample <= fall_capture;
      capture_primed <= 1'b1;
    end
  end

  // clock crossing
  logic        word_valid;
  logic [25:0] word_data;
  logic        word_pop;
  logic        read_side_ready;

  // a full FIFO would drop the word, which its depth rules out at 100 MSPS
  /* verilator lint_off UNUSEDSIGNAL */
  logic        write_ready;
  logic        write_side_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
    .WIDTH      (26),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .write_clk        (adc_clk_rise),
    .write_rst_n      (adc_rst_n),
    .write_valid      (capture_primed),
    .write_ready      (write_ready),
    .write_data       ({early_sample, rise_capture}),
    .write_side_ready (write_side_ready),
    .read_alive       (1'b1),
    .read_clk         (clk),
    .read_rst_n       (rst_n),
    .read_valid       (word_valid),
    .read_ready       (word_pop),
    .read_data        (word_data),
    .read_side_ready  (read_side_ready)
  );

  // pop stop for an adc soft reset
  // A write-side reset reaches the read side of the FIFO at once, so a pop in the core cycle where it asserts
  // could take a torn word. Pops stop at the commit and resume once the pulse of the last request has ended
  // and the adc domain has been seen out of reset.
  logic reset_wait;
  logic pop_stop;

  assign pop_stop = soft_reset_commit || reset_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wait <= 1'b0;
    end else if (soft_reset_commit) begin
      reset_wait <= 1'b1;
    end else if (!reset_pending && !adc_in_reset) begin
      reset_wait <= 1'b0;
    end
  end

  // two samples per word
  logic        second_pending;
  logic [12:0] second_sample;

  assign word_pop = word_valid && !second_pending && !pop_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_sample <= '0;
      sample_valid <= 1'b0;
      sample_data <= '0;
      sample_overrange <= 1'b0;
    end else begin
      sample_valid <= word_pop || second_pending;
      if (word_pop) begin
        second_pending <= 1'b1;
        second_sample <= word_data[12:0];
        {sample_overrange, sample_data} <= word_data[25:13];
      end else if (second_pending) begin
        second_pending <= 1'b0;
        {sample_overrange, sample_data} <= second_sample;
      end
    end
  end

  // stream break at the commit, and again when the FIFO comes back after the flush
  // The second break comes before the first pop after the flush, so the filling records hold no sample
  // and the sequencer still holds the first break for its next sample: it changes nothing.
  logic ready_last;
  logic ready_seen;
  logic flush_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
      ready_seen <= 1'b0;
      flush_break <= 1'b0;
    end else begin
      ready_last <= read_side_ready;
      if (read_side_ready) begin
        ready_seen <= 1'b1;
      end
      flush_break <= read_side_ready && !ready_last && ready_seen;
    end
  end

  assign stream_break = soft_reset_commit || flush_break;

  assign fifo_ready = read_side_ready;

endmodule
