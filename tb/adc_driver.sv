`timescale 1ns / 1ps

module adc_driver (
  input  logic        core_clk,
  input  logic [1:0]  slot_select,
  input  logic [15:0] last_word [3],
  output logic        adc_clk,
  output logic [11:0] adc_data,
  output logic        adc_overrange
);

  import fog_model_pkg::*;

  // waveforms
  localparam int WAVE_DETECTOR = 0;
  localparam int WAVE_RAMP = 1;
  localparam int WAVE_CONSTANT = 2;

  real     half_period_ns = 10.0;
  real     launch_delay_ns = 2.5;
  bit      running = 0;
  bit      pause_request = 0;
  int      waveform = WAVE_DETECTOR;
  int      constant_value = 2048;
  int      spike_interval = 997;
  int unsigned noise = 32'h1234_5678;
  longint  launched = 0;
  longint  launched_running = 0;
  longint  fed = 0;
  real     resumed_ns = 0;
  real     paused_ns = 0;
  int      first_value;
  bit      first_overrange;

  function automatic int unsigned next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // detector intensity for the axis that the switch selects
  function automatic void next_sample(output int value, output bit overrange);
    int axis = slot_select > 2 ? 0 : int'(slot_select);
    real angle;
    int level;
    int unsigned r = next_noise();
    case (waveform)
      WAVE_RAMP: level = int'((launched * 37 + launched / 64 * 11) % 4096);
      WAVE_CONSTANT: level = constant_value;
      default: begin
        angle = 6.283185307 * real'(last_word[axis]) / 65536.0 + 0.7 * axis + 0.0003 * real'(launched % 20000);
        level = 2048 + int'(1400.0 * $cos(angle)) + int'(r % 257) - 128 + 40 * axis;
      end
    endcase
    overrange = 0;
    if (spike_interval > 0 && launched % spike_interval == spike_interval - 1) begin
      level = 4095;
      overrange = 1;
    end
    if (level > 4095) level = 4095;
    if (level < 0) level = 0;
    value = level;
  endfunction

  function automatic void seed(int unsigned value);
    noise = value == 0 ? 32'h1234_5678 : value;
  endfunction

  initial begin
    adc_clk = 1'b1;
    adc_data = 12'h800;
    adc_overrange = 1'b0;
  end

  // clock stops high after a rising edge, so the sample launched there waits for the next falling edge
  task automatic pause();
    if (!running) return;
    pause_request = 1;
    wait (!running);
  endtask

  task automatic resume();
    if (running) return;
    running = 1;
    resumed_ns = $realtime;
  endtask

  int held_value;
  bit held_overrange;

  initial begin
    int value;
    bit overrange;
    held_value = 12'h800;
    held_overrange = 0;
    forever begin
      wait (running);
      #(half_period_ns - launch_delay_ns);
      adc_clk = 1'b0;
      // falling edge: the sample launched at the last rising edge is captured, the next one launched
      first_value = held_value;
      first_overrange = held_overrange;
      next_sample(value, overrange);
      launched++;
      launched_running++;
      held_value = value;
      held_overrange = overrange;
      #(launch_delay_ns) begin
        adc_data = 12'(value);
        adc_overrange = overrange;
      end
      #(half_period_ns - launch_delay_ns);
      adc_clk = 1'b1;
      // rising edge writes the word of the two samples
      if (scoreboard != null) begin
        scoreboard.add_sample(first_value, first_overrange, $realtime);
        scoreboard.add_sample(held_value, held_overrange, $realtime);
      end
      fed += 2;
      next_sample(value, overrange);
      launched++;
      launched_running++;
      held_value = value;
      held_overrange = overrange;
      #(launch_delay_ns) begin
        adc_data = 12'(value);
        adc_overrange = overrange;
      end
      if (pause_request) begin
        pause_request = 0;
        running = 0;
        paused_ns = $realtime;
        if (scoreboard != null) scoreboard.adc_paused();
      end
    end
  end

endmodule
