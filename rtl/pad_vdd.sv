module pad_vdd ();

  // supply pins are joined by the layout
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadVdd u_cell ();
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
