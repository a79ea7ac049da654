`timescale 1ns/1ps

module ring_block_reset_tb;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.217;
  localparam real WATCHDOG_NS = 100000.0;

  localparam logic [6:0] ADDRESS_ID = 7'h22;
  localparam logic [7:0] ID_VALUE = 8'h46;
  localparam logic [7:0] FILLER = 8'hA5;

  // The first strobe change of each frame comes on a falling edge of ring_clk, offset ns after the ring pin rises.
  // The offsets step by a quarter cycle and are never a whole number of half cycles, so no pin changes on an edge.
  localparam real OFFSET_FIRST = -28.75;
  localparam real OFFSET_STEP = 2.5;
  localparam real PIN_PHASE = 1.25;
  localparam real CORE_PIN_LAG = 30.0;
  localparam int  FRAME_LEAD = 14;

  // where the first strobe change reaches the node, in ring edges from the edge at which it leaves reset
  localparam int POSITION_FIRST = -8;
  localparam int POSITIONS = 16;

  real period_ns = 0.889;
  real core_high;
  real core_low;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         gram_ready;
  logic         mf_ready;
  logic         sym_valid;
  logic [63:0]  sym_data;
  logic [2:0]   sym_beat;
  logic [11:0]  sym_tag;
  logic         ring_strobe_in;
  logic [7:0]   ring_data_in;
  logic         ring_strobe_out;
  logic [7:0]   ring_data_out;
  logic [95:0]  scan_out;

  string test_name = "block_reset";
  int    seed = 1;
  int    errors = 0;

  // loop bounds are variables so that the simulator compiles the loops instead of unrolling them
  int offset_count = 37;
  int position_count = POSITIONS;

  // ring monitor
  longint     edges = 0;
  logic       watching = 1'b0;
  logic       shown_strobe;
  longint     low_edge = -1;
  longint     sent_edges [$];
  logic [7:0] returned [$];
  logic       returned_levels [$];
  longint     returned_edges [$];

  // outcomes by position
  int reached_count [POSITIONS];
  int whole_count [POSITIONS];
  int lost_count [POSITIONS];
  int clear_count = 0;

  farsund_det dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .gram_valid      (1'b0),
    .gram_ready      (gram_ready),
    .gram_data       (128'd0),
    .gram_addr       (9'd0),
    .gram_last       (1'b0),
    .mf_valid        (1'b0),
    .mf_ready        (mf_ready),
    .mf_data         (64'd0),
    .mf_beat         (3'd0),
    .mf_tag          (12'd0),
    .mf_block        (3'd0),
    .mf_release      (1'b0),
    .sym_valid       (sym_valid),
    .sym_ready       (1'b1),
    .sym_data        (sym_data),
    .sym_beat        (sym_beat),
    .sym_tag         (sym_tag),
    .ring_strobe_in  (ring_strobe_in),
    .ring_data_in    (ring_data_in),
    .ring_strobe_out (ring_strobe_out),
    .ring_data_out   (ring_data_out),
    .scan_en         (1'b0),
    .scan_in         (96'd0),
    .scan_out        (scan_out)
  );

  det_ring_master #(.NODES(1)) master (
    .ring_clk   (ring_clk),
    .strobe_out (ring_strobe_in),
    .data_out   (ring_data_in),
    .strobe_in  (ring_strobe_out),
    .data_in    (ring_data_out)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns block reset: %s", $realtime, text);
  endfunction

  // clocks

  task automatic run_clocks();
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // ring monitor
  // An input change is counted at the falling edge on which the master makes it and an output change at the falling
  // edge after it, so a byte that the node passes on at the third edge after it samples the strobe counts 3 edges.

  always @(posedge ring_clk) begin
    edges++;
  end

  always @(ring_strobe_in) begin
    if (watching) begin
      sent_edges.push_back(edges);
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      if ($isunknown({ring_strobe_out, ring_data_out})) begin
        fail($sformatf("unknown ring output: strobe %b data %b", ring_strobe_out, ring_data_out));
      end else if (ring_strobe_out !== shown_strobe) begin
        shown_strobe = ring_strobe_out;
        returned.push_back(ring_data_out);
        returned_levels.push_back(ring_strobe_out);
        returned_edges.push_back(edges);
      end
      if (edges == low_edge && (ring_strobe_out !== 1'b0 || ring_data_out !== 8'h00)) begin
        fail($sformatf("ring outputs strobe %b data 0x%02h as the node leaves a reset of the whole block, both low expected",
                       ring_strobe_out, ring_data_out));
      end
    end
  end

  function automatic void monitor_clear();
    sent_edges.delete();
    returned.delete();
    returned_levels.delete();
    returned_edges.delete();
  endfunction

  function automatic string listed(int first);
    string text;
    text = "";
    for (int index = first; index < returned.size(); index++) begin
      text = {text, $sformatf(" 0x%02h", returned[index])};
    end
    return (text == "") ? " none" : text;
  endfunction

  // each returned byte answers an input change that came 3 or 4 ring edges before it
  function automatic void check_latency(int first_returned, int first_sent, int count);
    longint latency;
    for (int index = 0; index < count; index++) begin
      latency = returned_edges[first_returned + index] - sent_edges[first_sent + index];
      if (latency < 3 || latency > 4) begin
        fail($sformatf("returned byte 0x%02h came %0d ring edges after the byte that it answers, 3 to 4 expected",
                       returned[first_returned + index], latency));
      end
    end
  endfunction

  // start-up

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(PIN_PHASE);
    ring_rst_n = 1'b1;
    #(CORE_PIN_LAG);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(PIN_PHASE);

    if (ring_strobe_out !== 1'b0 || ring_data_out !== 8'h00) begin
      fail($sformatf("ring outputs strobe %b data %b after start-up, both low expected", ring_strobe_out, ring_data_out));
    end
    shown_strobe = ring_strobe_out;
    monitor_clear();
    watching = 1'b1;
    master.flush();
    master.check_unknown = 1'b1;
    master.allow_junk = 1'b0;

    master.expect_register(8'h00, ADDRESS_ID, ID_VALUE);
    if (returned.size() != 3 || returned[0] !== 8'hFF || returned[1] !== {1'b0, ADDRESS_ID} || returned[2] !== ID_VALUE) begin
      fail($sformatf("read of ID after start-up returned%s, 0xff 0x22 0x46 expected", listed(0)));
    end else begin
      check_latency(0, 0, 3);
    end
    monitor_clear();

    // Bytes lost in reset shift the answer against the bytes sent, so the master's own latency check is off from here.
    master.allow_junk = 1'b1;
  endtask

  // one reset of the whole block with a read of ID at the given offset

  task automatic block_reset_read(int index);
    real    offset;
    real    start;
    real    strobe_time;
    real    rise_time;
    longint fall_edge;
    longint rise_edge;
    longint leave_edge;
    longint arrival_edge;
    int     position;
    int     first_answer;
    logic [7:0] frame [8];
    logic [7:0] answer [8];
    int     answer_count;

    offset = OFFSET_FIRST + OFFSET_STEP * index;
    frame = '{default: 8'h00};
    frame[0] = 8'h00;
    frame[1] = {1'b0, ADDRESS_ID};
    frame[2] = FILLER;

    @(posedge ring_clk);
    start = $realtime;
    #(PIN_PHASE);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fall_edge = edges;
    strobe_time = start + RING_PERIOD / 2.0 + RING_PERIOD * FRAME_LEAD;
    rise_time = strobe_time - offset;
    rise_edge = 0;

    // pins and frame
    fork
      begin
        #(rise_time - $realtime);
        ring_rst_n = 1'b1;
        rise_edge = edges;
        low_edge = rise_edge + 3;
        #(CORE_PIN_LAG);
        core_rst_n = 1'b1;
      end
      begin
        #(strobe_time - RING_PERIOD + 0.5 - $realtime);
        master.flush();
        master.send_frame(frame, 3, answer, answer_count);
      end
    join
    repeat (4) @(posedge ring_clk);
    #(PIN_PHASE);

    // The node leaves reset at the third edge after the ring pin rises. Until then it may only set both outputs low,
    // from the third edge after the pins fall.
    leave_edge = rise_edge + 3;
    first_answer = 0;
    while (first_answer < returned.size() && returned_edges[first_answer] <= leave_edge) begin
      if (returned_edges[first_answer] < fall_edge + 3) begin
        fail($sformatf("byte 0x%02h returned %0d edges after the pins fell, outside every frame", returned[first_answer],
                       returned_edges[first_answer] - fall_edge));
      end else if (returned_levels[first_answer] !== 1'b0 || returned[first_answer] !== 8'h00 || first_answer != 0) begin
        fail($sformatf("strobe change to %b with data 0x%02h in a reset of the whole block, only a fall with 0x00 allowed",
                       returned_levels[first_answer], returned[first_answer]));
      end else begin
        clear_count++;
      end
      first_answer++;
    end

    if (sent_edges.size() != 3) begin
      fail($sformatf("bench: %0d strobe changes sent at offset %0.2f ns, 3 expected", sent_edges.size(), offset));
      monitor_clear();
      return;
    end
    arrival_edge = sent_edges[0] + 1;
    position = int'(arrival_edge - leave_edge);
    if (position < POSITION_FIRST || position >= POSITION_FIRST + POSITIONS) begin
      fail($sformatf("bench: offset %0.2f ns puts the first strobe change %0d edges from the end of reset", offset, position));
      monitor_clear();
      return;
    end
    reached_count[position - POSITION_FIRST]++;

    // A change that reaches the node in its last two cycles in reset may be lost or start a new frame. An earlier
    // one is lost, so byte 1 starts the frame, is not for this node and leaves the data byte as it was.
    if (returned.size() - first_answer == 3 && returned[first_answer] === 8'hFF && returned[first_answer + 1] === frame[1]
        && returned[first_answer + 2] === ID_VALUE) begin
      whole_count[position - POSITION_FIRST]++;
      check_latency(first_answer, 0, 3);
      if (position < -1) begin
        fail($sformatf("offset %0.2f ns: whole frame returned for a strobe change %0d edges before the end of reset, lost expected",
                       offset, -position));
      end
    end else if (returned.size() - first_answer == 2 && returned[first_answer] === frame[1] - 8'd1
                 && returned[first_answer + 1] === FILLER) begin
      lost_count[position - POSITION_FIRST]++;
      check_latency(first_answer, 1, 2);
      if (position > 0) begin
        fail($sformatf("offset %0.2f ns: first byte lost for a strobe change %0d edges after the end of reset", offset, position));
      end
    end else begin
      fail($sformatf("offset %0.2f ns, first strobe change %0d edges from the end of reset: read of ID returned%s, 0xff 0x22 0x46 or 0x21 0xa5 expected",
                     offset, position, listed(first_answer)));
    end
    monitor_clear();
  endtask

  // end of run

  task automatic finish_run();
    int total;
    repeat (10) @(posedge ring_clk);
    total = errors + master.errors;
    $display("%s: %0d offsets, %0d clears of the ring outputs in reset, %0d errors", test_name, offset_count, clear_count, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  task automatic test_block_reset();
    int whole_in_window;
    start_up();

    for (int index = 0; index < offset_count; index++) begin
      block_reset_read(index);
    end

    // nothing comes back after the last frame
    repeat (40) @(posedge ring_clk);
    if (returned.size() != 0) begin
      fail($sformatf("%0d bytes returned after the last frame:%s", returned.size(), listed(0)));
    end

    for (int slot = 0; slot < position_count; slot++) begin
      if (reached_count[slot] != 0) begin
        $display("first strobe change %0d edges from the end of reset: %0d whole, %0d lost, %0d neither", slot + POSITION_FIRST,
                 whole_count[slot], lost_count[slot], reached_count[slot] - whole_count[slot] - lost_count[slot]);
      end
    end

    // the sweep reaches every edge from two before the node leaves reset to two after
    for (int position = -3; position <= 2; position++) begin
      if (reached_count[position - POSITION_FIRST] == 0) begin
        fail($sformatf("the sweep put no first strobe change %0d edges from the end of reset", position));
      end
    end
    whole_in_window = whole_count[-1 - POSITION_FIRST] + whole_count[0 - POSITION_FIRST];
    if (whole_in_window == 0) begin
      fail("no frame whose first strobe change came in the last two cycles of reset was returned whole");
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    master.set_seed(seed);
    reached_count = '{default: 0};
    whole_count = '{default: 0};
    lost_count = '{default: 0};
    run_clocks();

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
        finish_run();
      end
      begin
        wait (errors + master.errors >= 40);
        fail("too many errors, stopping");
        finish_run();
      end
    join_none

    case (test_name)
      "block_reset": test_block_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
