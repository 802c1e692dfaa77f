module pad_tristate (
  output wire  pad,
  input  logic core,
  input  logic enable
);

  // supply pins are joined by the layout
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
