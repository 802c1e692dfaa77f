module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  output logic        mbist_start_request,
  input  logic [15:0] mbist_status,
  output logic        bsr_select,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_extest,
  output logic        bsr_tdi,
  input  logic        bsr_tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  EXTEST         = 4'b0000;
  localparam logic [3:0]  IDCODE         = 4'b0001;
  localparam logic [3:0]  SAMPLE_PRELOAD = 4'b0010;
  localparam logic [3:0]  MBIST_START    = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS   = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1F06A001;

  // state machine
  tap_state_t state_reg;
  tap_state_t state_next;

  always_comb begin
    case (state_reg)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_reg <= TEST_LOGIC_RESET;
    end else begin
      state_reg <= state_next;
    end
  end

  // falling-edge clock for the instruction update and tdo
  logic tck_n;

  clock_inverter u_tck_inverter (
    .clk   (tck),
    .clk_n (tck_n)
  );

  // instruction register
  logic [3:0] instruction_shift_reg;
  logic [3:0] instruction_reg;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift_reg <= 4'b0001;
    end else if (state_reg == CAPTURE_IR) begin
      instruction_shift_reg <= 4'b0001;
    end else if (state_reg == SHIFT_IR) begin
      instruction_shift_reg <= {tdi, instruction_shift_reg[3:1]};
    end
  end

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      instruction_reg <= IDCODE;
    end else if (state_reg == TEST_LOGIC_RESET) begin
      instruction_reg <= IDCODE;
    end else if (state_reg == UPDATE_IR) begin
      instruction_reg <= instruction_shift_reg;
    end
  end

  // the output select has a register of its own, so one pin carries the mode for case analysis
  logic extest_reg;

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      extest_reg <= 1'b0;
    end else if (state_reg == TEST_LOGIC_RESET) begin
      extest_reg <= 1'b0;
    end else if (state_reg == UPDATE_IR) begin
      extest_reg <= instruction_shift_reg == EXTEST;
    end
  end

  // instruction decode
  logic select_idcode;
  logic select_status;
  logic select_boundary;

  assign select_idcode = instruction_reg == IDCODE;
  assign select_status = instruction_reg == MBIST_STATUS;
  assign select_boundary = (instruction_reg == EXTEST) || (instruction_reg == SAMPLE_PRELOAD);

  // bypass and identification registers
  logic        bypass_reg;
  logic [31:0] idcode_reg;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_reg <= 1'b0;
      idcode_reg <= 32'd0;
    end else begin
      if (state_reg == CAPTURE_DR) begin
        bypass_reg <= 1'b0;
      end else if (state_reg == SHIFT_DR) begin
        bypass_reg <= tdi;
      end

      if (state_reg == CAPTURE_DR && select_idcode) begin
        idcode_reg <= IDCODE_VALUE;
      end else if (state_reg == SHIFT_DR && select_idcode) begin
        idcode_reg <= {tdi, idcode_reg[31:1]};
      end
    end
  end

  // memory BIST status, synchronized bit by bit
  logic [15:0] status_sync;
  logic [15:0] status_reg;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_status_sync
    sync_cell u_status_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (mbist_status[bit_index]),
      .q     (status_sync[bit_index])
    );
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_reg <= 16'd0;
    end else if (state_reg == CAPTURE_DR && select_status) begin
      status_reg <= status_sync;
    end else if (state_reg == SHIFT_DR && select_status) begin
      status_reg <= {tdi, status_reg[15:1]};
    end
  end

  // BIST start request
  // a level held until the core reports the run, because a toggle reset by jtag_trst_n would look like a second start
  // a request left high by a TCK stopped in Run-Test/Idle falls in Update-IR or Update-DR, so the next start is a new rising edge
  logic start_request_reg;
  logic enter_idle;
  logic enter_update;

  assign enter_idle = (state_reg != RUN_TEST_IDLE) && (state_next == RUN_TEST_IDLE);
  assign enter_update = (state_next == UPDATE_IR) || (state_next == UPDATE_DR);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request_reg <= 1'b0;
    end else if (status_sync[0]) begin
      start_request_reg <= 1'b0;
    end else if (enter_idle && instruction_reg == MBIST_START) begin
      start_request_reg <= 1'b1;
    end else if (enter_update) begin
      start_request_reg <= 1'b0;
    end
  end

  assign mbist_start_request = start_request_reg;

  // boundary register control
  assign bsr_select = select_boundary;
  assign bsr_capture = state_reg == CAPTURE_DR;
  assign bsr_shift = state_reg == SHIFT_DR;
  assign bsr_update = state_reg == UPDATE_DR;
  assign bsr_extest = extest_reg;
  assign bsr_tdi = tdi;

  // test data out on the falling edge
  logic serial_out;
  logic tdo_reg;
  logic tdo_enable_reg;

  always_comb begin
    if (state_reg == SHIFT_IR) begin
      serial_out = instruction_shift_reg[0];
    end else if (select_boundary) begin
      serial_out = bsr_tdo;
    end else if (select_idcode) begin
      serial_out = idcode_reg[0];
    end else if (select_status) begin
      serial_out = status_reg[0];
    end else begin
      serial_out = bypass_reg;
    end
  end

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      tdo_reg <= 1'b0;
      tdo_enable_reg <= 1'b0;
    end else begin
      tdo_reg <= serial_out;
      tdo_enable_reg <= (state_reg == SHIFT_IR) || (state_reg == SHIFT_DR);
    end
  end

  assign tdo = tdo_reg;
  assign tdo_enable = tdo_enable_reg;

endmodule
