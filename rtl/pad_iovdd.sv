module pad_iovdd ();

  // supply pins are joined by the layout
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadIOVdd u_cell ();
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
