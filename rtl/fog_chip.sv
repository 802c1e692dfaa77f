module fog_chip #(
  parameter int LOOP_MULTIPLIERS = 1
) (
  input  wire        adc_clk,
  input  wire [11:0] adc_data,
  input  wire        adc_overrange,
  output wire        dac_clk,
  output wire        dac_load,
  output wire [1:0]  dac_select,
  output wire [15:0] dac_data,
  output wire [1:0]  slot_select,
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        host_clk,
  input  wire        host_rx_valid,
  input  wire [1:0]  host_rx_data,
  output wire        host_tx_valid,
  output wire [1:0]  host_tx_data,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        jtag_trst_n,
  input  wire        test_mode,
  input  wire        scan_enable
);

  // core side of the pads
  logic        adc_clk_in;
  logic [11:0] adc_data_in;
  logic        adc_overrange_in;
  logic        dac_clk_out;
  logic        dac_load_out;
  logic [1:0]  dac_select_out;
  logic [15:0] dac_data_out;
  logic [1:0]  slot_select_out;
  logic        core_clk_in;
  logic        reset_n_in;
  logic        host_clk_in;
  logic        host_rx_valid_in;
  logic [1:0]  host_rx_data_in;
  logic        host_tx_valid_out;
  logic [1:0]  host_tx_data_out;
  logic        jtag_tck_in;
  logic        jtag_tms_in;
  logic        jtag_tdi_in;
  logic        jtag_tdo_out;
  logic        jtag_trst_n_in;
  logic        test_mode_in;
  logic        scan_enable_in;
  logic        jtag_tdo_enable;

  fog_core #(
    .LOOP_MULTIPLIERS (LOOP_MULTIPLIERS)
  ) u_core (
    .core_clk        (core_clk_in),
    .adc_clk         (adc_clk_in),
    .host_clk        (host_clk_in),
    .jtag_tck        (jtag_tck_in),
    .reset_n         (reset_n_in),
    .jtag_trst_n     (jtag_trst_n_in),
    .test_mode       (test_mode_in),
    .scan_enable     (scan_enable_in),
    .adc_data        (adc_data_in),
    .adc_overrange   (adc_overrange_in),
    .host_rx_valid   (host_rx_valid_in),
    .host_rx_data    (host_rx_data_in),
    .jtag_tms        (jtag_tms_in),
    .jtag_tdi        (jtag_tdi_in),
    .host_tx_valid   (host_tx_valid_out),
    .host_tx_data    (host_tx_data_out),
    .jtag_tdo        (jtag_tdo_out),
    .jtag_tdo_enable (jtag_tdo_enable),
    .dac_clk         (dac_clk_out),
    .dac_load        (dac_load_out),
    .dac_select      (dac_select_out),
    .dac_data        (dac_data_out),
    .slot_select     (slot_select_out)
  );

  // south side, pads 1 to 19, west to east
  pad_input u_pad_jtag_trst_n (
    .pad  (jtag_trst_n),
    .core (jtag_trst_n_in)
  );

  pad_input u_pad_jtag_tck (
    .pad  (jtag_tck),
    .core (jtag_tck_in)
  );

  pad_input u_pad_jtag_tms (
    .pad  (jtag_tms),
    .core (jtag_tms_in)
  );

  (* keep *)
  pad_vdd u_pad_vdd_south_0 ();

  pad_input u_pad_jtag_tdi (
    .pad  (jtag_tdi),
    .core (jtag_tdi_in)
  );

  pad_tristate u_pad_jtag_tdo (
    .pad    (jtag_tdo),
    .core   (jtag_tdo_out),
    .enable (jtag_tdo_enable)
  );

  (* keep *)
  pad_iovss u_pad_iovss_south_0 ();

  pad_input u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_in)
  );

  pad_input u_pad_scan_enable (
    .pad  (scan_enable),
    .core (scan_enable_in)
  );

  (* keep *)
  pad_vss u_pad_vss_south_0 ();

  pad_input u_pad_host_clk (
    .pad  (host_clk),
    .core (host_clk_in)
  );

  pad_input u_pad_host_rx_valid (
    .pad  (host_rx_valid),
    .core (host_rx_valid_in)
  );

  pad_input u_pad_host_rx_data_0 (
    .pad  (host_rx_data[0]),
    .core (host_rx_data_in[0])
  );

  (* keep *)
  pad_iovdd u_pad_iovdd_south_0 ();

  pad_input u_pad_host_rx_data_1 (
    .pad  (host_rx_data[1]),
    .core (host_rx_data_in[1])
  );

  pad_output u_pad_host_tx_valid (
    .pad  (host_tx_valid),
    .core (host_tx_valid_out)
  );

  pad_output u_pad_host_tx_data_0 (
    .pad  (host_tx_data[0]),
    .core (host_tx_data_out[0])
  );

  pad_output u_pad_host_tx_data_1 (
    .pad  (host_tx_data[1]),
    .core (host_tx_data_out[1])
  );

  (* keep *)
  pad_vdd u_pad_vdd_south_1 ();

  // east side, pads 20 to 36, south to north
  pad_output u_pad_dac_clk (
    .pad  (dac_clk),
    .core (dac_clk_out)
  );

  pad_output u_pad_dac_load (
    .pad  (dac_load),
    .core (dac_load_out)
  );

  (* keep *)
  pad_iovdd u_pad_iovdd_east_0 ();

  pad_output u_pad_dac_select_1 (
    .pad  (dac_select[1]),
    .core (dac_select_out[1])
  );

  pad_output u_pad_dac_select_0 (
    .pad  (dac_select[0]),
    .core (dac_select_out[0])
  );

  (* keep *)
  pad_vss u_pad_vss_east_0 ();

  pad_output u_pad_dac_data_15 (
    .pad  (dac_data[15]),
    .core (dac_data_out[15])
  );

  pad_output u_pad_dac_data_14 (
    .pad  (dac_data[14]),
    .core (dac_data_out[14])
  );

  (* keep *)
  pad_iovss u_pad_iovss_east_0 ();

  pad_output u_pad_dac_data_13 (
    .pad  (dac_data[13]),
    .core (dac_data_out[13])
  );

  pad_output u_pad_dac_data_12 (
    .pad  (dac_data[12]),
    .core (dac_data_out[12])
  );

  pad_output u_pad_dac_data_11 (
    .pad  (dac_data[11]),
    .core (dac_data_out[11])
  );

  (* keep *)
  pad_iovdd u_pad_iovdd_east_1 ();

  pad_output u_pad_dac_data_10 (
    .pad  (dac_data[10]),
    .core (dac_data_out[10])
  );

  (* keep *)
  pad_vdd u_pad_vdd_east_0 ();

  pad_output u_pad_dac_data_9 (
    .pad  (dac_data[9]),
    .core (dac_data_out[9])
  );

  pad_output u_pad_dac_data_8 (
    .pad  (dac_data[8]),
    .core (dac_data_out[8])
  );

  // north side, pads 37 to 53, east to west
  pad_output u_pad_dac_data_7 (
    .pad  (dac_data[7]),
    .core (dac_data_out[7])
  );

  pad_output u_pad_dac_data_6 (
    .pad  (dac_data[6]),
    .core (dac_data_out[6])
  );

  pad_output u_pad_dac_data_5 (
    .pad  (dac_data[5]),
    .core (dac_data_out[5])
  );

  (* keep *)
  pad_vss u_pad_vss_north_0 ();

  pad_output u_pad_dac_data_4 (
    .pad  (dac_data[4]),
    .core (dac_data_out[4])
  );

  pad_output u_pad_dac_data_3 (
    .pad  (dac_data[3]),
    .core (dac_data_out[3])
  );

  (* keep *)
  pad_iovdd u_pad_iovdd_north_0 ();

  pad_output u_pad_dac_data_2 (
    .pad  (dac_data[2]),
    .core (dac_data_out[2])
  );

  pad_output u_pad_dac_data_1 (
    .pad  (dac_data[1]),
    .core (dac_data_out[1])
  );

  pad_output u_pad_dac_data_0 (
    .pad  (dac_data[0]),
    .core (dac_data_out[0])
  );

  (* keep *)
  pad_iovss u_pad_iovss_north_0 ();

  pad_output u_pad_slot_select_1 (
    .pad  (slot_select[1]),
    .core (slot_select_out[1])
  );

  pad_output u_pad_slot_select_0 (
    .pad  (slot_select[0]),
    .core (slot_select_out[0])
  );

  (* keep *)
  pad_vdd u_pad_vdd_north_0 ();

  pad_input u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_in)
  );

  pad_input u_pad_reset_n (
    .pad  (reset_n),
    .core (reset_n_in)
  );

  (* keep *)
  pad_iovss u_pad_iovss_north_1 ();

  // west side, pads 54 to 72, north to south
  (* keep *)
  pad_vss u_pad_vss_west_0 ();

  pad_input u_pad_adc_overrange (
    .pad  (adc_overrange),
    .core (adc_overrange_in)
  );

  pad_input u_pad_adc_data_11 (
    .pad  (adc_data[11]),
    .core (adc_data_in[11])
  );

  pad_input u_pad_adc_data_10 (
    .pad  (adc_data[10]),
    .core (adc_data_in[10])
  );

  pad_input u_pad_adc_data_9 (
    .pad  (adc_data[9]),
    .core (adc_data_in[9])
  );

  (* keep *)
  pad_iovdd u_pad_iovdd_west_0 ();

  pad_input u_pad_adc_data_8 (
    .pad  (adc_data[8]),
    .core (adc_data_in[8])
  );

  pad_input u_pad_adc_data_7 (
    .pad  (adc_data[7]),
    .core (adc_data_in[7])
  );

  pad_input u_pad_adc_data_6 (
    .pad  (adc_data[6]),
    .core (adc_data_in[6])
  );

  (* keep *)
  pad_vdd u_pad_vdd_west_0 ();

  pad_input u_pad_adc_clk (
    .pad  (adc_clk),
    .core (adc_clk_in)
  );

  pad_input u_pad_adc_data_5 (
    .pad  (adc_data[5]),
    .core (adc_data_in[5])
  );

  pad_input u_pad_adc_data_4 (
    .pad  (adc_data[4]),
    .core (adc_data_in[4])
  );

  (* keep *)
  pad_iovss u_pad_iovss_west_0 ();

  pad_input u_pad_adc_data_3 (
    .pad  (adc_data[3]),
    .core (adc_data_in[3])
  );

  (* keep *)
  pad_vss u_pad_vss_west_1 ();

  pad_input u_pad_adc_data_2 (
    .pad  (adc_data[2]),
    .core (adc_data_in[2])
  );

  pad_input u_pad_adc_data_1 (
    .pad  (adc_data[1]),
    .core (adc_data_in[1])
  );

  pad_input u_pad_adc_data_0 (
    .pad  (adc_data[0]),
    .core (adc_data_in[0])
  );

endmodule
