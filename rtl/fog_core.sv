module fog_core
  import fog_pkg::*;
#(
  parameter int LOOP_MULTIPLIERS = 2
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        host_clk,
  input  logic        jtag_tck,
  input  logic        reset_n,
  input  logic        jtag_trst_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [11:0] adc_data,
  input  logic        adc_overrange,
  input  logic        host_rx_valid,
  input  logic [1:0]  host_rx_data,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        host_tx_valid,
  output logic [1:0]  host_tx_data,
  output logic        jtag_tdo,
  output logic        jtag_tdo_enable,
  output logic        dac_clk,
  output logic        dac_load,
  output logic [1:0]  dac_select,
  output logic [15:0] dac_data,
  output logic [1:0]  slot_select
);

  // clocks and resets
  logic adc_clk_rise;
  logic adc_clk_fall;
  logic host_clk_int;
  logic dac_clk_int;
  logic dac_clk_out;
  logic dac_phase;
  logic core_rst_n;
  logic adc_rst_n;
  logic host_rst_n;
  logic dac_rst_n;
  logic jtag_rst_n;
  logic adc_in_reset;
  logic adc_reset_pending;
  logic host_in_reset;
  logic host_alive;
  logic adc_soft_reset;
  logic host_soft_reset;

  clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .adc_clk           (adc_clk),
    .host_clk          (host_clk),
    .jtag_tck          (jtag_tck),
    .reset_n           (reset_n),
    .jtag_trst_n       (jtag_trst_n),
    .test_mode         (test_mode),
    .adc_soft_reset    (adc_soft_reset),
    .host_soft_reset   (host_soft_reset),
    .adc_clk_rise      (adc_clk_rise),
    .adc_clk_fall      (adc_clk_fall),
    .host_clk_int      (host_clk_int),
    .dac_clk_int       (dac_clk_int),
    .dac_clk_out       (dac_clk_out),
    .dac_phase         (dac_phase),
    .core_rst_n        (core_rst_n),
    .adc_rst_n         (adc_rst_n),
    .host_rst_n        (host_rst_n),
    .dac_rst_n         (dac_rst_n),
    .jtag_rst_n        (jtag_rst_n),
    .adc_in_reset      (adc_in_reset),
    .adc_reset_pending (adc_reset_pending),
    .host_in_reset     (host_in_reset),
    .host_alive        (host_alive)
  );

  // capture
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        sample_overrange;
  logic        stream_break;
  logic        fifo_ready;

  adc_capture u_adc_capture (
    .adc_clk_rise      (adc_clk_rise),
    .adc_clk_fall      (adc_clk_fall),
    .adc_rst_n         (adc_rst_n),
    .adc_data          (adc_data),
    .adc_overrange     (adc_overrange),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .soft_reset_commit (adc_soft_reset),
    .adc_in_reset      (adc_in_reset),
    .reset_pending     (adc_reset_pending),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_overrange  (sample_overrange),
    .stream_break      (stream_break),
    .fifo_ready        (fifo_ready)
  );

  // configuration fields
  logic [AXES-1:0]                     axis_enable;
  logic [5:0]                          settle;
  logic [AXES-1:0][10:0]               bin_count;
  logic [AXES-1:0][4:0]                bin_width;
  logic [AXES-1:0][9:0]                periods;
  logic [AXES-1:0][7:0]                slot_periods;
  logic [AXES-1:0][13:0]               offset;
  logic [AXES-1:0][13:0]               ramp_offset;
  logic [AXES-1:0][31:0]               depth;
  logic [AXES-1:0][31:0]               kp;
  logic [AXES-1:0][31:0]               ki;
  logic [AXES-1:0][31:0]               kg;
  logic [AXES-1:0][19:0]               shift;
  logic [AXES-1:0][3:0]                lane_select;
  logic [AXES-1:0][15:0]               decimation;
  logic [AXES-1:0][SEGMENTS-1:0][23:0] segments;
  logic [AXES-1:0]                     axis_restart;
  logic                                gain_write;
  logic [1:0]                          gain_write_axis;
  logic [23:0]                         gain_write_value;

  // sequencer to accumulator and loop
  logic                                tag_valid;
  logic [1:0]                          tag_axis;
  logic [9:0]                          tag_bin;
  logic [11:0]                         tag_sample;
  logic                                tag_period_end;
  logic [AXES-1:0]                     word_request;
  logic [AXES-1:0]                     word_bias;
  logic [AXES-1:0]                     word_ramp;
  logic [AXES-1:0]                     word_restart;
  logic [AXES-1:0]                     axis_ready;
  logic                                accept_hold;
  logic [1:0]                          slot_select_seq;

  slot_sequencer u_slot_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .stream_break   (stream_break),
    .axis_enable    (axis_enable),
    .settle         (settle),
    .bin_count      (bin_count),
    .bin_width      (bin_width),
    .slot_periods   (slot_periods),
    .offset         (offset),
    .ramp_offset    (ramp_offset),
    .axis_restart   (axis_restart),
    .axis_ready     (axis_ready),
    .accept_hold    (accept_hold),
    .slot_select    (slot_select_seq),
    .tag_valid      (tag_valid),
    .tag_axis       (tag_axis),
    .tag_bin        (tag_bin),
    .tag_sample     (tag_sample),
    .tag_period_end (tag_period_end),
    .word_request   (word_request),
    .word_bias      (word_bias),
    .word_ramp      (word_ramp),
    .word_restart   (word_restart)
  );

  // accumulator, readout and memory BIST
  logic [AXES-1:0]              record_ready;
  logic                         grant_valid;
  logic [1:0]                   grant_axis;
  logic                         readout_valid;
  logic [1:0]                   readout_axis;
  logic [8:0]                   readout_index;
  logic [31:0]                  readout_even;
  logic [31:0]                  readout_odd;
  logic                         readout_last;
  logic [9:0]                   readout_periods;
  logic [AXES-1:0]              overrun;
  logic [AXES-1:0]              invalid_record;
  logic                         error_valid;
  logic [1:0]                   error_axis;
  logic                         mbist_start_request;
  logic                         bist_active;
  logic                         bist_go;
  logic                         bist_done;
  sram_bist_t [AXES-1:0]        band_bist;
  logic [SRAMS-1:0][31:0]       sram_a_dout;
  logic [SRAMS-1:0][31:0]       sram_b_dout;

  accumulator u_accumulator (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .tag_valid           (tag_valid),
    .tag_axis            (tag_axis),
    .tag_bin             (tag_bin),
    .tag_sample          (tag_sample),
    .tag_period_end      (tag_period_end),
    .stream_break        (stream_break),
    .axis_restart        (axis_restart),
    .periods             (periods),
    .bin_count           (bin_count),
    .axis_ready          (axis_ready),
    .accept_hold         (accept_hold),
    .record_ready        (record_ready),
    .grant_valid         (grant_valid),
    .grant_axis          (grant_axis),
    .readout_valid       (readout_valid),
    .readout_axis        (readout_axis),
    .readout_index       (readout_index),
    .readout_even        (readout_even),
    .readout_odd         (readout_odd),
    .readout_last        (readout_last),
    .readout_periods     (readout_periods),
    .error_valid         (error_valid),
    .error_axis          (error_axis),
    .overrun             (overrun),
    .invalid_record      (invalid_record),
    .mbist_start_request (mbist_start_request),
    .bist_active         (bist_active),
    .bist_go             (bist_go),
    .bist_done           (bist_done),
    .band_bist           (band_bist),
    .sram_a_dout         (sram_a_dout),
    .sram_b_dout         (sram_b_dout)
  );

  logic [AXES:0]           band_start;
  logic [AXES-1:0]         band_done;
  logic [AXES-1:0]         band_running;
  logic [SRAMS-1:0]        sram_fail;

  assign band_start[0] = bist_go;
  assign bist_done = band_start[AXES];

  for (genvar band = 0; band < AXES; band++) begin : g_mbist
    mbist_controller u_mbist (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_enable (scan_enable),
      .start       (band_start[band]),
      .finish      (band_start[band+1]),
      .bist        (band_bist[band]),
      .a_dout      (sram_a_dout[4*band +: 4]),
      .b_dout      (sram_b_dout[4*band +: 4]),
      .done        (band_done[band]),
      .running     (band_running[band]),
      .fail        (sram_fail[4*band +: 4])
    );
  end

  logic [15:0] mbist_status;

  assign mbist_status = {sram_fail, band_done, bist_active};

  // demodulator
  logic [LANES-1:0][23:0]     error_value;

  demodulator u_demodulator (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .record_ready    (record_ready),
    .grant_valid     (grant_valid),
    .grant_axis      (grant_axis),
    .readout_valid   (readout_valid),
    .readout_axis    (readout_axis),
    .readout_index   (readout_index),
    .readout_even    (readout_even),
    .readout_odd     (readout_odd),
    .readout_last    (readout_last),
    .readout_periods (readout_periods),
    .axis_restart    (axis_restart),
    .segments        (segments),
    .shift           (shift),
    .error_valid     (error_valid),
    .error_axis      (error_axis),
    .error_value     (error_value)
  );

  // loop datapath and DAC
  logic                   word_valid;
  logic [1:0]             word_axis;
  logic [15:0]            word_data;
  logic                   step_valid;
  logic [1:0]             step_axis;
  logic [31:0]            step_value;
  logic [AXES-1:0][31:0]  loop_integrator;
  logic [AXES-1:0][31:0]  loop_step;
  logic [AXES-1:0][31:0]  loop_phase;
  logic [AXES-1:0][23:0]  loop_gain;

  loop_datapath #(
    .LOOP_MULTIPLIERS (LOOP_MULTIPLIERS)
  ) u_loop_datapath (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .dac_phase        (dac_phase),
    .error_valid      (error_valid),
    .error_axis       (error_axis),
    .error_value      (error_value),
    .lane_select      (lane_select),
    .word_request     (word_request),
    .word_bias        (word_bias),
    .word_ramp        (word_ramp),
    .word_restart     (word_restart),
    .kp               (kp),
    .ki               (ki),
    .kg               (kg),
    .depth            (depth),
    .gain_write       (gain_write),
    .gain_write_axis  (gain_write_axis),
    .gain_write_value (gain_write_value),
    .word_valid       (word_valid),
    .word_axis        (word_axis),
    .word_data        (word_data),
    .step_valid       (step_valid),
    .step_axis        (step_axis),
    .step_value       (step_value),
    .integrator       (loop_integrator),
    .step             (loop_step),
    .phase            (loop_phase),
    .gain             (loop_gain)
  );

  logic        dac_load_func;
  logic [1:0]  dac_select_func;
  logic [15:0] dac_data_func;

  dac_interface u_dac_interface (
    .dac_clk    (dac_clk_int),
    .dac_rst_n  (dac_rst_n),
    .word_valid (word_valid),
    .word_axis  (word_axis),
    .word_data  (word_data),
    .dac_load   (dac_load_func),
    .dac_select (dac_select_func),
    .dac_data   (dac_data_func)
  );

  // host link, output unit and registers
  logic        command_valid;
  logic        command_ready;
  logic        command_write;
  logic        command_error;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        response_valid;
  logic        response_ready;
  logic        response_write;
  logic [7:0]  response_address;
  logic [7:0]  response_status;
  logic [31:0] response_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [7:0]  tx_byte;
  logic        tx_last;
  logic        host_tx_valid_func;
  logic [1:0]  host_tx_data_func;

  host_link u_host_link (
    .host_clk        (host_clk_int),
    .host_rst_n      (host_rst_n),
    .host_alive      (host_alive),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .host_rx_valid   (host_rx_valid),
    .host_rx_data    (host_rx_data),
    .host_tx_valid   (host_tx_valid_func),
    .host_tx_data    (host_tx_data_func),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_write   (command_write),
    .command_error   (command_error),
    .command_address (command_address),
    .command_data    (command_data),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_byte         (tx_byte),
    .tx_last         (tx_last)
  );

  output_unit u_output_unit (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .step_valid       (step_valid),
    .step_axis        (step_axis),
    .step_value       (step_value),
    .decimation       (decimation),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_write   (response_write),
    .response_address (response_address),
    .response_status  (response_status),
    .response_data    (response_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_byte          (tx_byte),
    .tx_last          (tx_last)
  );

  config_registers u_config_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_write    (command_write),
    .command_error    (command_error),
    .command_address  (command_address),
    .command_data     (command_data),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_write   (response_write),
    .response_address (response_address),
    .response_status  (response_status),
    .response_data    (response_data),
    .axis_enable      (axis_enable),
    .settle           (settle),
    .bin_count        (bin_count),
    .bin_width        (bin_width),
    .periods          (periods),
    .slot_periods     (slot_periods),
    .offset           (offset),
    .ramp_offset      (ramp_offset),
    .depth            (depth),
    .kp               (kp),
    .ki               (ki),
    .kg               (kg),
    .shift            (shift),
    .lane_select      (lane_select),
    .decimation       (decimation),
    .segments         (segments),
    .axis_restart     (axis_restart),
    .gain_write       (gain_write),
    .gain_write_axis  (gain_write_axis),
    .gain_write_value (gain_write_value),
    .adc_soft_reset   (adc_soft_reset),
    .host_soft_reset  (host_soft_reset),
    .axis_ready       (axis_ready),
    .fifo_ready       (fifo_ready),
    .adc_in_reset     (adc_in_reset),
    .host_in_reset    (host_in_reset),
    .mbist_status     (mbist_status),
    .sample_valid     (sample_valid),
    .sample_overrange (sample_overrange),
    .overrun          (overrun),
    .invalid_record   (invalid_record),
    .error_valid      (error_valid),
    .error_axis       (error_axis),
    .error_value      (error_value),
    .integrator       (loop_integrator),
    .step             (loop_step),
    .phase            (loop_phase),
    .gain             (loop_gain)
  );

  // scan outputs share the low DAC data pads; the chain ends are joined to the scan inputs of these muxes when the chains are stitched
  logic [15:0] dac_data_core;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    test_mux u_scan_mux (
      .functional (dac_data_func[bit_index]),
      .scan       (1'b0),
      .select     (test_mode),
      .out        (dac_data_core[bit_index])
    );
  end

  assign dac_data_core[15:8] = dac_data_func[15:8];

  // test access
  logic        bsr_select;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_extest;
  logic        bsr_tdi;
  logic        bsr_tdo;
  logic [44:0] bsr_core_value;
  logic [44:0] bsr_pad_value;

  jtag_tap u_jtag_tap (
    .tck                 (jtag_tck),
    .trst_n              (jtag_rst_n),
    .tms                 (jtag_tms),
    .tdi                 (jtag_tdi),
    .tdo                 (jtag_tdo),
    .tdo_enable          (jtag_tdo_enable),
    .mbist_start_request (mbist_start_request),
    .mbist_status        (mbist_status),
    .bsr_select          (bsr_select),
    .bsr_capture         (bsr_capture),
    .bsr_shift           (bsr_shift),
    .bsr_update          (bsr_update),
    .bsr_extest          (bsr_extest),
    .bsr_tdi             (bsr_tdi),
    .bsr_tdo             (bsr_tdo)
  );

  // cell order as in the specification, cell 0 next to TDO
  assign bsr_core_value = {dac_data_core, dac_select_func, dac_load_func, dac_clk_out, slot_select_seq, host_tx_data_func, host_tx_valid_func,
                           host_rx_data, host_rx_valid, host_clk, reset_n, core_clk, adc_data, adc_overrange, adc_clk};

  boundary_register u_boundary_register (
    .tck        (jtag_tck),
    .trst_n     (jtag_rst_n),
    .select     (bsr_select),
    .capture    (bsr_capture),
    .shift      (bsr_shift),
    .update     (bsr_update),
    .extest     (bsr_extest),
    .tdi        (bsr_tdi),
    .tdo        (bsr_tdo),
    .core_value (bsr_core_value),
    .pad_value  (bsr_pad_value)
  );

  assign host_tx_valid = bsr_pad_value[20];
  assign host_tx_data  = bsr_pad_value[22:21];
  assign slot_select   = bsr_pad_value[24:23];
  assign dac_clk       = bsr_pad_value[25];
  assign dac_load      = bsr_pad_value[26];
  assign dac_select    = bsr_pad_value[28:27];
  assign dac_data      = bsr_pad_value[44:29];

endmodule
