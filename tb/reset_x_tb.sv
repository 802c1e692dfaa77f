`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real ADC_HALF_NS = 10.0;
  localparam real HOST_HALF_NS = 10.0;
  localparam real TCK_HALF_NS = 20.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam logic [31:0] IDCODE = 32'h1F06A001;

  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'h800;
  logic        adc_overrange = 1'b0;
  wire         dac_clk;
  wire         dac_load;
  wire  [1:0]  dac_select;
  wire  [15:0] dac_data;
  wire  [1:0]  slot_select;
  logic        core_clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        host_clk = 1'b0;
  logic        host_rx_valid = 1'b0;
  logic [1:0]  host_rx_data = 2'b00;
  wire         host_tx_valid;
  wire  [1:0]  host_tx_data;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;

  fog_chip dut (
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .adc_overrange (adc_overrange),
    .dac_clk       (dac_clk),
    .dac_load      (dac_load),
    .dac_select    (dac_select),
    .dac_data      (dac_data),
    .slot_select   (slot_select),
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .host_clk      (host_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable)
  );

  // clocks, each with its own phase
  initial begin
    #1.3;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    #3.7;
    forever #(ADC_HALF_NS) adc_clk = !adc_clk;
  end

  initial begin
    #6.1;
    forever #(HOST_HALF_NS) host_clk = !host_clk;
  end

  initial begin
    #2.9;
    forever #(TCK_HALF_NS) jtag_tck = !jtag_tck;
  end

  // failure report
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $error("%s at %0.3f ns", message, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // adc samples on both edges, valid 5 ns after the edge
  int unsigned noise = 32'h2545_F491;

  always @(adc_clk) begin
    #5;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    adc_data = noise[11:0];
    adc_overrange = noise[31:20] == 12'hFFF;
  end

  // control outputs, sampled in the middle of every core cycle once reset has acted
  bit checking = 1'b0;
  longint samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(dac_clk)) fail($sformatf("dac_clk is %b", dac_clk));
      if ($isunknown(dac_load)) fail($sformatf("dac_load is %b", dac_load));
      if ($isunknown(dac_select)) fail($sformatf("dac_select is %b", dac_select));
      if ($isunknown(dac_data)) fail($sformatf("dac_data is %b", dac_data));
      if ($isunknown(slot_select)) fail($sformatf("slot_select is %b", slot_select));
      if ($isunknown(host_tx_valid)) fail($sformatf("host_tx_valid is %b", host_tx_valid));
      if ($isunknown(host_tx_data)) fail($sformatf("host_tx_data is %b", host_tx_data));
    end
  end

  // dac words per axis, as the dac takes them
  int words [3] = '{0, 0, 0};

  always @(posedge dac_clk) begin
    if (checking && dac_load === 1'b1 && dac_select < 3) words[dac_select]++;
  end

  // tap state as the pins drive it
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is driven exactly in the shift states, from the falling edge after entry to the one after exit
  logic [31:0] tdo_word = '0;
  int          tdo_bits = 0;

  always @(posedge jtag_tck) begin
    if (checking && jtag_trst_n && tap_state == SHIFT_DR) begin
      tdo_word = {jtag_tdo, tdo_word[31:1]};
      tdo_bits++;
    end
    if (!jtag_trst_n) begin
      tap_state = TEST_LOGIC_RESET;
    end else begin
      tap_state = tap_next(tap_state, jtag_tms);
    end
  end

  always @(negedge jtag_tck) begin
    #1;
    if (checking) begin
      if (tap_state == SHIFT_DR || tap_state == SHIFT_IR) begin
        if ($isunknown(jtag_tdo)) fail($sformatf("jtag_tdo is %b while shifting", jtag_tdo));
      end else if (jtag_tdo !== 1'bz) begin
        fail($sformatf("jtag_tdo is %b outside the shift states", jtag_tdo));
      end
    end
  end

  task automatic tap_step(input logic tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
    @(posedge jtag_tck);
  endtask

  task automatic read_idcode();
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tdo_bits = 0;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31);
    end
    tap_step(1'b1);
    tap_step(1'b0);
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1);
    end
    if (tdo_bits != 32 || tdo_word !== IDCODE) fail($sformatf("IDCODE read as %h in %0d bits", tdo_word, tdo_bits));
  endtask

  // host link packets, crc-8 with polynomial 0x07 over whole bytes
  function automatic logic [7:0] crc8(input byte unsigned bytes[$]);
    logic [7:0] crc = 8'h00;
    foreach (bytes[i]) begin
      crc = crc ^ bytes[i];
      for (int k = 0; k < 8; k++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  task automatic send_packet(input byte unsigned bytes[$]);
    bytes.push_back(crc8(bytes));
    repeat (50) @(posedge host_clk);
    foreach (bytes[i]) begin
      for (int k = 3; k >= 0; k--) begin
        #3;
        host_rx_valid = 1'b1;
        host_rx_data = bytes[i][2 * k +: 2];
        @(posedge host_clk);
      end
    end
    #3;
    host_rx_valid = 1'b0;
    host_rx_data = 2'b00;
  endtask

  // transmit lane, one packet per unbroken run of valid symbols
  byte unsigned tx_bytes [$];
  byte unsigned responses [$][$];
  int           symbols = 0;
  logic [7:0]   tx_shift = '0;
  int           rate_packets = 0;
  // a host soft reset may cut the one packet that it meets, so a short or bad packet that starts before
  // cut_before passes, once
  real          packet_start = 0.0;
  real          cut_before = -1.0;
  int           cut_packets = 0;

  always @(posedge host_clk) begin
    #1;
    if (checking && host_tx_valid === 1'b1) begin
      if (symbols == 0) packet_start = $realtime;
      tx_shift = {tx_shift[5:0], host_tx_data};
      symbols++;
      if (symbols % 4 == 0) tx_bytes.push_back(tx_shift);
    end else if (symbols > 0 && (symbols % 4 != 0 || tx_bytes.size() < 2
                                 || crc8(tx_bytes[0:tx_bytes.size() - 2]) != tx_bytes[tx_bytes.size() - 1])
                 && packet_start < cut_before && cut_packets == 0) begin
      $display("packet of %0d symbols started at %0.3f ns cut by the host soft reset", symbols, packet_start);
      cut_packets++;
      symbols = 0;
      tx_bytes.delete();
    end else if (symbols > 0) begin
      if (symbols % 4 != 0 || tx_bytes.size() < 2) fail($sformatf("packet of %0d symbols", symbols));
      if (crc8(tx_bytes[0:tx_bytes.size() - 2]) != tx_bytes[tx_bytes.size() - 1]) fail("packet with a bad CRC");
      if (tx_bytes[0] >= 8'hA0 && tx_bytes[0] <= 8'hA2) begin
        rate_packets++;
      end else begin
        responses.push_back(tx_bytes);
      end
      symbols = 0;
      tx_bytes.delete();
    end
  end

  task automatic await_response(input byte unsigned kind, input byte unsigned address, output byte unsigned packet[$]);
    real deadline = $realtime + 20000.0;
    while (responses.size() == 0) begin
      if ($realtime > deadline) fail($sformatf("no response for address %h", address));
      @(posedge host_clk);
    end
    packet = responses.pop_front();
    if (packet[0] != kind || packet[1] != address) fail($sformatf("response %h for address %h, %h due", packet[0], packet[1], address));
  endtask

  task automatic write_register(input byte unsigned address, input logic [31:0] value);
    byte unsigned packet [$];
    send_packet('{8'h57, address, value[31:24], value[23:16], value[15:8], value[7:0]});
    await_response(8'h77, address, packet);
    if (packet[2] != 8'h00) fail($sformatf("write of %h to %h refused", value, address));
  endtask

  task automatic read_register(input byte unsigned address, output logic [31:0] value);
    byte unsigned packet [$];
    send_packet('{8'h52, address});
    await_response(8'h72, address, packet);
    value = {packet[2], packet[3], packet[4], packet[5]};
  endtask

  // the sram arrays must start unknown
`ifdef RESET_X_NETLIST
  // A flat netlist names each macro with one escaped identifier, which a generate loop cannot build, so the
  // twelve are listed.
  task automatic sram_start(input int number, input logic [31:0] word);
    if (!$isunknown(word)) fail($sformatf("sram %0d does not start unknown", number));
  endtask

  initial begin
    #0.1;
    sram_start(0, dut.\u_core.u_accumulator.g_axis[0].g_pair[0].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(1, dut.\u_core.u_accumulator.g_axis[0].g_pair[1].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(2, dut.\u_core.u_accumulator.g_axis[0].g_pair[0].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(3, dut.\u_core.u_accumulator.g_axis[0].g_pair[1].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(4, dut.\u_core.u_accumulator.g_axis[1].g_pair[0].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(5, dut.\u_core.u_accumulator.g_axis[1].g_pair[1].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(6, dut.\u_core.u_accumulator.g_axis[1].g_pair[0].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(7, dut.\u_core.u_accumulator.g_axis[1].g_pair[1].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(8, dut.\u_core.u_accumulator.g_axis[2].g_pair[0].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(9, dut.\u_core.u_accumulator.g_axis[2].g_pair[1].u_bank_pair.g_sram[0].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(10, dut.\u_core.u_accumulator.g_axis[2].g_pair[0].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    sram_start(11, dut.\u_core.u_accumulator.g_axis[2].g_pair[1].u_bank_pair.g_sram[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
  end
`else
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      for (genvar record = 0; record < 2; record++) begin : g_record
        initial begin
          #0.1;
          if (!$isunknown(dut.u_core.u_accumulator.g_axis[axis].g_pair[parity].u_bank_pair.g_sram[record].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0])) begin
            fail($sformatf("sram %0d does not start unknown", 4 * axis + 2 * record + parity));
          end
        end
      end
    end
  end
`endif

  // per-axis configuration: geometry, the last segment weighting every bin, loop coefficients
  logic [31:0] geometry [3] = '{32'h0001_0040, 32'h0002_0020, 32'h0001_0040};
  logic [31:0] segment [3] = '{32'h00DD_0000, 32'h0077_0000, 32'h00D7_0000};

  initial begin
    logic [31:0] value;
    logic [31:0] step;
    logic [31:0] gain;
    logic [7:0]  base;
    int          count [3];
    real         deadline;

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
      end
    join_none

    // the flops start unknown, so the outputs must too
    #2.0;
    if (!$isunknown({dac_load, dac_data, slot_select, host_tx_valid})) fail("outputs are known before reset");

    // both resets act asynchronously, checks start as soon as they have
    reset_n = 1'b0;
    jtag_trst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    repeat (20) @(posedge core_clk);
    #2.0;
    reset_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (10) @(posedge host_clk);

    read_register(8'h00, value);
    if (value !== 32'h464F4731) fail($sformatf("ID reads %h", value));

    for (int axis = 0; axis < 3; axis++) begin
      base = 8'h20 + 8'h20 * axis;
      write_register(base + 8'h00, geometry[axis]);
      write_register(base + 8'h15, segment[axis]);
      write_register(base + 8'h06, 32'h0010_0000);
      write_register(base + 8'h07, 32'h0008_0000);
      write_register(base + 8'h08, 32'h0001_0000);
      write_register(base + 8'h0C, 32'h0000_0004);
    end
    write_register(8'h01, 32'h0000_0007);
    read_idcode();

    // one record swap on every axis, then its loop update
    deadline = $realtime + 200000.0;
    count = '{0, 0, 0};
    while (count[0] < 2 || count[1] < 2 || count[2] < 2) begin
      if ($realtime > deadline) fail($sformatf("records demodulated %0d, %0d, %0d", count[0], count[1], count[2]));
      for (int axis = 0; axis < 3; axis++) begin
        read_register(8'h3B + 8'h20 * axis, value);
        count[axis] = value[15:0];
      end
    end
    for (int axis = 0; axis < 3; axis++) begin
      read_register(8'h3D + 8'h20 * axis, step);
      read_register(8'h29 + 8'h20 * axis, gain);
      if (step == 0) fail($sformatf("no loop update on axis %0d", axis));
      if (words[axis] == 0) fail($sformatf("no dac word for axis %0d", axis));
      $display("axis %0d: records %0d, dac words %0d, step %0d, gain %h", axis, count[axis], words[axis], $signed(step), gain);
    end

    // a host soft reset while rate packets flow: every output stays known, the reset cuts at most the one packet
    // that it meets, and the link then answers and sends whole rate packets again; the write's response is lost
    // in the reset (interface document, section "Packets, chip to host")
    begin
      int rate_before;
      send_packet('{8'h57, 8'h02, 8'h00, 8'h00, 8'h00, 8'h02});
      cut_before = $realtime + 40 * 2 * HOST_HALF_NS;
      repeat (100) @(posedge host_clk);
      responses.delete();
      rate_before = rate_packets;
      read_register(8'h00, value);
      if (value !== 32'h464F4731) fail($sformatf("ID reads %h after the host soft reset", value));
      deadline = $realtime + 100000.0;
      while (rate_packets < rate_before + 3) begin
        if ($realtime > deadline) fail($sformatf("%0d rate packets after the host soft reset", rate_packets - rate_before));
        @(posedge host_clk);
      end
      $display("host soft reset: %0d packet cut, %0d whole rate packets and the ID read after it",
               cut_packets, rate_packets - rate_before);
    end
    repeat (200) @(posedge core_clk);

    $display("%0d samples of the control outputs, %0d rate packets, all known", samples, rate_packets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
