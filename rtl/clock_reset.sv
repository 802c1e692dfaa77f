module clock_reset (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic host_clk,
  input  logic jtag_tck,
  input  logic reset_n,
  input  logic jtag_trst_n,
  input  logic test_mode,
  input  logic adc_soft_reset,
  input  logic host_soft_reset,
  output logic adc_clk_rise,
  output logic adc_clk_fall,
  output logic host_clk_int,
  output logic dac_clk_int,
  output logic dac_clk_out,
  output logic dac_phase,
  output logic core_rst_n,
  output logic adc_rst_n,
  output logic host_rst_n,
  output logic dac_rst_n,
  output logic jtag_rst_n,
  output logic adc_in_reset,
  output logic adc_reset_pending,
  output logic host_in_reset,
  output logic host_alive
);

  // test clock selection
  logic adc_clk_inverted;

  clock_mux u_adc_rise_mux (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (adc_clk_rise)
  );

  clock_inverter u_adc_inverter (
    .clk   (adc_clk),
    .clk_n (adc_clk_inverted)
  );

  // the test clock is not inverted here, so every scanned flop shifts on the rising edge
  clock_mux u_adc_fall_mux (
    .clk0    (adc_clk_inverted),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (adc_clk_fall)
  );

  clock_mux u_host_mux (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (host_clk_int)
  );

  // core reset
  logic core_sync_rst_n;

  sync_cell u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (reset_n),
    .d     (1'b1),
    .q     (core_sync_rst_n)
  );

  test_mux u_core_reset_mux (
    .functional (core_sync_rst_n),
    .scan       (reset_n),
    .select     (test_mode),
    .out        (core_rst_n)
  );

  // dac clock divider
  logic dac_divider;
  logic dac_phase_reg;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dac_divider <= 1'b0;
      dac_phase_reg <= 1'b1;
    end else begin
      dac_divider <= !dac_divider;
      dac_phase_reg <= !dac_phase_reg;
    end
  end

  assign dac_phase = dac_phase_reg;

  // dac_clk_int is core_clk gated on every other edge, not the divider output, because a clock taken from a register lets the dac registers see core values of the same edge in simulation
  clock_gate u_dac_clock_gate (
    .clk         (core_clk),
    .enable      (dac_phase_reg),
    .test_enable (test_mode),
    .gated_clk   (dac_clk_int)
  );

  // forwarded clock, rising with dac_clk_int at half duty
  clock_mux u_dac_forward_mux (
    .clk0    (dac_divider),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (dac_clk_out)
  );

  // dac reset
  logic dac_sync_rst_n;

  sync_cell u_dac_reset_sync (
    .clk   (dac_clk_int),
    .rst_n (reset_n),
    .d     (1'b1),
    .q     (dac_sync_rst_n)
  );

  test_mux u_dac_reset_mux (
    .functional (dac_sync_rst_n),
    .scan       (reset_n),
    .select     (test_mode),
    .out        (dac_rst_n)
  );

  // jtag reset
  // reset_n also resets the TAP, so that EXTEST can never be left selected after power-up with jtag_tck stopped
  logic jtag_source_rst_n;
  logic jtag_sync_rst_n;

  assign jtag_source_rst_n = jtag_trst_n & reset_n;

  sync_cell u_jtag_reset_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_source_rst_n),
    .d     (1'b1),
    .q     (jtag_sync_rst_n)
  );

  test_mux u_jtag_reset_mux (
    .functional (jtag_sync_rst_n),
    .scan       (jtag_source_rst_n),
    .select     (test_mode),
    .out        (jtag_rst_n)
  );

  // adc and host resets with their soft pulses
  logic [1:0] domain_clk;
  logic [1:0] domain_soft_reset;
  logic [1:0] domain_rst_n;
  logic [1:0] domain_in_reset;

  assign domain_clk = {host_clk_int, adc_clk_rise};
  assign domain_soft_reset = {host_soft_reset, adc_soft_reset};
  assign adc_rst_n = domain_rst_n[0];
  assign host_rst_n = domain_rst_n[1];
  assign adc_in_reset = domain_in_reset[0];
  assign host_in_reset = domain_in_reset[1];

  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    logic       sync_rst_n;
    logic       base_rst_n;
    logic       request_toggle;
    logic       request_seen;
    logic       request_last;
    logic       pulse_active;
    logic [3:0] pulse_count;
    logic       pulse_start;
    logic       combined_rst_n;
    logic       domain_alive;
    logic       alive_core;
    logic       request_change;

    sync_cell u_reset_sync (
      .clk   (domain_clk[domain]),
      .rst_n (reset_n),
      .d     (1'b1),
      .q     (sync_rst_n)
    );

    test_mux u_base_reset_mux (
      .functional (sync_rst_n),
      .scan       (reset_n),
      .select     (test_mode),
      .out        (base_rst_n)
    );

    // soft request crosses as a toggle
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        request_toggle <= 1'b0;
      end else if (request_change) begin
        request_toggle <= !request_toggle;
      end
    end

    sync_cell u_request_sync (
      .clk   (domain_clk[domain]),
      .rst_n (base_rst_n),
      .d     (request_toggle),
      .q     (request_seen)
    );

    // pulse of 16 domain cycles
    assign pulse_start = request_seen ^ request_last;

    always_ff @(posedge domain_clk[domain] or negedge base_rst_n) begin
      if (!base_rst_n) begin
        request_last <= 1'b0;
        pulse_active <= 1'b0;
        pulse_count <= '0;
      end else begin
        request_last <= request_seen;
        if (pulse_start) begin
          pulse_active <= 1'b1;
          pulse_count <= '0;
        end else if (pulse_active) begin
          pulse_count <= pulse_count + 1'b1;
          if (pulse_count == 4'd15) begin
            pulse_active <= 1'b0;
          end
        end
      end
    end

    // The capture unit waits for the pulse of its last request, because adc_in_reset alone is also high
    // while the domain still holds its reset_n reset, before a request has been seen.
    if (domain == 0) begin : g_served
      logic pulse_served;
      logic served_core;
      logic request_open;
      logic request_again;

      always_ff @(posedge domain_clk[domain] or negedge base_rst_n) begin
        if (!base_rst_n) begin
          pulse_served <= 1'b0;
        end else if (!pulse_start && pulse_active && pulse_count == 4'd15) begin
          pulse_served <= request_last;
        end
      end

      sync_cell u_served_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (pulse_served),
        .q     (served_core)
      );

      // A commit while a request is open is kept and toggled only once the pulse has been served. A second toggle
      // could otherwise cancel one that the domain has already taken and end the wait before that pulse.
      assign request_open = served_core != request_toggle;
      assign request_change = !request_open && (domain_soft_reset[domain] || request_again);

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          request_again <= 1'b0;
        end else if (request_open) begin
          request_again <= request_again || domain_soft_reset[domain];
        end else begin
          request_again <= 1'b0;
        end
      end

      assign adc_reset_pending = request_open || request_again;
    end else begin : g_request
      assign request_change = domain_soft_reset[domain];
    end

    // both terms come from flops of this domain, so the release stays synchronous
    assign combined_rst_n = sync_rst_n && !pulse_active;

    test_mux u_domain_reset_mux (
      .functional (combined_rst_n),
      .scan       (reset_n),
      .select     (test_mode),
      .out        (domain_rst_n[domain])
    );

    // status view in the core domain
    always_ff @(posedge domain_clk[domain] or negedge domain_rst_n[domain]) begin
      if (!domain_rst_n[domain]) begin
        domain_alive <= 1'b0;
      end else begin
        domain_alive <= 1'b1;
      end
    end

    sync_cell u_alive_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (domain_alive),
      .q     (alive_core)
    );

    assign domain_in_reset[domain] = !alive_core;

    // the host domain's registered reset state, 0 while it is in reset, for the transmit FIFO's synchronizer
    if (domain == 1) begin : g_alive_out
      assign host_alive = domain_alive;
    end
  end

endmodule
