module mbist_controller
  import fog_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             start,
  output logic             finish,
  output sram_bist_t       bist,
  input  logic [3:0][31:0] a_dout,
  input  logic [3:0][31:0] b_dout,
  output logic             done,
  output logic             running,
  output logic [3:0]       fail
);

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_RISE,
    STAGE_LEAD,
    STAGE_MARCH,
    STAGE_TRAIL,
    STAGE_FALL,
    STAGE_FINISH
  } stage_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  stage_t     stage_reg;
  logic       port_reg;
  logic [2:0] element_reg;
  logic       second_reg;
  logic [8:0] address_reg;

  stage_t     stage_next;
  logic       port_next;
  logic [2:0] element_next;
  logic       second_next;
  logic [8:0] address_next;

  // The controller is clocked from its start to its return to idle. Every register is at its rest value
  // once the idle stage is entered, and start opens the gate for the first edge of a run.
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (start || stage_reg != STAGE_IDLE || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (run_clk)
  );

  // march element properties
  logic two_operations;
  logic count_down;
  logic last_address;

  assign two_operations = (element_reg != 3'd0) && (element_reg != LAST_ELEMENT);
  assign count_down = (element_reg == 3'd3) || (element_reg == 3'd4);
  assign last_address = count_down ? (address_reg == 9'd0) : (address_reg == LAST_ADDRESS);

  // sequence
  always_comb begin
    stage_next = stage_reg;
    port_next = port_reg;
    element_next = element_reg;
    second_next = second_reg;
    address_next = address_reg;

    case (stage_reg)
      STAGE_IDLE: begin
        if (start) begin
          stage_next = STAGE_RISE;
          port_next = 1'b0;
          element_next = 3'd0;
          second_next = 1'b0;
          address_next = 9'd0;
        end
      end

      STAGE_RISE: begin
        stage_next = STAGE_LEAD;
      end

      STAGE_LEAD: begin
        stage_next = STAGE_MARCH;
      end

      STAGE_MARCH: begin
        if (two_operations && !second_reg) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          if (!last_address) begin
            address_next = count_down ? address_reg - 9'd1 : address_reg + 9'd1;
          end else if (element_reg != LAST_ELEMENT) begin
            element_next = element_reg + 3'd1;
            address_next = (element_reg == 3'd2 || element_reg == 3'd3) ? LAST_ADDRESS : 9'd0;
          end else if (!port_reg) begin
            port_next = 1'b1;
            element_next = 3'd0;
            address_next = 9'd0;
          end else begin
            stage_next = STAGE_TRAIL;
          end
        end
      end

      STAGE_TRAIL: begin
        stage_next = STAGE_FALL;
      end

      STAGE_FALL: begin
        stage_next = STAGE_FINISH;
      end

      default: begin
        stage_next = STAGE_IDLE;
      end
    endcase
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_reg <= STAGE_IDLE;
      port_reg <= 1'b0;
      element_reg <= 3'd0;
      second_reg <= 1'b0;
      address_reg <= 9'd0;
    end else begin
      stage_reg <= stage_next;
      port_reg <= port_next;
      element_reg <= element_next;
      second_reg <= second_next;
      address_reg <= address_next;
    end
  end

  // macro pins, decoded from the next state so that every pin is driven by a register
  logic access_next;
  logic write_next;
  logic enable_reg;
  logic a_men_reg;
  logic a_wen_reg;
  logic a_ren_reg;
  logic b_men_reg;
  logic b_wen_reg;
  logic b_ren_reg;
  logic data_reg;
  logic expect_reg;

  assign access_next = stage_next == STAGE_MARCH;
  assign write_next = (element_next == 3'd0) || second_next;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= 1'b0;
      a_men_reg <= 1'b0;
      a_wen_reg <= 1'b0;
      a_ren_reg <= 1'b0;
      b_men_reg <= 1'b0;
      b_wen_reg <= 1'b0;
      b_ren_reg <= 1'b0;
      data_reg <= 1'b0;
      expect_reg <= 1'b0;
    end else begin
      enable_reg <= (stage_next == STAGE_RISE) || (stage_next == STAGE_LEAD) || access_next || (stage_next == STAGE_TRAIL);
      a_men_reg <= access_next && !port_next;
      a_wen_reg <= access_next && !port_next && write_next;
      a_ren_reg <= access_next && !port_next && !write_next;
      b_men_reg <= access_next && port_next;
      b_wen_reg <= access_next && port_next && write_next;
      b_ren_reg <= access_next && port_next && !write_next;
      data_reg <= (element_next == 3'd1) || (element_next == 3'd3);
      expect_reg <= (element_next == 3'd2) || (element_next == 3'd4);
    end
  end

  assign bist.enable = enable_reg;
  assign bist.a_men = a_men_reg;
  assign bist.a_wen = a_wen_reg;
  assign bist.a_ren = a_ren_reg;
  assign bist.b_men = b_men_reg;
  assign bist.b_wen = b_wen_reg;
  assign bist.b_ren = b_ren_reg;
  assign bist.addr = address_reg;
  assign bist.data = {32{data_reg}};

  // read data arrives a cycle after the macro output, from the read registers beside each macro
  logic capture_a_reg;
  logic capture_b_reg;
  logic capture_expect_reg;
  logic check_a_reg;
  logic check_b_reg;
  logic check_expect_reg;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a_reg <= 1'b0;
      capture_b_reg <= 1'b0;
      capture_expect_reg <= 1'b0;
      check_a_reg <= 1'b0;
      check_b_reg <= 1'b0;
      check_expect_reg <= 1'b0;
    end else begin
      capture_a_reg <= a_men_reg && a_ren_reg;
      capture_b_reg <= b_men_reg && b_ren_reg;
      capture_expect_reg <= expect_reg;
      check_a_reg <= capture_a_reg;
      check_b_reg <= capture_b_reg;
      check_expect_reg <= capture_expect_reg;
    end
  end

  // compare and fail flags
  logic [3:0][31:0] read_data;
  logic [3:0]       mismatch;
  logic [3:0]       fail_reg;

  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      read_data[sram] = (a_dout[sram] & {32{check_a_reg}}) | (b_dout[sram] & {32{check_b_reg}});
      mismatch[sram] = (check_a_reg || check_b_reg) && (check_expect_reg ? !(&read_data[sram]) : |read_data[sram]);
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_reg <= 4'd0;
    end else if (start && stage_reg == STAGE_IDLE) begin
      fail_reg <= 4'd0;
    end else begin
      fail_reg <= fail_reg | mismatch;
    end
  end

  // status
  logic finish_reg;
  logic running_reg;
  logic done_reg;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_reg <= 1'b0;
      running_reg <= 1'b0;
      done_reg <= 1'b0;
    end else begin
      finish_reg <= stage_next == STAGE_FINISH;
      running_reg <= stage_next != STAGE_IDLE;
      if (start && stage_reg == STAGE_IDLE) begin
        done_reg <= 1'b0;
      end else if (finish_reg) begin
        done_reg <= 1'b1;
      end
    end
  end

  assign finish = finish_reg;
  assign running = running_reg;
  assign done = done_reg;
  assign fail = fail_reg;

endmodule
