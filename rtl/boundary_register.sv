module boundary_register (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        select,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        extest,
  input  logic        tdi,
  output logic        tdo,
  input  logic [44:0] core_value,
  output logic [44:0] pad_value
);

  localparam int CELLS = 45;
  localparam int FIRST_OUTPUT = 20;

  // capture and shift stage of every cell
  logic [CELLS-1:0] shift_reg;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_reg <= '0;
    end else if (select && capture) begin
      shift_reg <= core_value;
    end else if (select && shift) begin
      shift_reg <= {tdi, shift_reg[CELLS-1:1]};
    end
  end

  assign tdo = shift_reg[0];

  // update stage of the output cells, loaded on the falling edge in Update-DR
  logic tck_n;
  logic [CELLS-1:FIRST_OUTPUT] update_reg;

  clock_inverter u_tck_inverter (
    .clk   (tck),
    .clk_n (tck_n)
  );

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      update_reg <= '0;
    end else if (select && update) begin
      update_reg <= shift_reg[CELLS-1:FIRST_OUTPUT];
    end
  end

  // observe-only inputs, driven outputs in EXTEST
  assign pad_value[FIRST_OUTPUT-1:0] = core_value[FIRST_OUTPUT-1:0];
  assign pad_value[CELLS-1:FIRST_OUTPUT] = extest ? update_reg : core_value[CELLS-1:FIRST_OUTPUT];

endmodule
