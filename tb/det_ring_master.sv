`timescale 1ns/1ps

module det_ring_master #(
  parameter int NODES = 1
) (
  input  logic       ring_clk,
  output logic       strobe_out,
  output logic [7:0] data_out,
  input  logic       strobe_in,
  input  logic [7:0] data_in
);

  localparam int FRAME_GAP = 40;

  int errors = 0;
  int frame_bytes = 8;
  string name = "ring";
  longint edges = 0;
  int bytes_sent = 0;
  logic allow_junk = 1'b1;
  int resets = 0;
  logic frame_cut = 1'b0;
  logic check_unknown = 1'b0;
  int latency_low = 3 * NODES;
  int latency_high = 4 * NODES;
  int spacing_shortest = 8;
  int spacing_longest = 12;

  // An upstream node on another phase passes each byte on 3 or 4 of its cycles after it came, so two bytes can
  // reach this ring's first node one cycle closer or further apart than the master sent them. With upstream set,
  // the bench stands in for the master and such a node together, and delays each byte by one more cycle or none.
  logic upstream = 1'b0;
  int   upstream_delays [$];
  int   last_delay = 0;

  logic [31:0] random_state = 32'h2545_f491;
  logic   last_strobe;
  logic [7:0] received [$];
  longint received_edges [$];
  longint sent_edges [8];

  initial begin
    strobe_out = 1'b0;
    data_out = 8'h00;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, name, text);
  endfunction

  always @(posedge ring_clk) begin
    edges++;
  end

  function automatic void set_seed(int seed);
    random_state = 32'h2545_f491 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int spacing();
    return spacing_shortest + int'(random_next() % (spacing_longest - spacing_shortest + 1));
  endfunction

  function automatic int upstream_delay();
    if (!upstream) begin
      return 0;
    end
    if (upstream_delays.size() != 0) begin
      return upstream_delays.pop_front();
    end
    return int'(random_next() % 2);
  endfunction

  // every change of the returning strobe carries a byte
  always @(negedge ring_clk) begin
    if (check_unknown && $isunknown({strobe_in, data_in})) begin
      fail($sformatf("unknown ring output: strobe %b data %b", strobe_in, data_in));
    end
    if (strobe_in !== last_strobe) begin
      last_strobe = strobe_in;
      received.push_back(data_in);
      received_edges.push_back(edges);
    end
  end

  function automatic void flush();
    received.delete();
    received_edges.delete();
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic send_byte(logic [7:0] value);
    @(negedge ring_clk);
    data_out = value;
    strobe_out = ~strobe_out;
    bytes_sent++;
  endtask

  // one frame of up to eight bytes, and the bytes that come back from the last node
  task automatic send_frame(input logic [7:0] frame [8], input int count, output logic [7:0] answer [8], output int answer_count);
    int resets_before;
    resets_before = resets;
    if (received.size() != 0 && !allow_junk) begin
      fail($sformatf("%0d ring bytes arrived outside a frame, first 0x%02h", received.size(), received[0]));
    end
    flush();

    // the first byte comes exactly the minimum gap after the last frame's, give or take the upstream node's cycle
    for (int index = 0; index < count; index++) begin
      int delay;
      delay = upstream_delay();
      if (index != 0) begin
        wait_edges(spacing() - 1 + delay - last_delay);
      end else if (delay > last_delay) begin
        wait_edges(1);
      end
      last_delay = delay;
      @(negedge ring_clk);
      data_out = frame[index];
      strobe_out = ~strobe_out;
      sent_edges[index] = edges;
      bytes_sent++;
    end
    wait_edges(FRAME_GAP - 1);

    // a ring reset during the frame may cut it anywhere
    frame_cut = (resets != resets_before);
    answer_count = received.size();
    for (int index = 0; index < frame_bytes; index++) begin
      answer[index] = (index < answer_count) ? received[index] : 8'h00;
    end
    if (!allow_junk && !frame_cut) begin
      for (int index = 0; index < count && index < answer_count; index++) begin
        if (received_edges[index] - sent_edges[index] < longint'(latency_low)
            || received_edges[index] - sent_edges[index] > longint'(latency_high)) begin
          fail($sformatf("byte %0d of a frame came back after %0d ring cycles, %0d to %0d expected",
                         index, received_edges[index] - sent_edges[index], latency_low, latency_high));
        end
      end
    end
    flush();
  endtask

  function automatic logic [7:0] hop_after(logic [7:0] hop);
    return hop - 8'(NODES);
  endfunction

  task automatic check_forwarded(logic [7:0] frame [8], int count, logic [7:0] answer [8], int answer_count);
    if (frame_cut) begin
      return;
    end
    if (answer_count != count) begin
      fail($sformatf("a frame of %0d bytes came back with %0d", count, answer_count));
      return;
    end
    if (answer[0] !== hop_after(frame[0])) begin
      fail($sformatf("hop count 0x%02h came back as 0x%02h, 0x%02h expected", frame[0], answer[0], hop_after(frame[0])));
    end
    if (answer[1] !== frame[1]) begin
      fail($sformatf("byte 1 0x%02h came back as 0x%02h", frame[1], answer[1]));
    end
  endtask

  task automatic write_register(logic [7:0] hop, logic [6:0] address, logic [7:0] value);
    logic [7:0] frame [8];
    logic [7:0] answer [8];
    int answer_count;
    frame = '{default: 8'h00};
    frame[0] = hop;
    frame[1] = {1'b1, address};
    frame[2] = value;
    send_frame(frame, 3, answer, answer_count);
    check_forwarded(frame, 3, answer, answer_count);
    if (!frame_cut && answer_count == 3 && answer[2] !== value) begin
      fail($sformatf("write of 0x%02h to 0x%02h at hop %0d came back as 0x%02h", value, address, hop, answer[2]));
    end
  endtask

  task automatic read_register(input logic [7:0] hop, input logic [6:0] address, input logic [7:0] filler, output logic [7:0] value);
    logic [7:0] frame [8];
    logic [7:0] answer [8];
    int answer_count;
    frame = '{default: 8'h00};
    frame[0] = hop;
    frame[1] = {1'b0, address};
    frame[2] = filler;
    send_frame(frame, 3, answer, answer_count);
    check_forwarded(frame, 3, answer, answer_count);
    value = answer[2];
  endtask

  task automatic expect_register(logic [7:0] hop, logic [6:0] address, logic [7:0] expected);
    logic [7:0] value;
    read_register(hop, address, 8'hA5, value);
    if (frame_cut) begin
      fail($sformatf("a read of register 0x%02h was cut by a ring reset", address));
    end else if (value !== expected) begin
      fail($sformatf("register 0x%02h at hop %0d reads 0x%02h, 0x%02h expected", address, hop, value, expected));
    end
  endtask

endmodule
