module gate_hierarchy_tb;

  fog_tb bench ();

  // the scopes of the design at time zero, from which the clock gates are found
  string vcd;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "no +vcd= file");
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    #1;
    $finish;
  end

endmodule
