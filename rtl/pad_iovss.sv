module pad_iovss ();

  // supply pins are joined by the layout
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadIOVss u_cell ();
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
