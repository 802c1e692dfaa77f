module pad_vss ();

  // supply pins are joined by the layout
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadVss u_cell ();
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
