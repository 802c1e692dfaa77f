module accumulator
  import fog_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   tag_valid,
  input  logic [1:0]             tag_axis,
  input  logic [9:0]             tag_bin,
  input  logic [11:0]            tag_sample,
  input  logic                   tag_period_end,
  input  logic                   stream_break,
  input  logic [AXES-1:0]        axis_restart,
  input  logic [AXES-1:0][9:0]   periods,
  input  logic [AXES-1:0][10:0]  bin_count,
  output logic [AXES-1:0]        axis_ready,
  output logic                   accept_hold,
  output logic [AXES-1:0]        record_ready,
  input  logic                   grant_valid,
  input  logic [1:0]             grant_axis,
  output logic                   readout_valid,
  output logic [1:0]             readout_axis,
  output logic [8:0]             readout_index,
  output logic [31:0]            readout_even,
  output logic [31:0]            readout_odd,
  output logic                   readout_last,
  output logic [9:0]             readout_periods,
  input  logic                   error_valid,
  input  logic [1:0]             error_axis,
  output logic [AXES-1:0]        overrun,
  output logic [AXES-1:0]        invalid_record,
  input  logic                   mbist_start_request,
  output logic                   bist_active,
  output logic                   bist_go,
  input  logic                   bist_done,
  input  sram_bist_t [AXES-1:0]  band_bist,
  output logic [SRAMS-1:0][31:0] sram_a_dout,
  output logic [SRAMS-1:0][31:0] sram_b_dout
);

  typedef enum logic [2:0] {
    EMPTY,
    FILLING,
    DRAIN,
    READY,
    READING,
    CLEARING
  } record_state_t;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_HOLD,
    BIST_RUN,
    BIST_CLEAR
  } bist_phase_t;

  localparam logic [8:0] LAST_WORD = 9'd511;

  // memory BIST start, from the TCK domain
  logic request_sync;
  logic request_seen;
  logic bist_start;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign bist_start = request_sync && !request_seen;

  // stream_break is applied three cycles late, when the tags of the samples before it have all arrived
  logic [2:0] break_delay;
  logic       break_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_delay <= '0;
    end else begin
      break_delay <= {break_delay[1:0], stream_break};
    end
  end

  assign break_now = break_delay[2];

  // BIST phase, shared by all axes
  bist_phase_t     phase;
  logic            memory_hold;
  logic            hold_next;
  logic [AXES-1:0] hold_phase;
  logic [2:0]      quiet_count;
  logic            quiet;
  logic [AXES-1:0] axis_quiet;
  logic [AXES-1:0] axis_cleared;
  logic [5:0]      pair_busy;

  assign hold_next = (phase == BIST_DRAIN && quiet && quiet_count == 3'd3) || phase == BIST_HOLD || (phase == BIST_RUN && !bist_done);
  assign quiet = !tag_valid && !(|pair_busy) && (&axis_quiet);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= BIST_IDLE;
      quiet_count <= '0;
      memory_hold <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      bist_go <= phase == BIST_HOLD;
      case (phase)
        BIST_IDLE: begin
          quiet_count <= '0;
          if (bist_start) begin
            phase <= BIST_DRAIN;
          end
        end
        // four quiet cycles also cover a grant that answers a record_ready seen before the start
        BIST_DRAIN: begin
          if (!quiet) begin
            quiet_count <= '0;
          end else if (quiet_count == 3'd3) begin
            phase <= BIST_HOLD;
            memory_hold <= 1'b1;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end
        BIST_HOLD: begin
          phase <= BIST_RUN;
        end
        BIST_RUN: begin
          if (bist_done) begin
            phase <= BIST_CLEAR;
            memory_hold <= 1'b0;
          end
        end
        default: begin
          if (&axis_cleared) begin
            phase <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // the SRAM hold is decoded a cycle ahead into one flop per axis, because the axes sit in three bands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_phase <= '0;
    end else begin
      hold_phase <= {AXES{hold_next}};
    end
  end

  logic bist_busy;

  assign bist_busy = phase != BIST_IDLE;
  assign accept_hold = bist_busy;

  // the status bit crosses to the TCK domain, so it comes from a flop and not from the phase decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_busy;
    end
  end

  logic bist_clear_start;

  assign bist_clear_start = phase == BIST_RUN && bist_done;

  // per-axis records and engines
  logic [AXES-1:0]       readout_active;
  logic [AXES-1:0]       readout_engine_last;
  logic [AXES-1:0][8:0]  readout_engine_index;
  logic [AXES-1:0]       readout_engine_record;
  logic [AXES-1:0][1:0][9:0] period_count;
  logic [5:0][31:0]      pair_readout;

  // four-entry copies for lookups by a two-bit axis; axis 3 never occurs and reads axis 2
  logic [3:0]            restart_lookup;
  logic [3:0]            engine_last_lookup;
  logic [3:0][8:0]       engine_index_lookup;
  logic [3:0]            engine_record_lookup;
  logic [3:0][1:0][9:0]  period_count_lookup;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    record_state_t [1:0]  state;
    logic [1:0]           invalid;
    logic [1:0]           held;
    logic [1:0][9:0]      count;
    logic [1:0][1:0]      drain;
    logic [9:0]           target;
    logic                 fill;
    logic                 fill_valid;
    logic                 full_clear;
    logic [1:0]           engine_active;
    logic [1:0]           engine_read;
    logic [1:0]           engine_full;
    logic [1:0][8:0]      engine_address;
    logic [1:0]           clear1_valid;
    logic [1:0]           clear1_last;
    logic [1:0][8:0]      clear1_address;
    logic [1:0]           clear2_valid;
    logic [1:0]           clear2_last;
    logic [1:0][8:0]      clear2_address;
    logic [2:0]           pending;
    logic                 overrun_reg;
    logic                 awaiting_errors;

    record_state_t [1:0]  state_next;
    logic [1:0]           invalid_next;
    logic [1:0]           held_next;
    logic [1:0][9:0]      count_next;
    logic [1:0][1:0]      drain_next;
    logic [9:0]           target_next;
    logic                 fill_next;
    logic                 fill_valid_next;
    logic                 full_clear_next;
    logic [1:0]           engine_active_next;
    logic [1:0]           engine_read_next;
    logic [1:0]           engine_full_next;
    logic [1:0][8:0]      engine_address_next;
    logic [1:0]           clear_flush;
    logic [1:0]           invalid_count;
    logic                 overrun_next;
    logic                 awaiting_errors_next;

    logic                 accept;
    logic                 fill_sample;
    logic                 restart;
    logic [8:0]           half_last;
    logic [1:0]           engine_last;
    logic [9:0]           count_step;
    logic [9:0]           target_now;
    logic                 reach;
    logic                 errors_given;

    assign errors_given = error_valid && error_axis == 2'(axis);
    assign restart = axis_restart[axis] && !hold_phase[axis];
    assign fill_sample = tag_valid && (tag_axis == 2'(axis)) && fill_valid && !full_clear && !hold_phase[axis];
    assign accept = fill_sample && !axis_restart[axis];
    assign target_now = held[fill] ? target : periods[axis];
    assign count_step = (count[fill] == 10'd1023) ? count[fill] : count[fill] + 10'd1;

    // the completion test is registered a cycle ahead; period ends of one record are at least two cycles apart since N >= 2

    // the last word of a record is taken from a local register, because N comes from the far configuration strip and a change of N restarts the axis with full-size clears
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_last <= 9'd31;
      end else begin
        half_last <= 9'((bin_count[axis] >> 1) - 11'd1);
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_last
      assign engine_last[r] = engine_address[r] >= (engine_full[r] ? LAST_WORD : half_last);
    end

    always_comb begin
      state_next = state;
      invalid_next = invalid;
      held_next = held;
      count_next = count;
      drain_next = drain;
      target_next = target;
      fill_next = fill;
      fill_valid_next = fill_valid;
      full_clear_next = full_clear;
      engine_active_next = engine_active;
      engine_read_next = engine_read;
      engine_full_next = engine_full;
      engine_address_next = engine_address;
      clear_flush = '0;
      invalid_count = '0;
      overrun_next = 1'b0;
      awaiting_errors_next = awaiting_errors && !errors_given && !axis_restart[axis];

      // engines step through the words
      for (int r = 0; r < 2; r++) begin
        if (engine_active[r]) begin
          if (engine_last[r]) begin
            engine_active_next[r] = 1'b0;
            if (state[r] == READING) begin
              state_next[r] = CLEARING;
              held_next[r] = 1'b0;
              awaiting_errors_next = 1'b1;
            end
          end else begin
            engine_address_next[r] = engine_address[r] + 9'd1;
          end
        end
        if (clear2_valid[r] && clear2_last[r] && state[r] == CLEARING) begin
          state_next[r] = EMPTY;
        end
      end

      // a finished record waits four cycles from its last tag for the pipeline to drain
      for (int r = 0; r < 2; r++) begin
        if (state[r] == DRAIN) begin
          if (drain[r] != 2'd0) begin
            drain_next[r] = drain[r] - 2'd1;
          end else if (invalid[r]) begin
            state_next[r] = CLEARING;
            engine_active_next[r] = 1'b1;
            engine_read_next[r] = 1'b0;
            engine_full_next[r] = 1'b0;
            engine_address_next[r] = '0;
          end else begin
            state_next[r] = READY;
          end
        end
      end

      // readout grant
      if (grant_valid && grant_axis == 2'(axis) && !hold_phase[axis]) begin
        for (int r = 0; r < 2; r++) begin
          if (state[r] == READY) begin
            state_next[r] = READING;
            engine_active_next[r] = 1'b1;
            engine_read_next[r] = 1'b1;
            engine_full_next[r] = 1'b0;
            engine_address_next[r] = '0;
          end
        end
      end

      // tagged sample into the filling record
      if (fill_sample) begin
        held_next[fill] = 1'b1;
        if (!held[fill]) begin
          target_next = periods[axis];
        end
        if (tag_period_end) begin
          count_next[fill] = count_step;
          if (reach) begin
            if (state[!fill] == EMPTY) begin
              state_next[fill] = DRAIN;
              invalid_next[fill] = 1'b0;
              drain_next[fill] = 2'd2;
              state_next[!fill] = FILLING;
              held_next[!fill] = 1'b0;
              count_next[!fill] = '0;
              fill_next = !fill;
            end else begin
              overrun_next = 1'b1;
            end
          end
        end
      end

      // stream break: a filling record that holds samples is invalid
      if (break_now && !hold_phase[axis] && fill_valid_next && !full_clear && held_next[fill_next]) begin
        state_next[fill_next] = DRAIN;
        invalid_next[fill_next] = 1'b1;
        drain_next[fill_next] = 2'd2;
        held_next[fill_next] = 1'b0;
        invalid_count = invalid_count + 2'd1;
        fill_valid_next = 1'b0;
        if (state[!fill_next] == EMPTY) begin
          state_next[!fill_next] = FILLING;
          held_next[!fill_next] = 1'b0;
          count_next[!fill_next] = '0;
          fill_next = !fill_next;
          fill_valid_next = 1'b1;
        end
      end

      // a cleared record fills when the axis has no filling record
      if (!fill_valid_next && !hold_phase[axis]) begin
        if (!full_clear || (state_next[0] == EMPTY && state_next[1] == EMPTY)) begin
          for (int r = 0; r < 2; r++) begin
            if (state_next[r] == EMPTY && !fill_valid_next) begin
              state_next[r] = FILLING;
              held_next[r] = 1'b0;
              count_next[r] = '0;
              fill_next = 1'(r);
              fill_valid_next = 1'b1;
              full_clear_next = 1'b0;
            end
          end
        end
      end

      // restart and the clear after BIST clear both SRAMs whole; the far restart input is left out of the sample and grant terms above and overrides their results here
      if (restart || bist_clear_start) begin
        invalid_count = 2'(held[0]) + 2'(held[1]);
        held_next = '0;
        invalid_next = '0;
        count_next = '0;
        drain_next = '0;
        state_next[0] = CLEARING;
        state_next[1] = CLEARING;
        fill_valid_next = 1'b0;
        fill_next = 1'b0;
        full_clear_next = 1'b1;
        engine_active_next = 2'b11;
        engine_read_next = 2'b00;
        engine_full_next = 2'b11;
        engine_address_next = '0;
        clear_flush = 2'b11;
        overrun_next = 1'b0;
        if (restart) begin
          awaiting_errors_next = 1'b0;
        end
      end

      // A restart also drops a record that was read out and whose errors are still in the demodulator. It is counted
      // here, because its readout has cleared its held flag, and the raw restart is taken as the demodulator takes it.
      if (axis_restart[axis] && awaiting_errors && !errors_given) begin
        invalid_count = invalid_count + 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[0] <= CLEARING;
        state[1] <= CLEARING;
        invalid <= '0;
        held <= '0;
        count <= '0;
        drain <= '0;
        target <= 10'd1;
        fill <= 1'b0;
        fill_valid <= 1'b0;
        full_clear <= 1'b1;
        engine_active <= 2'b11;
        engine_read <= 2'b00;
        engine_full <= 2'b11;
        engine_address <= '0;
        overrun_reg <= 1'b0;
        reach <= 1'b0;
        awaiting_errors <= 1'b0;
      end else begin
        state <= state_next;
        invalid <= invalid_next;
        held <= held_next;
        count <= count_next;
        drain <= drain_next;
        target <= target_next;
        fill <= fill_next;
        fill_valid <= fill_valid_next;
        full_clear <= full_clear_next;
        engine_active <= engine_active_next;
        engine_read <= engine_read_next;
        engine_full <= engine_full_next;
        engine_address <= engine_address_next;
        overrun_reg <= overrun_next;
        reach <= count_step >= target_now;
        awaiting_errors <= awaiting_errors_next;
      end
    end

    // port A clears two cycles behind the read of the same word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear1_valid <= '0;
        clear1_last <= '0;
        clear1_address <= '0;
        clear2_valid <= '0;
        clear2_last <= '0;
        clear2_address <= '0;
      end else begin
        for (int r = 0; r < 2; r++) begin
          clear1_valid[r] <= engine_active[r] && !clear_flush[r];
          clear1_last[r] <= engine_last[r];
          clear1_address[r] <= engine_address[r];
          clear2_valid[r] <= clear1_valid[r] && !clear_flush[r];
          clear2_last[r] <= clear1_last[r];
          clear2_address[r] <= clear1_address[r];
        end
      end
    end

    // invalid records are reported one per cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        pending <= pending + 3'(invalid_count) - 3'(pending != 3'd0);
      end
    end

    assign invalid_record[axis] = pending != 3'd0;
    assign overrun[axis] = overrun_reg;
    assign axis_ready[axis] = fill_valid && !full_clear && !bist_busy;
    assign record_ready[axis] = (state[0] == READY || state[1] == READY) && !bist_busy;
    assign axis_quiet[axis] = !(|engine_active) && !(|clear1_valid) && !(|clear2_valid) && state[0] != DRAIN && state[1] != DRAIN;
    assign axis_cleared[axis] = fill_valid && !full_clear;
    assign period_count[axis] = count;

    assign readout_active[axis] = |(engine_active & engine_read);
    assign readout_engine_record[axis] = engine_active[1] && engine_read[1];
    assign readout_engine_index[axis] = engine_address[readout_engine_record[axis]];
    assign readout_engine_last[axis] = engine_last[readout_engine_record[axis]];

    // even and odd bank pairs of this axis
    for (genvar parity = 0; parity < 2; parity++) begin : g_pair
      logic update_valid;

      assign update_valid = accept && (tag_bin[0] == 1'(parity));

      bank_pair u_bank_pair (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .update_valid   (update_valid),
        .update_record  (fill),
        .update_address (tag_bin[9:1]),
        .update_sample  (tag_sample),
        .squash         (restart),
        .update_busy    (pair_busy[2*axis+parity]),
        .read_valid     (readout_active[axis]),
        .read_record    (readout_engine_record[axis]),
        .read_address   (readout_engine_index[axis]),
        .clear_valid    (clear2_valid),
        .clear_address  (clear2_address),
        .readout_data   (pair_readout[2*axis+parity]),
        .memory_hold    (memory_hold),
        .bist           (band_bist[axis]),
        .a_dout         ({sram_a_dout[4*axis+2+parity], sram_a_dout[4*axis+parity]}),
        .b_dout         ({sram_b_dout[4*axis+2+parity], sram_b_dout[4*axis+parity]})
      );
    end
  end

  // readout metadata follows the data through SRAM, read register and the pair stage
  logic [2:0]      meta_valid;
  logic [2:0][1:0] meta_axis;
  logic [2:0][8:0] meta_index;
  logic [2:0]      meta_last;
  logic [2:0]      meta_record;
  logic            engine_valid;
  logic [1:0]      engine_axis;

  assign restart_lookup = {axis_restart[2], axis_restart};
  assign engine_last_lookup = {readout_engine_last[2], readout_engine_last};
  assign engine_index_lookup = {readout_engine_index[2], readout_engine_index};
  assign engine_record_lookup = {readout_engine_record[2], readout_engine_record};
  assign period_count_lookup = {period_count[2], period_count};

  always_comb begin
    engine_valid = 1'b0;
    engine_axis = '0;
    for (int axis = 0; axis < AXES; axis++) begin
      if (readout_active[axis]) begin
        engine_valid = 1'b1;
        engine_axis = 2'(axis);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= '0;
      meta_axis <= '0;
      meta_index <= '0;
      meta_last <= '0;
      meta_record <= '0;
    end else begin
      meta_valid[0] <= engine_valid && !restart_lookup[engine_axis];
      meta_axis[0] <= engine_axis;
      meta_index[0] <= engine_index_lookup[engine_axis];
      meta_last[0] <= engine_last_lookup[engine_axis];
      meta_record[0] <= engine_record_lookup[engine_axis];
      for (int stage = 1; stage < 3; stage++) begin
        meta_valid[stage] <= meta_valid[stage-1] && !restart_lookup[meta_axis[stage-1]];
        meta_axis[stage] <= meta_axis[stage-1];
        meta_index[stage] <= meta_index[stage-1];
        meta_last[stage] <= meta_last[stage-1];
        meta_record[stage] <= meta_record[stage-1];
      end
    end
  end

  // output stage; the pair stages of idle axes hold zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_axis <= '0;
      readout_index <= '0;
      readout_last <= 1'b0;
      readout_periods <= '0;
      readout_even <= '0;
      readout_odd <= '0;
    end else begin
      readout_valid <= meta_valid[2] && !restart_lookup[meta_axis[2]];
      readout_axis <= meta_axis[2];
      readout_index <= meta_index[2];
      readout_last <= meta_last[2];
      readout_periods <= period_count_lookup[meta_axis[2]][meta_record[2]];
      readout_even <= pair_readout[0] | pair_readout[2] | pair_readout[4];
      readout_odd <= pair_readout[1] | pair_readout[3] | pair_readout[5];
    end
  end

  // one readout at a time, as the demodulator serves one record at a time
  single_readout : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(readout_active)
  );

endmodule
