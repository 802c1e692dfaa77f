`timescale 1ns / 1ps

module host_agent (
  input  logic       host_clk,
  input  logic       reset_n,
  input  logic       host_tx_valid,
  input  logic [1:0] host_tx_data,
  output logic       host_rx_valid,
  output logic [1:0] host_rx_data
);

  import fog_model_pkg::*;

  longint       host_cycle = 0;
  longint       edges_since_reset = 0;
  longint       last_end_cycle = -1000;
  real          last_end_ns = 0;
  host_packet_t      responses [$];
  int           rate_packets [3];
  int           rate_order [$];
  real          rate_order_ns [$];
  int           broken_packets = 0;
  real          tolerate_until_ns = 0;
  string        problem = "";
  bit           monitor_enable = 0;

  // every packet on the transmit lane, kept for a run that judges cut packets itself
  typedef struct {
    longint start_cycle;
    longint end_cycle;
    real    end_ns;
    int     symbols;
    bit     whole;
  } lane_packet_t;

  bit           keep_packets = 0;
  lane_packet_t lane_packets [$];

  initial begin
    host_rx_valid = 1'b0;
    host_rx_data = 2'b00;
    for (int a = 0; a < 3; a++) rate_packets[a] = 0;
  end

  always @(posedge host_clk or negedge reset_n) begin
    if (!reset_n) edges_since_reset <= 0;
    else edges_since_reset <= edges_since_reset + 1;
  end

  always @(posedge host_clk) host_cycle <= host_cycle + 1;

  // transmit lane: the symbol launched at one edge is taken by the host at the next, as with the 12 ns clock-to-out
  byte unsigned rx_bytes [$];
  int           symbol_count = 0;
  bit [7:0]     current = 0;
  real          packet_start = 0;
  longint       packet_start_cycle = 0;

  always @(posedge host_clk) begin
    #1;
    if (!monitor_enable) begin
      symbol_count = 0;
      rx_bytes.delete();
    end else if (host_tx_valid === 1'b1) begin
      if (symbol_count == 0) begin
        packet_start = $realtime;
        packet_start_cycle = host_cycle;
      end
      current = {current[5:0], host_tx_data};
      symbol_count++;
      if (symbol_count % 4 == 0) rx_bytes.push_back(current);
    end else if (host_tx_valid !== 1'b0) begin
      if (problem == "") problem = $sformatf("host_tx_valid is %b at %0.1f ns", host_tx_valid, $realtime);
    end else if (symbol_count > 0) begin
      finish_packet();
      symbol_count = 0;
      rx_bytes.delete();
    end
  end

  function automatic void keep_packet(input bit whole);
    lane_packet_t record;
    record.start_cycle = packet_start_cycle;
    record.end_cycle = host_cycle;
    record.end_ns = $realtime;
    record.symbols = symbol_count;
    record.whole = whole;
    lane_packets.push_back(record);
  endfunction

  function automatic void finish_packet();
    host_packet_t p;
    byte unsigned body [$];
    int expected_length;
    bit tolerated = $realtime < tolerate_until_ns;
    if (symbol_count % 4 != 0 || rx_bytes.size() < 2) begin
      if (keep_packets) keep_packet(0);
      else if (tolerated) broken_packets++;
      else if (problem == "") problem = $sformatf("packet of %0d symbols at %0.1f ns", symbol_count, packet_start);
      return;
    end
    body = rx_bytes[0:rx_bytes.size() - 2];
    if (crc8(body) != rx_bytes[rx_bytes.size() - 1]) begin
      if (keep_packets) keep_packet(0);
      else if (tolerated) broken_packets++;
      else if (problem == "") problem = $sformatf("packet with a bad CRC at %0.1f ns (first byte 0x%02h)", packet_start, rx_bytes[0]);
      return;
    end
    case (rx_bytes[0])
      8'h77: expected_length = 4;
      8'h72: expected_length = 7;
      8'hA0, 8'hA1, 8'hA2: expected_length = 10;
      default: expected_length = -1;
    endcase
    if (expected_length != rx_bytes.size()) begin
      if (keep_packets) keep_packet(0);
      else if (tolerated) broken_packets++;
      else if (problem == "") problem = $sformatf("packet 0x%02h of %0d bytes at %0.1f ns", rx_bytes[0], rx_bytes.size(), packet_start);
      return;
    end
    if (keep_packets) keep_packet(1);
    p.bytes = rx_bytes;
    p.start_ns = packet_start;
    p.end_ns = $realtime;
    if (rx_bytes[0] >= 8'hA0) begin
      rate_observation_t o;
      int axis = rx_bytes[0] - 8'hA0;
      o.axis = axis;
      o.count = {rx_bytes[1], rx_bytes[2]};
      o.sum = {rx_bytes[3], rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7], rx_bytes[8]};
      o.start_ns = packet_start;
      o.t = $realtime;
      rate_packets[axis]++;
      rate_order.push_back(axis);
      rate_order_ns.push_back(packet_start);
      if (scoreboard != null) begin
        int decimation = int'(scoreboard.shadow[32 * (axis + 1) + 8'h0C][15:0]);
        if (o.count < decimation && problem == "") problem = $sformatf("rate packet of axis %0d counts %0d steps, DECIMATION is %0d", axis, o.count, decimation);
        scoreboard.rate_queue.push_back(o);
      end
    end else begin
      responses.push_back(p);
    end
  endfunction

  // receive lane
  task automatic send(input byte unsigned bytes[$], output real end_ns);
    byte unsigned with_crc [$] = bytes;
    with_crc.push_back(crc8(bytes));
    send_raw(with_crc, end_ns);
  endtask

  task automatic send_raw(input byte unsigned bytes[$], output real end_ns);
    while (host_cycle < last_end_cycle + 50) @(posedge host_clk);
    @(posedge host_clk);
    send_now(bytes, end_ns);
  endtask

  // called just after a rising edge: the first symbol is sampled at the next one
  task automatic send_now(input byte unsigned bytes[$], output real end_ns);
    foreach (bytes[i]) begin
      for (int k = 3; k >= 0; k--) begin
        #3;
        host_rx_valid = 1'b1;
        host_rx_data = bytes[i][2 * k +: 2];
        @(posedge host_clk);
      end
    end
    end_ns = $realtime;
    last_end_cycle = host_cycle;
    last_end_ns = end_ns;
    #3;
    host_rx_valid = 1'b0;
    host_rx_data = 2'b00;
  endtask

  task automatic await_response(input int expected_first, input int address, input real timeout_ns, output host_packet_t p, output bit ok);
    real deadline = $realtime + timeout_ns;
    ok = 0;
    while (responses.size() == 0 && $realtime < deadline) @(posedge host_clk);
    if (responses.size() == 0) return;
    p = responses.pop_front();
    if (p.bytes[0] != expected_first || p.bytes[1] != address) begin
      if (problem == "") problem = $sformatf("response 0x%02h for address 0x%02h where 0x%02h for 0x%02h was due", p.bytes[0], p.bytes[1], expected_first, address);
      return;
    end
    ok = 1;
  endtask

endmodule
