module pad_input (
  input  wire  pad,
  output logic core
);

  // supply pins are joined by the layout
  // the kit model declares pad as inout, which lint takes for a write to this input
  // kept even while its output has no load
  /* verilator lint_off PINCONNECTEMPTY */
  /* verilator lint_off ASSIGNIN */
  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad   (pad),
    .p2c   (core)
  );
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
