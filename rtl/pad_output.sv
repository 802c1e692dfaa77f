module pad_output (
  output wire  pad,
  input  logic core
);

  // supply pins are joined by the layout
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadOut16mA u_cell (
    .pad   (pad),
    .c2p   (core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
