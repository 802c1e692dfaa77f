module config_registers
  import fog_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_enable,
  input  logic                               command_valid,
  output logic                               command_ready,
  input  logic                               command_write,
  input  logic                               command_error,
  input  logic [7:0]                         command_address,
  input  logic [31:0]                        command_data,
  output logic                               response_valid,
  input  logic                               response_ready,
  output logic                               response_write,
  output logic [7:0]                         response_address,
  output logic [7:0]                         response_status,
  output logic [31:0]                        response_data,
  output logic [AXES-1:0]                    axis_enable,
  output logic [5:0]                         settle,
  output logic [AXES-1:0][10:0]              bin_count,
  output logic [AXES-1:0][4:0]               bin_width,
  output logic [AXES-1:0][9:0]               periods,
  output logic [AXES-1:0][7:0]               slot_periods,
  output logic [AXES-1:0][13:0]              offset,
  output logic [AXES-1:0][13:0]              ramp_offset,
  output logic [AXES-1:0][31:0]              depth,
  output logic [AXES-1:0][31:0]              kp,
  output logic [AXES-1:0][31:0]              ki,
  output logic [AXES-1:0][31:0]              kg,
  output logic [AXES-1:0][19:0]              shift,
  output logic [AXES-1:0][3:0]               lane_select,
  output logic [AXES-1:0][15:0]              decimation,
  output logic [AXES-1:0][SEGMENTS-1:0][23:0] segments,
  output logic [AXES-1:0]                    axis_restart,
  output logic                               gain_write,
  output logic [1:0]                         gain_write_axis,
  output logic [23:0]                        gain_write_value,
  output logic                               adc_soft_reset,
  output logic                               host_soft_reset,
  input  logic [AXES-1:0]                    axis_ready,
  input  logic                               fifo_ready,
  input  logic                               adc_in_reset,
  input  logic                               host_in_reset,
  input  logic [15:0]                        mbist_status,
  input  logic                               sample_valid,
  input  logic                               sample_overrange,
  input  logic [AXES-1:0]                    overrun,
  input  logic [AXES-1:0]                    invalid_record,
  input  logic                               error_valid,
  input  logic [1:0]                         error_axis,
  input  logic [LANES-1:0][23:0]             error_value,
  input  logic [AXES-1:0][31:0]              integrator,
  input  logic [AXES-1:0][31:0]              step,
  input  logic [AXES-1:0][31:0]              phase,
  input  logic [AXES-1:0][23:0]              gain
);

  localparam logic [31:0] IDENTIFICATION = 32'h464F4731;

  // global addresses
  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL = 5'h01;
  localparam logic [4:0] ADDRESS_SOFT_RESET = 5'h02;
  localparam logic [4:0] ADDRESS_STATUS = 5'h03;
  localparam logic [4:0] ADDRESS_CYCLE_COUNT = 5'h04;
  localparam logic [4:0] ADDRESS_SETTLE = 5'h05;
  localparam logic [4:0] ADDRESS_RX_ERRORS = 5'h06;
  localparam logic [4:0] ADDRESS_MBIST_STATUS = 5'h07;
  localparam logic [4:0] ADDRESS_SAMPLE_COUNT = 5'h08;
  localparam logic [4:0] ADDRESS_OVERRANGE_COUNT = 5'h09;

  // axis offsets
  localparam logic [4:0] OFFSET_GEOMETRY = 5'h00;
  localparam logic [4:0] OFFSET_PERIODS = 5'h01;
  localparam logic [4:0] OFFSET_SLOT_PERIODS = 5'h02;
  localparam logic [4:0] OFFSET_OFFSET = 5'h03;
  localparam logic [4:0] OFFSET_RAMP_OFFSET = 5'h04;
  localparam logic [4:0] OFFSET_DEPTH = 5'h05;
  localparam logic [4:0] OFFSET_KP = 5'h06;
  localparam logic [4:0] OFFSET_KI = 5'h07;
  localparam logic [4:0] OFFSET_KG = 5'h08;
  localparam logic [4:0] OFFSET_GAIN = 5'h09;
  localparam logic [4:0] OFFSET_SHIFT = 5'h0A;
  localparam logic [4:0] OFFSET_LANE_SELECT = 5'h0B;
  localparam logic [4:0] OFFSET_DECIMATION = 5'h0C;
  localparam logic [4:0] OFFSET_OVERRUNS = 5'h0D;
  localparam logic [4:0] OFFSET_SEGMENT_FIRST = 5'h0E;
  localparam logic [4:0] OFFSET_SEGMENT_LAST = 5'h15;
  localparam logic [4:0] OFFSET_ERROR_FIRST = 5'h16;
  localparam logic [4:0] OFFSET_ERROR_TIME = 5'h1A;
  localparam logic [4:0] OFFSET_ERROR_COUNT = 5'h1B;
  localparam logic [4:0] OFFSET_INTEGRATOR = 5'h1C;
  localparam logic [4:0] OFFSET_STEP = 5'h1D;
  localparam logic [4:0] OFFSET_PHASE = 5'h1E;
  localparam logic [4:0] OFFSET_INVALID_RECORDS = 5'h1F;

  // command pipeline
  logic        busy;
  logic        command_accept;
  logic        command_drop;
  logic        execute;
  logic        check;
  logic        commit;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_global;
  logic        request_axis_space;
  logic [1:0]  request_axis;
  logic [4:0]  request_offset;

  // one command at a time, from acceptance until its response is taken
  assign command_ready = !busy;
  assign command_accept = command_valid && !busy && !command_error;
  assign command_drop = command_valid && !busy && command_error;

  assign request_global = request_address[7:5] == 3'd0;
  assign request_axis_space = !request_address[7] && request_address[6:5] != 2'd0;
  assign request_axis = request_address[6:5] - 2'd1;
  assign request_offset = request_address[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      execute <= 1'b0;
      check <= 1'b0;
      commit <= 1'b0;
      response_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= 8'h00;
      request_data <= 32'h0;
    end else begin
      execute <= command_accept;
      check <= execute;
      commit <= check;

      if (command_accept) begin
        busy <= 1'b1;
        request_write <= command_write;
        request_address <= command_address;
        request_data <= command_data;
      end else if (response_valid && response_ready) begin
        busy <= 1'b0;
      end

      if (commit) begin
        response_valid <= 1'b1;
      end else if (response_ready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // status counters, incremented by halves because the sample strobes come from across the core
  function automatic logic [31:0] increment(input logic [31:0] value);
    return {(&value[15:0]) ? value[31:16] + 16'd1 : value[31:16], value[15:0] + 16'd1};
  endfunction

  logic        counting;
  logic [31:0] cycle_count;
  logic [31:0] sample_count;
  logic [31:0] overrange_count;
  logic [15:0] rx_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= 32'd0;
      sample_count <= 32'd0;
      overrange_count <= 32'd0;
      rx_errors <= 16'd0;
    end else begin
      // the count holds 0 for the first functional cycle, which starts one edge after the release
      counting <= 1'b1;
      if (counting) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (sample_valid) begin
        sample_count <= increment(sample_count);
      end
      if (sample_valid && sample_overrange && !(&overrange_count)) begin
        overrange_count <= increment(overrange_count);
      end
      if (command_drop && rx_errors != 16'hFFFF) begin
        rx_errors <= rx_errors + 16'd1;
      end
    end
  end

  // axis status
  logic [AXES-1:0][15:0]            overruns;
  logic [AXES-1:0][15:0]            invalid_records;
  logic [AXES-1:0][LANES-1:0][23:0] error_last;
  logic [AXES-1:0][31:0]            error_time;
  logic [AXES-1:0][15:0]            error_count;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis_status
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overruns[axis] <= 16'd0;
        invalid_records[axis] <= 16'd0;
        error_last[axis] <= '0;
        error_time[axis] <= 32'd0;
        error_count[axis] <= 16'd0;
      end else begin
        if (overrun[axis] && overruns[axis] != 16'hFFFF) begin
          overruns[axis] <= overruns[axis] + 16'd1;
        end
        if (invalid_record[axis]) begin
          invalid_records[axis] <= invalid_records[axis] + 16'd1;
        end
        if (error_valid && error_axis == axis) begin
          error_last[axis] <= error_value;
          error_time[axis] <= cycle_count;
          error_count[axis] <= error_count[axis] + 16'd1;
        end
      end
    end
  end

  // read selects, decoded from the command, one copy for each address space because each drives a wide mux
  logic [31:0]           global_select;
  logic [AXES-1:0][31:0] axis_select;

  // read and check stage clock, open while a command is offered and in its execute and check stages
  logic decode_load;
  logic read_enable;
  logic read_clk;

  assign decode_load = command_valid && !busy;
  assign read_enable = decode_load || execute || check;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  // loaded whenever a command is offered, which keeps the command handshake out of the decode path
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      global_select <= '0;
      axis_select <= '0;
    end else if (decode_load) begin
      global_select <= (command_address[7:5] == 3'd0) ? 32'd1 << command_address[4:0] : 32'd0;
      for (int axis = 0; axis < AXES; axis++) begin
        axis_select[axis] <= (command_address[7:5] == 3'(axis + 1)) ? 32'd1 << command_address[4:0] : 32'd0;
      end
    end
  end

  // read words
  logic [31:0]           global_word;
  logic [AXES-1:0][3:0][31:0] axis_word;
  logic                        mbist_pass;

  assign mbist_pass = mbist_status[3:1] == 3'b111 && mbist_status[15:4] == 12'd0;

  always_comb begin
    global_word = 32'd0;
    if (global_select[ADDRESS_ID]) begin
      global_word = global_word | IDENTIFICATION;
    end
    if (global_select[ADDRESS_CONTROL]) begin
      global_word = global_word | {29'd0, axis_enable};
    end
    if (global_select[ADDRESS_STATUS]) begin
      global_word = global_word | {24'd0, !adc_in_reset, !host_in_reset, fifo_ready, mbist_status[0], 1'b0, axis_ready};
    end
    if (global_select[ADDRESS_CYCLE_COUNT]) begin
      global_word = global_word | cycle_count;
    end
    if (global_select[ADDRESS_SETTLE]) begin
      global_word = global_word | {26'd0, settle};
    end
    if (global_select[ADDRESS_RX_ERRORS]) begin
      global_word = global_word | {16'd0, rx_errors};
    end
    if (global_select[ADDRESS_MBIST_STATUS]) begin
      global_word = global_word | {15'd0, mbist_pass, mbist_status};
    end
    if (global_select[ADDRESS_SAMPLE_COUNT]) begin
      global_word = global_word | sample_count;
    end
    if (global_select[ADDRESS_OVERRANGE_COUNT]) begin
      global_word = global_word | overrange_count;
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis_word
    logic [31:0][31:0] field;

    always_comb begin
      field = '0;
      field[OFFSET_GEOMETRY] = {11'd0, bin_width[axis], 5'd0, bin_count[axis]};
      field[OFFSET_PERIODS] = {22'd0, periods[axis]};
      field[OFFSET_SLOT_PERIODS] = {24'd0, slot_periods[axis]};
      field[OFFSET_OFFSET] = {18'd0, offset[axis]};
      field[OFFSET_RAMP_OFFSET] = {18'd0, ramp_offset[axis]};
      field[OFFSET_DEPTH] = depth[axis];
      field[OFFSET_KP] = kp[axis];
      field[OFFSET_KI] = ki[axis];
      field[OFFSET_KG] = kg[axis];
      field[OFFSET_GAIN] = {8'd0, gain[axis]};
      field[OFFSET_SHIFT] = {12'd0, shift[axis]};
      field[OFFSET_LANE_SELECT] = {28'd0, lane_select[axis]};
      field[OFFSET_DECIMATION] = {16'd0, decimation[axis]};
      field[OFFSET_OVERRUNS] = {16'd0, overruns[axis]};
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        field[OFFSET_SEGMENT_FIRST + 5'(segment)] = {8'd0, segments[axis][segment]};
      end
      for (int lane = 0; lane < LANES; lane++) begin
        field[OFFSET_ERROR_FIRST + 5'(lane)] = {{8{error_last[axis][lane][23]}}, error_last[axis][lane]};
      end
      field[OFFSET_ERROR_TIME] = error_time[axis];
      field[OFFSET_ERROR_COUNT] = {16'd0, error_count[axis]};
      field[OFFSET_INTEGRATOR] = integrator[axis];
      field[OFFSET_STEP] = step[axis];
      field[OFFSET_PHASE] = phase[axis];
      field[OFFSET_INVALID_RECORDS] = {16'd0, invalid_records[axis]};

      axis_word[axis] = '0;
      for (int index = 0; index < 32; index++) begin
        if (axis_select[axis][index]) begin
          axis_word[axis][index / 8] = axis_word[axis][index / 8] | field[index];
        end
      end
    end
  end

  // fields of the addressed axis
  logic [AXES-1:0][14:0] period;
  logic [13:0]           selected_ramp_offset;
  logic [13:0]           selected_offset;
  logic [14:0]           selected_period;
  logic [15:0]           selected_geometry;

  always_comb begin
    selected_ramp_offset = 14'd0;
    selected_offset = 14'd0;
    selected_period = 15'd0;
    selected_geometry = 16'd0;
    for (int axis = 0; axis < AXES; axis++) begin
      if (request_axis == 2'(axis)) begin
        selected_ramp_offset = ramp_offset[axis];
        selected_offset = offset[axis];
        selected_period = period[axis];
        selected_geometry = {bin_width[axis], bin_count[axis]};
      end
    end
  end

  // execute stage, where the read value is taken in groups of eight fields
  logic [31:0]                 global_read;
  logic [AXES-1:0][3:0][31:0]  axis_read;
  logic [15:0]           geometry_period;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      global_read <= 32'd0;
      axis_read <= '0;
      geometry_period <= 16'd0;
    end else if (execute) begin
      global_read <= global_word;
      axis_read <= axis_word;
      geometry_period <= request_data[10:0] * request_data[20:16];
    end
  end

  // the read value reaches the response register in the check stage, one cycle before the response is offered
  logic [31:0] read_word;

  always_comb begin
    read_word = global_read;
    for (int axis = 0; axis < AXES; axis++) begin
      for (int group = 0; group < 4; group++) begin
        read_word = read_word | axis_read[axis][group];
      end
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 32'd0;
    end else if (check) begin
      response_data <= request_write ? 32'd0 : read_word;
    end
  end

  // check stage
  logic [10:0]           new_bin_count;
  logic [4:0]            new_bin_width;
  logic                  geometry_legal;
  logic                  write_legal;
  logic                  write_refused;
  logic                  geometry_change;

  assign new_bin_count = request_data[10:0];
  assign new_bin_width = request_data[20:16];

  assign geometry_legal = !new_bin_count[0]
                       && new_bin_count >= 11'd2
                       && new_bin_count <= 11'd1024
                       && new_bin_width >= 5'd1
                       && new_bin_width <= 5'd16
                       && geometry_period >= 16'd64
                       && {1'b0, selected_ramp_offset, 1'b0} < geometry_period
                       && {2'b0, selected_offset} < geometry_period;

  always_comb begin
    write_legal = 1'b0;
    if (request_global) begin
      case (request_offset)
        ADDRESS_CONTROL:    write_legal = 1'b1;
        ADDRESS_SOFT_RESET: write_legal = 1'b1;
        ADDRESS_SETTLE:     write_legal = 1'b1;
        default:            write_legal = 1'b0;
      endcase
    end else if (request_axis_space) begin
      case (request_offset)
        OFFSET_GEOMETRY:     write_legal = geometry_legal;
        OFFSET_PERIODS:      write_legal = request_data[9:0] != 10'd0;
        OFFSET_SLOT_PERIODS: write_legal = request_data[7:0] != 8'd0;
        OFFSET_OFFSET:       write_legal = {1'b0, request_data[13:0]} < selected_period;
        OFFSET_RAMP_OFFSET:  write_legal = {request_data[13:0], 1'b0} < selected_period;
        OFFSET_DEPTH:        write_legal = 1'b1;
        OFFSET_KP:           write_legal = 1'b1;
        OFFSET_KI:           write_legal = 1'b1;
        OFFSET_KG:           write_legal = 1'b1;
        OFFSET_GAIN:         write_legal = !request_data[23];
        OFFSET_SHIFT:        write_legal = 1'b1;
        OFFSET_LANE_SELECT:  write_legal = 1'b1;
        OFFSET_DECIMATION:   write_legal = request_data[15:0] != 16'd0;
        default:             write_legal = request_offset >= OFFSET_SEGMENT_FIRST && request_offset <= OFFSET_SEGMENT_LAST;
      endcase
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_refused <= 1'b0;
      geometry_change <= 1'b0;
    end else if (check) begin
      write_refused <= !write_legal;
      geometry_change <= {new_bin_width, new_bin_count} != selected_geometry;
    end
  end

  assign response_write = request_write;
  assign response_address = request_address;
  assign response_status = {7'd0, request_write && write_refused};

  // commit stage
  logic global_commit;
  logic write_done;

  assign write_done = commit && request_write && !write_refused;
  assign global_commit = write_done && request_global;

  logic control_write;
  logic settle_write;
  logic gain_commit;

  assign control_write = global_commit && request_offset == ADDRESS_CONTROL;
  assign settle_write = global_commit && request_offset == ADDRESS_SETTLE;
  assign gain_commit = write_done && request_axis_space && request_offset == OFFSET_GAIN;

  // pulses, which return to 0 by themselves and so stay on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_soft_reset <= 1'b0;
      host_soft_reset <= 1'b0;
      gain_write <= 1'b0;
    end else begin
      adc_soft_reset <= global_commit && request_offset == ADDRESS_SOFT_RESET && request_data[0];
      host_soft_reset <= global_commit && request_offset == ADDRESS_SOFT_RESET && request_data[1];
      gain_write <= gain_commit;
    end
  end

  // global registers
  logic global_clk;

  clock_gate u_global_gate (
    .clk         (clk),
    .enable      (control_write || settle_write || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_enable <= '0;
      settle <= 6'd8;
    end else begin
      if (control_write) begin
        axis_enable <= request_data[AXES-1:0];
      end
      if (settle_write) begin
        settle <= request_data[5:0];
      end
    end
  end

  // gain write value, held for the loop datapath
  logic gain_clk;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_commit || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_write_axis <= 2'd0;
      gain_write_value <= 24'd0;
    end else if (gain_commit) begin
      gain_write_axis <= request_axis;
      gain_write_value <= request_data[23:0];
    end
  end

  // axis write enables and data, decided in the check stage and registered, so that the commit cycle only loads
  logic [AXES-1:0][31:0] axis_write;
  logic [AXES-1:0][31:0] axis_write_data;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis_write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        axis_write[axis] <= '0;
      end else if (check && request_write && write_legal && request_axis_space && request_axis == axis) begin
        axis_write[axis] <= 32'h1 << request_offset;
      end else begin
        axis_write[axis] <= '0;
      end
    end

    // no command is offered before this one's response, so the data stand until the commit
    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        axis_write_data[axis] <= 32'h0;
      end else begin
        axis_write_data[axis] <= request_data;
      end
    end
  end

  // axis registers
  logic [AXES-1:0][SEGMENTS-1:0][9:0] segment_start;
  logic [AXES-1:0][SEGMENTS-1:0][7:0] segment_weight;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis_register
    logic [31:0] write;
    logic [31:0] data;
    logic        sample_write;
    logic        loop_write;
    logic        sample_clk;
    logic        loop_clk;

    assign write = axis_write[axis];
    assign data = axis_write_data[axis];

    // one gate for the fields of the sample path and one for those of the demodulator, loop and output unit,
    // because the two groups are placed apart
    assign sample_write = write[OFFSET_GEOMETRY] || write[OFFSET_PERIODS] || write[OFFSET_SLOT_PERIODS]
                       || write[OFFSET_OFFSET] || write[OFFSET_RAMP_OFFSET];
    assign loop_write = write[OFFSET_DEPTH] || write[OFFSET_KP] || write[OFFSET_KI] || write[OFFSET_KG]
                     || write[OFFSET_SHIFT] || write[OFFSET_LANE_SELECT] || write[OFFSET_DECIMATION]
                     || (|write[OFFSET_SEGMENT_LAST:OFFSET_SEGMENT_FIRST]);

    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_write || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (sample_clk)
    );

    clock_gate u_loop_gate (
      .clk         (clk),
      .enable      (loop_write || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (loop_clk)
    );

    // restart pulse
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        axis_restart[axis] <= 1'b0;
      end else begin
        axis_restart[axis] <= write[OFFSET_GEOMETRY] && geometry_change;
      end
    end

    // sample path fields
    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_count[axis] <= 11'd64;
        bin_width[axis] <= 5'd1;
        period[axis] <= 15'd64;
        periods[axis] <= 10'd1;
        slot_periods[axis] <= 8'd1;
        offset[axis] <= 14'd0;
        ramp_offset[axis] <= 14'd0;
      end else begin
        if (write[OFFSET_GEOMETRY]) begin
          bin_count[axis] <= data[10:0];
          bin_width[axis] <= data[20:16];
          period[axis] <= geometry_period[14:0];
        end
        if (write[OFFSET_PERIODS]) begin
          periods[axis] <= data[9:0];
        end
        if (write[OFFSET_SLOT_PERIODS]) begin
          slot_periods[axis] <= data[7:0];
        end
        if (write[OFFSET_OFFSET]) begin
          offset[axis] <= data[13:0];
        end
        if (write[OFFSET_RAMP_OFFSET]) begin
          ramp_offset[axis] <= data[13:0];
        end
      end
    end

    // loop and output fields
    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        depth[axis] <= 32'h40000000;
        kp[axis] <= 32'd0;
        ki[axis] <= 32'd0;
        kg[axis] <= 32'd0;
        shift[axis] <= 20'd0;
        lane_select[axis] <= 4'h4;
        decimation[axis] <= 16'd1;
      end else begin
        if (write[OFFSET_DEPTH]) begin
          depth[axis] <= data;
        end
        if (write[OFFSET_KP]) begin
          kp[axis] <= data;
        end
        if (write[OFFSET_KI]) begin
          ki[axis] <= data;
        end
        if (write[OFFSET_KG]) begin
          kg[axis] <= data;
        end
        if (write[OFFSET_SHIFT]) begin
          shift[axis] <= data[19:0];
        end
        if (write[OFFSET_LANE_SELECT]) begin
          lane_select[axis] <= data[3:0];
        end
        if (write[OFFSET_DECIMATION]) begin
          decimation[axis] <= data[15:0];
        end
      end
    end

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
          segment_start[axis][segment] <= 10'd0;
          segment_weight[axis][segment] <= 8'd0;
        end else if (write[OFFSET_SEGMENT_FIRST + segment]) begin
          segment_start[axis][segment] <= data[9:0];
          segment_weight[axis][segment] <= data[23:16];
        end
      end

      assign segments[axis][segment] = {segment_weight[axis][segment], 6'd0, segment_start[axis][segment]};
    end
  end

endmodule
