`timescale 1ns / 1ps

module dac_monitor (
  input  logic        dac_clk,
  input  logic        dac_load,
  input  logic [1:0]  dac_select,
  input  logic [15:0] dac_data,
  input  longint      core_cycle,
  input  logic        enable,
  output logic [15:0] last_word [3]
);

  import fog_model_pkg::*;

  longint words [3];
  longint errors = 0;
  bit     checking = 0;
  logic [1:0]  held_select;
  logic [15:0] held_data;
  string  problem = "";
  bit     trace = 0;

  initial begin
    trace = $test$plusargs("trace");
    for (int a = 0; a < 3; a++) begin
      last_word[a] = 16'h0;
      words[a] = 0;
    end
    held_select = 0;
    held_data = 0;
  end

  // the outputs change only at a rising edge of dac_clk, with which their launch clock is in phase
  real rise_ns = -1.0;

  always @(posedge dac_clk) rise_ns = $realtime;

  always @(dac_load or dac_select or dac_data) begin
    #0.01;
    if (enable && $realtime - 0.01 - rise_ns > 0.001 && problem == "")
      problem = $sformatf("DAC outputs changed at %0.2f ns, the last dac_clk rising edge was at %0.2f ns", $realtime - 0.01, rise_ns);
  end

  // a disabled window ends the comparison even when dac_clk has no falling edge inside it, as when reset_n stops the clock low
  always @(negedge enable) checking = 0;

  // the DAC takes the word launched at one rising edge on the next; sampling at the falling edge between them gives the same word
  always @(negedge dac_clk) begin
    #0.1;
    if (enable) begin
      if (dac_load) begin
        if (dac_select > 2) begin
          if (problem == "") problem = $sformatf("dac_select is %0d with dac_load at %0.1f ns", dac_select, $realtime);
        end else begin
          dac_observation_t o;
          o.axis = int'(dac_select);
          o.value = int'(dac_data);
          o.t = $realtime;
          o.cycle = core_cycle - 1;
          if (scoreboard != null) scoreboard.dac_queue.push_back(o);
          if (trace) $display("%0.1f ns: DAC axis %0d word 0x%04h", $realtime, dac_select, dac_data);
          last_word[dac_select] = dac_data;
          words[dac_select]++;
        end
        held_select = dac_select;
        held_data = dac_data;
      end else if (!checking) begin
        held_select = dac_select;
        held_data = dac_data;
      end else if (dac_select !== held_select || dac_data !== held_data) begin
        if (problem == "") problem = $sformatf("DAC outputs changed without dac_load at %0.1f ns", $realtime);
      end
      checking = 1;
    end else begin
      checking = 0;
      held_select = dac_select;
      held_data = dac_data;
    end
  end

endmodule
