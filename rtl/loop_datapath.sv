module loop_datapath
  import fog_pkg::*;
#(
  parameter int LOOP_MULTIPLIERS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   dac_phase,
  input  logic                   error_valid,
  input  logic [1:0]             error_axis,
  input  logic [LANES-1:0][23:0] error_value,
  input  logic [AXES-1:0][3:0]   lane_select,
  input  logic [AXES-1:0]        word_request,
  input  logic [AXES-1:0]        word_bias,
  input  logic [AXES-1:0]        word_ramp,
  input  logic [AXES-1:0]        word_restart,
  input  logic [AXES-1:0][31:0]  kp,
  input  logic [AXES-1:0][31:0]  ki,
  input  logic [AXES-1:0][31:0]  kg,
  input  logic [AXES-1:0][31:0]  depth,
  input  logic                   gain_write,
  input  logic [1:0]             gain_write_axis,
  input  logic [23:0]            gain_write_value,
  output logic                   word_valid,
  output logic [1:0]             word_axis,
  output logic [15:0]            word_data,
  output logic                   step_valid,
  output logic [1:0]             step_axis,
  output logic [31:0]            step_value,
  output logic [AXES-1:0][31:0]  integrator,
  output logic [AXES-1:0][31:0]  step,
  output logic [AXES-1:0][31:0]  phase,
  output logic [AXES-1:0][23:0]  gain
);

  // schedule, in cycles after the issue cycle
  localparam int UNITS = LOOP_MULTIPLIERS;
  localparam int KG_CYCLE = (LOOP_MULTIPLIERS == 2) ? 2 : 1;
  localparam int KI_CYCLE = (LOOP_MULTIPLIERS == 1) ? 2 : 1;
  localparam int KP_CYCLE = (LOOP_MULTIPLIERS == 1) ? 3 : 1;
  localparam int KG_UNIT = (LOOP_MULTIPLIERS == 3) ? 2 : 0;
  localparam int KI_UNIT = (LOOP_MULTIPLIERS == 1) ? 0 : 1;
  localparam int KP_UNIT = 0;
  localparam int PHASE_UNIT = LOOP_MULTIPLIERS - 1;
  localparam int PRODUCT_DELAY = 3;
  localparam int INTEGRATOR_CYCLE = KI_CYCLE + PRODUCT_DELAY;
  localparam int STEP_CYCLE = INTEGRATOR_CYCLE + 1;
  localparam int GAIN_CYCLE = KG_CYCLE + PRODUCT_DELAY;
  localparam int RAMP_CYCLE = (LOOP_MULTIPLIERS == 2) ? GAIN_CYCLE + 1 : GAIN_CYCLE;
  localparam int WORD_CYCLE = RAMP_CYCLE + PRODUCT_DELAY;
  localparam int RATE_LAST = (KP_CYCLE > KI_CYCLE) ? KP_CYCLE : KI_CYCLE;
  localparam int ERROR_LAST = (STEP_CYCLE > RAMP_CYCLE) ? STEP_CYCLE : RAMP_CYCLE;
  localparam int ISSUE_SPACING = (LOOP_MULTIPLIERS == 1) ? 4 : 2;
  localparam int GAIN_READ_CYCLE = GAIN_CYCLE - 1;
  localparam int RAMP_READ_CYCLE = RAMP_CYCLE - 1;
  localparam int STEP_OFFSET = RAMP_READ_CYCLE - STEP_CYCLE;
  localparam bit STEP_FORWARD = STEP_OFFSET == 0 || STEP_OFFSET >= ISSUE_SPACING || -STEP_OFFSET >= ISSUE_SPACING;

  localparam logic [23:0] GAIN_RESET = 24'h400000;
  localparam logic [23:0] GAIN_MAX = 24'h7FFFFF;

  // the request nearest after the last grant wins
  function automatic logic [AXES-1:0] round_robin(input logic [AXES-1:0] request, input logic [1:0] last);
    logic [AXES-1:0] grant;
    grant = '0;
    for (int offset = AXES; offset >= 1; offset--) begin
      for (int axis = 0; axis < AXES; axis++) begin
        if (request[axis] && axis == (int'(last) + offset) % AXES) begin
          grant = AXES'(1) << axis;
        end
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] axis_number(input logic [AXES-1:0] grant);
    logic [1:0] number;
    number = '0;
    for (int axis = 0; axis < AXES; axis++) begin
      if (grant[axis]) begin
        number = 2'(axis);
      end
    end
    return number;
  endfunction

  // axis 3 never occurs and reads axis 2
  function automatic logic [31:0] axis_word(input logic [AXES-1:0][31:0] words, input logic [1:0] axis);
    return axis[1] ? words[2] : (axis[0] ? words[1] : words[0]);
  endfunction

  function automatic logic [31:0] saturate32(input logic [32:0] sum);
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h80000000 : 32'h7FFFFFFF;
    end
    return sum[31:0];
  endfunction

  // pending requests
  logic [AXES-1:0]       error_pending;
  logic [AXES-1:0][23:0] rate_error;
  logic [AXES-1:0][23:0] gain_error;
  logic [AXES-1:0]       word_pending;
  logic [AXES-1:0]       bias_pending;
  logic [AXES-1:0]       ramp_pending;
  logic [AXES-1:0]       restart_pending;

  // issue
  logic            issue_slot;
  logic            issue_error;
  logic            issue_valid;
  logic [AXES-1:0] issue_grant;
  logic [1:0]      issue_axis;
  logic [1:0]      error_last;
  logic [1:0]      word_last;
  logic [23:0]     issue_rate_error;
  logic [23:0]     issue_gain_error;

  // pipeline control, indexed by cycles after issue
  logic [WORD_CYCLE:1]            stage_valid;
  logic [ERROR_LAST:1]            stage_error;
  logic [WORD_CYCLE:1][1:0]       stage_axis;
  logic [RAMP_CYCLE:1]            stage_bias;
  logic [RAMP_CYCLE:1]            stage_ramp;
  logic [RAMP_READ_CYCLE:1]       stage_restart;
  logic [RATE_LAST:1][23:0]       stage_rate_error;
  logic [KG_CYCLE:1][23:0]        stage_gain_error;

  // axis state
  logic [AXES-1:0] bias_state;

  // an update is issued only in a cycle whose word will be registered just before a dac_clk_int edge
  assign issue_slot = dac_phase && !(|stage_valid[ISSUE_SPACING-1:1]);
  assign issue_error = |error_pending;
  assign issue_valid = issue_slot && (issue_error || |word_pending);
  assign issue_grant = issue_error ? round_robin(error_pending, error_last) : round_robin(word_pending, word_last);
  assign issue_axis = axis_number(issue_grant);

  always_comb begin
    issue_rate_error = '0;
    issue_gain_error = '0;
    for (int axis = 0; axis < AXES; axis++) begin
      if (issue_grant[axis]) begin
        issue_rate_error = rate_error[axis];
        issue_gain_error = gain_error[axis];
      end
    end
  end

  // Arithmetic clocks, open in the issue cycle and while an update is in the pipeline. The multipliers
  // and the ramp stage have one gate each, because they are placed apart.
  logic update_active;
  logic multiply_clk;
  logic ramp_clk;

  assign update_active = issue_valid || (|stage_valid);

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (update_active || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (multiply_clk)
  );

  clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (update_active || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (ramp_clk)
  );

  // error requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= '0;
      rate_error <= '0;
      gain_error <= '0;
      error_last <= 2'(AXES - 1);
    end else begin
      for (int axis = 0; axis < AXES; axis++) begin
        if (error_valid && error_axis == 2'(axis)) begin
          error_pending[axis] <= 1'b1;
          rate_error[axis] <= error_value[lane_select[axis][1:0]];
          gain_error[axis] <= error_value[lane_select[axis][3:2]];
        end else if (issue_valid && issue_error && issue_grant[axis]) begin
          error_pending[axis] <= 1'b0;
        end
      end
      if (issue_valid && issue_error) begin
        error_last <= issue_axis;
      end
    end
  end

  // word requests, merged while pending
  // The first request after a restart (ph = 0) sets the bias state to 1 instead of toggling it, also when it is merged
  // with a pending request of the old phase, so that b follows ph as it does after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= '0;
      bias_pending <= '0;
      ramp_pending <= '0;
      restart_pending <= '0;
      word_last <= 2'(AXES - 1);
    end else begin
      for (int axis = 0; axis < AXES; axis++) begin
        if (issue_valid && !issue_error && issue_grant[axis]) begin
          word_pending[axis] <= word_request[axis];
          bias_pending[axis] <= word_request[axis] && word_bias[axis];
          ramp_pending[axis] <= word_request[axis] && word_ramp[axis];
          restart_pending[axis] <= word_request[axis] && word_restart[axis];
        end else if (word_request[axis]) begin
          word_pending[axis] <= 1'b1;
          bias_pending[axis] <= bias_pending[axis] || word_bias[axis];
          ramp_pending[axis] <= ramp_pending[axis] || word_ramp[axis];
          restart_pending[axis] <= restart_pending[axis] || word_restart[axis];
        end
      end
      if (issue_valid && !issue_error) begin
        word_last <= issue_axis;
      end
    end
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_error <= '0;
      stage_axis <= '0;
      stage_bias <= '0;
      stage_ramp <= '0;
      stage_restart <= '0;
    end else begin
      stage_valid <= {stage_valid[WORD_CYCLE-1:1], issue_valid};
      stage_error <= {stage_error[ERROR_LAST-1:1], issue_error};
      stage_axis <= {stage_axis[WORD_CYCLE-1:1], issue_axis};
      stage_bias <= {stage_bias[RAMP_CYCLE-1:1], issue_valid && !issue_error && |(bias_pending & issue_grant)};
      stage_ramp <= {stage_ramp[RAMP_CYCLE-1:1], issue_valid && !issue_error && |(ramp_pending & issue_grant)};
      stage_restart <= {stage_restart[RAMP_READ_CYCLE-1:1], issue_valid && !issue_error && |(restart_pending & issue_grant)};
    end
  end

  // errors travel only as far as their products
  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_rate_error <= '0;
      stage_gain_error <= '0;
    end else begin
      stage_rate_error[1] <= issue_rate_error;
      stage_gain_error[1] <= issue_gain_error;
      for (int stage = 2; stage <= RATE_LAST; stage++) begin
        stage_rate_error[stage] <= stage_rate_error[stage-1];
      end
      for (int stage = 2; stage <= KG_CYCLE; stage++) begin
        stage_gain_error[stage] <= stage_gain_error[stage-1];
      end
    end
  end

  // multiplier claims, one bit per product kind: kp, ki, kg, phase
  logic                       kp_claim;
  logic                       ki_claim;
  logic                       kg_claim;
  logic                       phase_claim;
  logic [UNITS-1:0][3:0]      claim;
  logic [UNITS-1:0][31:0]     multiplicand;
  logic [UNITS-1:0][23:0]     multiplier;
  logic [UNITS-1:0][31:0]     product_high;
  logic [31:0]                kp_operand;
  logic [31:0]                ki_operand;
  logic [31:0]                kg_operand;
  logic [31:0]                phase_operand;
  logic [23:0]                gain_operand;

  assign kp_claim = stage_valid[KP_CYCLE] && stage_error[KP_CYCLE];
  assign ki_claim = stage_valid[KI_CYCLE] && stage_error[KI_CYCLE];
  assign kg_claim = stage_valid[KG_CYCLE] && stage_error[KG_CYCLE];
  assign phase_claim = stage_valid[RAMP_CYCLE];

  assign kp_operand = axis_word(kp, stage_axis[KP_CYCLE]);
  assign ki_operand = axis_word(ki, stage_axis[KI_CYCLE]);
  assign kg_operand = axis_word(kg, stage_axis[KG_CYCLE]);

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    assign claim[unit] = {kp_claim && KP_UNIT == unit,
                          ki_claim && KI_UNIT == unit,
                          kg_claim && KG_UNIT == unit,
                          phase_claim && PHASE_UNIT == unit};

    assign multiplicand[unit] = ({32{claim[unit][3]}} & kp_operand)
                              | ({32{claim[unit][2]}} & ki_operand)
                              | ({32{claim[unit][1]}} & kg_operand)
                              | ({32{claim[unit][0]}} & phase_operand);

    assign multiplier[unit] = ({24{claim[unit][3]}} & stage_rate_error[KP_CYCLE])
                            | ({24{claim[unit][2]}} & stage_rate_error[KI_CYCLE])
                            | ({24{claim[unit][1]}} & stage_gain_error[KG_CYCLE])
                            | ({24{claim[unit][0]}} & gain_operand);

    loop_multiplier u_multiplier (
      .clk          (multiply_clk),
      .rst_n        (rst_n),
      .multiplicand (multiplicand[unit]),
      .multiplier   (multiplier[unit]),
      .product_high (product_high[unit])
    );

    // a multiplier takes at most one operand pair per cycle
    assert property (@(posedge clk) $onehot0(claim[unit]));
  end

  // integrator stage
  logic [1:0]  integrator_axis;
  logic        integrator_write;
  logic [31:0] integrator_next;

  assign integrator_axis = stage_axis[INTEGRATOR_CYCLE];
  assign integrator_write = stage_valid[INTEGRATOR_CYCLE] && stage_error[INTEGRATOR_CYCLE];
  assign integrator_next = saturate32(33'(signed'(axis_word(integrator, integrator_axis))) + 33'(signed'(product_high[KI_UNIT])));

  // step stage, reading the integrator written one cycle earlier
  logic [1:0]  step_axis_stage;
  logic        step_write;
  logic [31:0] kp_term;
  logic [31:0] step_next;

  if (STEP_CYCLE > KP_CYCLE + PRODUCT_DELAY) begin : g_kp_delay
    always_ff @(posedge multiply_clk or negedge rst_n) begin
      if (!rst_n) begin
        kp_term <= '0;
      end else if (stage_valid[KP_CYCLE + PRODUCT_DELAY]) begin
        kp_term <= product_high[KP_UNIT];
      end
    end
  end else begin : g_kp_direct
    assign kp_term = product_high[KP_UNIT];
  end

  assign step_axis_stage = stage_axis[STEP_CYCLE];
  assign step_write = stage_valid[STEP_CYCLE] && stage_error[STEP_CYCLE];
  assign step_next = saturate32(33'(signed'(axis_word(integrator, step_axis_stage))) + 33'(signed'(kp_term)));

  // gain stage, with the gain read one cycle ahead
  logic [1:0]         gain_read_axis;
  logic [1:0]         gain_axis;
  logic               gain_update;
  logic               gain_product_large;
  logic signed [25:0] gain_sum;
  logic [23:0]        gain_next;
  logic [23:0]        gain_now;

  assign gain_read_axis = stage_axis[GAIN_READ_CYCLE];

  // a gain_write in the read cycle is passed on, as the gain stage would have seen it
  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_now <= GAIN_RESET;
    end else if (gain_write && gain_write_axis == gain_read_axis) begin
      gain_now <= gain_write_value;
    end else begin
      gain_now <= gain_read_axis[1] ? gain[2] : (gain_read_axis[0] ? gain[1] : gain[0]);
    end
  end

  assign gain_axis = stage_axis[GAIN_CYCLE];
  assign gain_update = stage_valid[GAIN_CYCLE] && stage_error[GAIN_CYCLE];
  // a product beyond 25 bits saturates by its sign alone, so the sum needs only 26 bits
  assign gain_product_large = product_high[KG_UNIT][31:24] != {8{product_high[KG_UNIT][31]}};
  assign gain_sum = $signed({2'b0, gain_now}) + $signed({product_high[KG_UNIT][24], product_high[KG_UNIT][24:0]});

  always_comb begin
    if (!gain_update) begin
      gain_next = gain_now;
    end else if (gain_product_large) begin
      gain_next = product_high[KG_UNIT][31] ? 24'd0 : GAIN_MAX;
    end else if (gain_sum[25]) begin
      gain_next = '0;
    end else if (|gain_sum[24:23]) begin
      gain_next = GAIN_MAX;
    end else begin
      gain_next = gain_sum[23:0];
    end
  end

  if (RAMP_CYCLE > GAIN_CYCLE) begin : g_gain_register
    always_ff @(posedge ramp_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_operand <= '0;
      end else begin
        gain_operand <= gain_next;
      end
    end
  end else begin : g_gain_direct
    assign gain_operand = gain_next;
  end

  // ramp operands, read one cycle ahead of the ramp stage
  logic [1:0]  ramp_read_axis;
  logic        ramp_read_advance;
  logic        ramp_read_bias;
  logic [31:0] ramp_read_step;
  logic [31:0] ramp_read_depth;
  logic [31:0] ramp_phase;
  logic [31:0] ramp_increment;
  logic [31:0] ramp_depth;
  logic        ramp_bias;
  logic        ramp_read_state;

  assign ramp_read_axis = stage_axis[RAMP_READ_CYCLE];
  assign ramp_read_advance = stage_valid[RAMP_READ_CYCLE] && stage_ramp[RAMP_READ_CYCLE];
  assign ramp_read_state = (ramp_read_axis[1] ? bias_state[2] : (ramp_read_axis[0] ? bias_state[1] : bias_state[0])) && !stage_restart[RAMP_READ_CYCLE];
  assign ramp_read_bias = ramp_read_state ^ stage_bias[RAMP_READ_CYCLE];
  assign ramp_read_depth = axis_word(depth, ramp_read_axis);

  // where a step stage can write in the read cycle, its value is passed on
  if (STEP_FORWARD) begin : g_step_forward
    assign ramp_read_step = (step_write && step_axis_stage == ramp_read_axis) ? step_next : axis_word(step, ramp_read_axis);
  end else begin : g_step_read
    assign ramp_read_step = axis_word(step, ramp_read_axis);
  end

  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_phase <= '0;
      ramp_increment <= '0;
      ramp_depth <= '0;
      ramp_bias <= 1'b0;
    end else begin
      ramp_phase <= axis_word(phase, ramp_read_axis);
      ramp_increment <= ramp_read_advance ? ramp_read_step : 32'd0;
      ramp_depth <= ramp_read_bias ? ramp_read_depth : ~ramp_read_depth;
      ramp_bias <= ramp_read_bias;
    end
  end

  // ramp stage
  logic [1:0]  ramp_axis;
  logic        ramp_write;
  logic        ramp_advance;
  logic [31:0] phase_next;
  logic [31:0] drive_phase;

  assign ramp_axis = stage_axis[RAMP_CYCLE];
  assign ramp_write = stage_valid[RAMP_CYCLE] && !stage_error[RAMP_CYCLE];
  assign ramp_advance = stage_valid[RAMP_CYCLE] && stage_ramp[RAMP_CYCLE];

  // upper half by carry select, to keep the carry chain short
  logic [16:0] phase_low;
  logic [15:0] phase_high;
  logic [15:0] phase_high_carry;

  assign phase_low = {1'b0, ramp_phase[15:0]} + {1'b0, ramp_increment[15:0]};
  assign phase_high = ramp_phase[31:16] + ramp_increment[31:16];
  assign phase_high_carry = ramp_phase[31:16] + ramp_increment[31:16] + 16'd1;
  assign phase_next = {phase_low[16] ? phase_high_carry : phase_high, phase_low[15:0]};

  // t = p' + D or p' - D, with the three terms reduced by hand so that one carry chain remains
  logic [31:0] drive_sum;
  logic [31:0] drive_carry;

  assign drive_sum = ramp_phase ^ ramp_increment ^ ramp_depth;
  assign drive_carry = {(ramp_phase[30:0] & ramp_increment[30:0]) | (ramp_phase[30:0] & ramp_depth[30:0]) | (ramp_increment[30:0] & ramp_depth[30:0]), !ramp_bias};
  assign drive_phase = drive_sum + drive_carry;
  assign phase_operand = drive_phase >> 1;

  // axis state, one gate for each axis, open for that axis's updates and gain writes
  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis_state
    logic integrator_load;
    logic step_load;
    logic gain_load;
    logic gain_update_load;
    logic phase_load;
    logic state_clk;

    assign integrator_load = integrator_write && integrator_axis == 2'(axis);
    assign step_load = step_write && step_axis_stage == 2'(axis);
    assign gain_load = gain_write && gain_write_axis == 2'(axis);
    assign gain_update_load = gain_update && gain_axis == 2'(axis);
    assign phase_load = ramp_write && ramp_axis == 2'(axis);

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (integrator_load || step_load || gain_load || gain_update_load || phase_load || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        integrator[axis] <= '0;
        step[axis] <= '0;
        phase[axis] <= '0;
        bias_state[axis] <= 1'b0;
        gain[axis] <= GAIN_RESET;
      end else begin
        if (integrator_load) begin
          integrator[axis] <= integrator_next;
        end
        if (step_load) begin
          step[axis] <= step_next;
        end
        if (gain_load) begin
          gain[axis] <= gain_write_value;
        end else if (gain_update_load) begin
          gain[axis] <= gain_next;
        end
        if (phase_load) begin
          phase[axis] <= phase_next;
          bias_state[axis] <= ramp_bias;
        end
      end
    end
  end

  // ramp advances to the output unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= ramp_advance;
    end
  end

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_axis <= '0;
      step_value <= '0;
    end else if (ramp_advance) begin
      step_axis <= ramp_axis;
      step_value <= ramp_increment;
    end
  end

  // round and saturate the drive word
  logic [31:12] scaled;
  logic [19:0] rounded;
  logic        word_first;

  assign scaled = product_high[PHASE_UNIT][31:12];
  assign rounded = {1'b0, scaled[31:13]} + {19'd0, scaled[12]};

  // each word stays for two cycles, across exactly one dac_clk_int edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_first <= stage_valid[WORD_CYCLE];
      word_valid <= stage_valid[WORD_CYCLE] || word_first;
    end
  end

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_axis <= '0;
      word_data <= '0;
    end else if (stage_valid[WORD_CYCLE]) begin
      word_axis <= stage_axis[WORD_CYCLE];
      word_data <= (|rounded[19:16]) ? 16'hFFFF : rounded[15:0];
    end
  end

endmodule
