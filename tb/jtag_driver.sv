`timescale 1ns / 1ps

module jtag_driver (
  input  logic jtag_tdo,
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi
);

  real half_period_ns = 20.0;
  real last_rise_ns = 0;
  bit  tdo_driven = 1;

  initial begin
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  // one TCK cycle: TMS and TDI change at the falling edge, TDO is taken at the rising edge
  task automatic clock(input bit tms, input bit tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(half_period_ns);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    last_rise_ns = $realtime;
    #(half_period_ns);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_reset();
    logic tdo;
    for (int i = 0; i < 5; i++) clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic shift_ir(input bit [3:0] instruction, output bit [3:0] captured);
    logic tdo;
    clock(1, 0, tdo);
    clock(1, 0, tdo);
    clock(0, 0, tdo);
    clock(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, instruction[i], tdo);
      captured[i] = tdo;
      if (tdo !== 1'b0 && tdo !== 1'b1) tdo_driven = 0;
    end
    clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out, input bit stay_in_idle = 1);
    logic tdo;
    data_out = 0;
    clock(1, 0, tdo);
    clock(0, 0, tdo);
    clock(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (tdo !== 1'b0 && tdo !== 1'b1) tdo_driven = 0;
    end
    clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  // long registers in one pass
  task automatic shift_dr_wide(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic tdo;
    data_out = 0;
    clock(1, 0, tdo);
    clock(0, 0, tdo);
    clock(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (tdo !== 1'b0 && tdo !== 1'b1) tdo_driven = 0;
    end
    clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  task automatic idle(input int cycles);
    logic tdo;
    for (int i = 0; i < cycles; i++) clock(0, 0, tdo);
  endtask

endmodule
