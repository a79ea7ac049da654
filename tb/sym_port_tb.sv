`timescale 1ns/1ps

module sym_port_tb;

  import det_ref_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.217;
  localparam real WATCHDOG_NS = 200000.0;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h20;
  localparam logic [6:0] ADDRESS_STATUS = 7'h21;
  localparam logic [6:0] ADDRESS_ID = 7'h22;

  // sym_ready patterns
  localparam int PATTERN_HIGH = 0;
  localparam int PATTERN_LOW = 1;
  localparam int PATTERN_TOGGLE = 2;
  localparam int PATTERN_STALL_STEP = 3;
  localparam int PATTERN_STALL_RANDOM = 4;

  // The agent drives sym_ready from its ready mode, and a mode that it does not know drives it low.
  localparam int AGENT_READY_LOW = -1;

  // A toggling sym_ready is high in 12 of every 24 cycles, more than the 8 beats of a result, so the rate of one
  // result every 24 cycles must stand. Half a cycle is allowed for the measurement.
  localparam real RESULT_INTERVAL_LIMIT = 24.5;

  typedef struct packed {
    logic [11:0] tag;
    int          index;
  } vector_entry_t;

  real period_ns = 0.889;
  real core_high;
  real core_low;
  real quarter;
  real sample_delay;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         gram_valid;
  logic         gram_ready;
  logic [127:0] gram_data;
  logic [8:0]   gram_addr;
  logic         gram_last;
  logic         mf_valid;
  logic         mf_ready;
  logic [63:0]  mf_data;
  logic [2:0]   mf_beat;
  logic [11:0]  mf_tag;
  logic [2:0]   mf_block;
  logic         mf_release;
  logic         sym_valid;
  logic         sym_ready;
  logic [63:0]  sym_data;
  logic [2:0]   sym_beat;
  logic [11:0]  sym_tag;
  logic         ring_strobe_in;
  logic [7:0]   ring_data_in;
  logic         ring_strobe_out;
  logic [7:0]   ring_data_out;
  logic         scan_en = 1'b0;
  logic [95:0]  scan_in = '0;
  logic [95:0]  scan_out;

  string test_name = "";
  string cases = "tests/cases";
  int    seed = 1;
  int    errors = 0;
  logic [11:0] next_tag = 12'h400;

  // loop bounds are variables so that the simulator compiles the loops instead of unrolling them
  int weight_bytes = 27;
  int weight_count = 9;
  int beats = 8;
  int workload_vectors = 64;
  int hold_cases = 3;

  logic [7:0] node_bytes [27];

  // symbol port model
  vector_entry_t planned [$];
  vector_entry_t owed [$];
  int            owed_beat = 0;
  longint        result_edges [$];
  int            results_done = 0;
  logic          taken_any = 1'b0;
  logic [11:0]   taken_tag;
  logic [2:0]    taken_beat;

  // the port as it stood in the last cycle
  longint      edges = 0;
  logic        shown_valid = 1'b0;
  logic [63:0] shown_data;
  logic [2:0]  shown_beat;
  logic [11:0] shown_tag;
  logic        shown_mf_ready = 1'b0;
  int          shown_cycles = 0;
  int          accept_stall = 0;
  longint      last_accept_edge = -1;

  // reset pin
  logic   pin_low = 1'b1;
  logic   reset_seen = 1'b0;
  longint fall_edge = 0;
  longint rise_edge = 0;

  // sym_ready control
  int   pattern = PATTERN_HIGH;
  int   toggle_phase = 0;
  int   stall_length = 0;
  int   stall_step = 0;
  int   hold_beat = -1;
  int   hold_after = 0;
  logic held = 1'b0;

  // what the runs reached
  int stall_count [4];
  int spacing_count [6];
  int first_beat_ready [2][2];
  int held_at_fall = 0;
  int first_cycle_ready = 0;

  farsund_det dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .gram_valid      (gram_valid),
    .gram_ready      (gram_ready),
    .gram_data       (gram_data),
    .gram_addr       (gram_addr),
    .gram_last       (gram_last),
    .mf_valid        (mf_valid),
    .mf_ready        (mf_ready),
    .mf_data         (mf_data),
    .mf_beat         (mf_beat),
    .mf_tag          (mf_tag),
    .mf_block        (mf_block),
    .mf_release      (mf_release),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .sym_beat        (sym_beat),
    .sym_tag         (sym_tag),
    .ring_strobe_in  (ring_strobe_in),
    .ring_data_in    (ring_data_in),
    .ring_strobe_out (ring_strobe_out),
    .ring_data_out   (ring_data_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  det_core_agent agent (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .gram_ready (gram_ready),
    .gram_valid (gram_valid),
    .gram_data  (gram_data),
    .gram_addr  (gram_addr),
    .gram_last  (gram_last),
    .mf_ready   (mf_ready),
    .mf_valid   (mf_valid),
    .mf_data    (mf_data),
    .mf_beat    (mf_beat),
    .mf_tag     (mf_tag),
    .mf_block   (mf_block),
    .mf_release (mf_release),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_beat   (sym_beat),
    .sym_tag    (sym_tag)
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
    $display("ERROR %0.3f ns symbol port: %s", $realtime, text);
  endfunction

  function automatic logic [11:0] take_tag();
    next_tag = next_tag + 12'd1;
    return next_tag;
  endfunction

  // clocks

  function automatic void set_core_period(real value);
    period_ns = value;
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    quarter = period_ns / 4.0;
    sample_delay = period_ns / 8.0;
  endfunction

  task automatic run_clocks();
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

  // resets

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(quarter);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(quarter);
    core_rst_n = 1'b1;
  endtask

  function automatic void node_cleared();
    for (int index = 0; index < weight_bytes; index++) begin
      node_bytes[index] = 8'h00;
    end
    agent.node_set('0, 1'b0);
    agent.ring_pin_fell();
    master.allow_junk = 1'b1;
    master.resets++;
  endfunction

  // ring registers

  function automatic table_t node_table();
    table_t weights;
    for (int w = 0; w < weight_count; w++) begin
      weights[w * 18 +: 18] = {node_bytes[3 * w + 2][1:0], node_bytes[3 * w + 1], node_bytes[3 * w]};
    end
    return weights;
  endfunction

  function automatic void node_apply(logic [6:0] address, logic [7:0] value);
    if (address < 7'd27) begin
      node_bytes[address] = (address % 3 == 2) ? {6'b0, value[1:0]} : value;
      agent.node_set(node_table(), 1'b0);
    end else if (address == ADDRESS_CONTROL && value[0]) begin
      agent.node_set(node_table(), 1'b1);
      agent.node_commit();
    end
  endfunction

  // the node acts on byte 2, so the bench's copy changes when that byte leaves
  task automatic ring_write(logic [6:0] address, logic [7:0] value);
    int target;
    target = master.bytes_sent + 3;
    fork
      master.write_register(8'h00, address, value);
      begin
        wait (master.bytes_sent >= target);
        node_apply(address, value);
      end
    join
  endtask

  task automatic write_table(table_t weights);
    logic [7:0] value;
    for (int address = 0; address < weight_bytes; address++) begin
      value = (address % 3 == 2) ? {6'b0, weights[(address / 3) * 18 + 16 +: 2]} : weights[(address / 3) * 18 + (address % 3) * 8 +: 8];
      if (value !== node_bytes[address]) begin
        ring_write(address[6:0], value);
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    node_cleared();
    repeat (6) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    core_reset_release(1);
    agent.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    repeat (3) @(posedge ring_clk);
    master.flush();
    master.allow_junk = 1'b0;
    master.check_unknown = 1'b1;

    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    write_table(agent.case_table(TABLE_MAIN));
    ring_write(ADDRESS_CONTROL, 8'h01);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h01);
    agent.table_confirm();
    agent.wait_gram_sent(2000);
  endtask

  // vectors of the workload set, each with a fresh tag
  function automatic void push_vectors(int first, int count, int longest_gap);
    vector_entry_t entry;
    for (int index = first; index < first + count; index++) begin
      if (longest_gap > 0) begin
        agent.mf_gap(agent.random_range(0, longest_gap));
      end
      entry.tag = take_tag();
      entry.index = index % workload_vectors;
      agent.mf_vector(SET_WORKLOAD, entry.index, entry.tag, 0, 1'b1);
      planned.push_back(entry);
    end
  endfunction

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (planned.size() != 0 || owed.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        if (owed.size() != 0) begin
          fail($sformatf("%0d results still owed after %0d cycles, next beat %0d of tag 0x%03h", owed.size(), limit, owed_beat,
                         owed[0].tag));
        end
        if (planned.size() != 0) begin
          fail($sformatf("%0d vectors not admitted after %0d cycles", planned.size(), limit));
        end
        planned.delete();
        owed.delete();
        owed_beat = 0;
        agent.mf_flush();
      end
    end
  endtask

  function automatic real interval(int first, int last);
    if (last >= result_edges.size() || first < 0 || last <= first) begin
      fail($sformatf("interval over results %0d to %0d, but only %0d results taken", first, last, result_edges.size()));
      return 0.0;
    end
    return real'(result_edges[last] - result_edges[first]) / real'(last - first);
  endfunction

  function automatic void set_pattern(int value);
    pattern = value;
    agent.ready_mode = (value == PATTERN_HIGH) ? READY_ALWAYS : AGENT_READY_LOW;
  endfunction

  // port model

  function automatic void pin_fell();
    owed.delete();
    owed_beat = 0;
    taken_any = 1'b0;
    last_accept_edge = -1;
  endfunction

  function automatic void admit();
    vector_entry_t entry;
    if (planned.size() == 0) begin
      fail($sformatf("MF vector with tag 0x%03h admitted, but the bench sent none", mf_tag));
      return;
    end
    entry = planned.pop_front();
    if (mf_tag !== entry.tag) begin
      fail($sformatf("bench: MF vector admitted with tag 0x%03h, 0x%03h was next", mf_tag, entry.tag));
    end
    owed.push_back(entry);
  endfunction

  function automatic void take_beat();
    vector_entry_t entry;
    logic [63:0] expected;
    longint spacing;

    if (taken_any && shown_tag === taken_tag && shown_beat === taken_beat) begin
      fail($sformatf("beat %0d of tag 0x%03h taken twice", shown_beat, shown_tag));
      return;
    end
    if (owed.size() == 0) begin
      fail($sformatf("beat %0d of tag 0x%03h taken with no result owed", shown_beat, shown_tag));
      return;
    end

    entry = owed[0];
    if (shown_tag === entry.tag && shown_beat > owed_beat[2:0]) begin
      fail($sformatf("beat %0d of tag 0x%03h taken where beat %0d was next, so beats were lost", shown_beat, entry.tag, owed_beat));
      owed_beat = int'(shown_beat);
    end else if (shown_tag !== entry.tag || shown_beat !== owed_beat[2:0]) begin
      fail($sformatf("beat %0d of tag 0x%03h taken, beat %0d of tag 0x%03h expected", shown_beat, shown_tag, owed_beat, entry.tag));
    end
    expected = agent.sym_line(SET_WORKLOAD, entry.index * beats + owed_beat);
    if (shown_data !== expected) begin
      fail($sformatf("sym_data of tag 0x%03h beat %0d: %h taken, %h expected", entry.tag, owed_beat, shown_data, expected));
    end

    taken_any = 1'b1;
    taken_tag = shown_tag;
    taken_beat = shown_beat;
    if (owed_beat == 0) begin
      result_edges.push_back(edges);
    end
    stall_count[(accept_stall > 3) ? 3 : accept_stall]++;
    if (last_accept_edge >= 0) begin
      spacing = edges - last_accept_edge;
      spacing_count[(spacing > 5) ? 5 : spacing]++;
    end
    last_accept_edge = edges;

    owed_beat++;
    if (owed_beat == beats) begin
      void'(owed.pop_front());
      owed_beat = 0;
      results_done++;
    end
  endfunction

  // sym_ready for the coming edge, from what the port shows now
  function automatic logic next_ready(logic new_beat);
    if (new_beat) begin
      case (pattern)
        PATTERN_STALL_STEP: begin
          stall_length = 1 + stall_step % 3;
          stall_step++;
        end
        PATTERN_STALL_RANDOM: stall_length = agent.random_range(0, 3);
        default: stall_length = 0;
      endcase
    end
    case (pattern)
      PATTERN_HIGH: return 1'b1;
      PATTERN_TOGGLE: return (edges % 2) == longint'(toggle_phase);
      PATTERN_STALL_STEP, PATTERN_STALL_RANDOM: return sym_valid === 1'b1 && shown_cycles > stall_length;
      default: return 1'b0;
    endcase
  endfunction

  // Sampled an eighth of a period after each rising edge: the outputs are those of the new cycle, and sym_ready
  // and the MF beat are still those that the edge took.
  function automatic void port_cycle();
    longint since_fall;
    longint since_rise;
    logic live;
    logic entering;
    logic quiet;
    logic accepted;
    logic new_beat;
    logic ready;

    if (core_rst_n !== 1'b1) begin
      if (!pin_low) begin
        pin_low = 1'b1;
        fall_edge = edges - 1;
        pin_fell();
      end
    end else if (pin_low) begin
      pin_low = 1'b0;
      rise_edge = edges - 1;
      reset_seen = 1'b1;
    end
    since_fall = edges - fall_edge;
    since_rise = edges - rise_edge;

    // The logic is in reset from the third edge after the pin falls until the third after it rises. A held beat must
    // stand through the first two edges and be gone from the third.
    live = reset_seen && !pin_low && since_rise >= 3;
    entering = reset_seen && pin_low && since_fall <= 2;
    quiet = reset_seen && !live && !entering;

    accepted = shown_valid && sym_ready === 1'b1;
    if (entering && accepted) begin
      fail("bench: sym_ready high after the core reset pin fell");
    end

    // MF admissions
    if (reset_seen && mf_valid === 1'b1 && shown_mf_ready && mf_beat === 3'd7) begin
      admit();
    end

    // a beat shown with sym_ready low since the cycle before the pin fell
    if (entering && since_fall == 1 && shown_valid && shown_cycles >= 2) begin
      held_at_fall++;
    end

    // port rules
    if ((live || entering) && shown_valid && !accepted) begin
      if (sym_valid !== 1'b1 || sym_data !== shown_data || sym_beat !== shown_beat || sym_tag !== shown_tag) begin
        fail($sformatf("beat changed before it was accepted: valid %b beat %0d tag 0x%03h data %h, was beat %0d tag 0x%03h data %h",
                       sym_valid, sym_beat, sym_tag, sym_data, shown_beat, shown_tag, shown_data));
      end
    end
    if (live && accepted) begin
      take_beat();
    end
    if (live) begin
      if ($isunknown(sym_valid)) begin
        fail("sym_valid unknown");
      end else if (sym_valid && $isunknown({sym_data, sym_beat, sym_tag})) begin
        fail($sformatf("unknown symbol output with sym_valid: beat %b tag %h", sym_beat, sym_tag));
      end else if (sym_valid && owed.size() == 0) begin
        fail($sformatf("sym_valid with no result owed: beat %0d tag 0x%03h", sym_beat, sym_tag));
      end
    end
    if (quiet && sym_valid !== 1'b0) begin
      fail($sformatf("sym_valid %b %0d edges after the core reset pin %s, low expected", sym_valid,
                     pin_low ? since_fall : since_rise, pin_low ? "fell" : "rose"));
    end

    // sym_ready for this cycle
    new_beat = sym_valid === 1'b1 && (!shown_valid || accepted);
    if (sym_valid !== 1'b1) begin
      shown_cycles = 0;
    end else if (new_beat) begin
      shown_cycles = 1;
    end else begin
      shown_cycles++;
    end
    if (new_beat && pattern == PATTERN_TOGGLE && hold_beat >= 0 && int'(sym_beat) == hold_beat && results_done >= hold_after) begin
      set_pattern(PATTERN_LOW);
      hold_beat = -1;
      held = 1'b1;
    end
    ready = next_ready(new_beat);
    if (live && new_beat && !shown_valid && sym_beat === 3'd0 && pattern == PATTERN_TOGGLE) begin
      first_beat_ready[toggle_phase][ready]++;
    end
    if (live && since_rise == 3 && ready) begin
      first_cycle_ready++;
    end
    accept_stall = shown_cycles - 1;
    agent.ready_mode = ready ? READY_ALWAYS : AGENT_READY_LOW;

    shown_valid = (live || entering) && sym_valid === 1'b1;
    shown_data = sym_data;
    shown_beat = sym_beat;
    shown_tag = sym_tag;
    shown_mf_ready = mf_ready === 1'b1;
  endfunction

  always @(posedge core_clk) begin
    edges++;
  end

  initial begin
    forever begin
      @(posedge core_clk);
      #(sample_delay);
      port_cycle();
    end
  end

  // tests

  task automatic test_toggle();
    int base;
    real value;
    start_up();

    for (int phase = 0; phase < 2; phase++) begin
      toggle_phase = phase;
      set_pattern(PATTERN_TOGGLE);

      // full input rate
      base = result_edges.size();
      push_vectors(0, workload_vectors, 0);
      wait_results(6000);
      value = interval(base + 15, base + 63);
      $display("FIGURE toggle_phase%0d_cycles_per_vector %0.3f", phase, value);
      if (value > RESULT_INTERVAL_LIMIT) begin
        fail($sformatf("with sym_ready toggling (phase %0d), one result every %0.3f cycles, 24 expected", phase, value));
      end

      // results that find the port idle
      push_vectors(phase * 16, 16, 60);
      wait_results(6000);
    end

    // a result that finds the port idle must meet either level of sym_ready
    for (int phase = 0; phase < 2; phase++) begin
      $display("toggle phase %0d: beat 0 shown on an idle port %0d times with sym_ready high and %0d times with it low", phase,
               first_beat_ready[phase][1], first_beat_ready[phase][0]);
    end
    if (first_beat_ready[0][1] + first_beat_ready[1][1] == 0 || first_beat_ready[0][0] + first_beat_ready[1][0] == 0) begin
      fail("the run does not test both phases: every result that found the port idle met sym_ready at one level");
    end
  endtask

  task automatic test_beat_stall();
    start_up();

    // stalls of 1, 2 and 3 cycles in turn on every new beat
    set_pattern(PATTERN_STALL_STEP);
    push_vectors(0, workload_vectors, 0);
    wait_results(8000);
    $display("beat stalls in turn: %0d, %0d and %0d beats taken after 1, 2 and 3 or more cycles shown", stall_count[1],
             stall_count[2], stall_count[3]);
    for (int length = 1; length <= 3; length++) begin
      if (stall_count[length] < 128) begin
        fail($sformatf("only %0d beats taken after a stall of %0d cycles", stall_count[length], length));
      end
    end

    // stalls of 0 to 3 cycles at random, at the full input rate and sparse
    set_pattern(PATTERN_STALL_RANDOM);
    push_vectors(0, 32, 0);
    push_vectors(32, 16, 60);
    wait_results(8000);

    $display("beat stalls in all: %0d, %0d, %0d and %0d beats taken after 0, 1, 2 and 3 or more cycles shown", stall_count[0],
             stall_count[1], stall_count[2], stall_count[3]);
    $display("beat stalls: %0d, %0d, %0d, %0d and %0d beats taken 1, 2, 3, 4 and 5 or more cycles after the one before",
             spacing_count[1], spacing_count[2], spacing_count[3], spacing_count[4], spacing_count[5]);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      if (spacing_count[spacing] == 0) begin
        fail($sformatf("the run does not test every phase: no beat taken %0d cycles after the one before", spacing));
      end
    end
  endtask

  task automatic test_held_reset();
    int hold_beats [3];
    int hold_cycles [3];
    hold_beats = '{0, 3, 7};
    hold_cycles = '{0, 1, 5};
    start_up();
    first_cycle_ready = 0;

    for (int index = 0; index < hold_cases; index++) begin
      // the second result stops on beat hold_beats[index] with sym_ready low
      toggle_phase = index % 2;
      set_pattern(PATTERN_TOGGLE);
      held = 1'b0;
      hold_after = results_done + 1;
      hold_beat = hold_beats[index];
      push_vectors(8 * index, 6, 0);
      agent.wait_mf_sent(2000);
      wait (held);
      repeat (hold_cycles[index]) @(posedge core_clk);
      if (planned.size() != 0) begin
        fail($sformatf("bench: %0d vectors not admitted before the core reset", planned.size()));
        planned.delete();
      end

      // reset at its minimum length; the Gram reload and the next vectors are offered from the pin rising
      core_reset_assert();
      agent.gram_load(GRAM_MAIN, 0, 64, 1'b1);
      push_vectors(8 * index + 6, 4, 0);
      core_reset_release(4);
      set_pattern(PATTERN_HIGH);
      wait_results(3000);
    end

    $display("held reset: %0d resets with a beat held, sym_ready high in the first cycle after %0d of them", held_at_fall,
             first_cycle_ready);
    if (held_at_fall != hold_cases) begin
      fail($sformatf("a beat was held at only %0d of %0d core resets", held_at_fall, hold_cases));
    end
    if (first_cycle_ready != hold_cases) begin
      fail($sformatf("sym_ready high in the first cycle after only %0d of %0d core resets", first_cycle_ready, hold_cases));
    end

    // traffic again after the last reset
    set_pattern(PATTERN_TOGGLE);
    push_vectors(40, 8, 0);
    wait_results(3000);
  endtask

  // end of run

  task automatic finish_run();
    int total;
    agent.wait_cycles(100);
    total = errors + agent.errors + master.errors;
    $display("%s: %0d results taken, %0d errors", test_name, results_done, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    set_core_period(period_ns);
    agent.set_seed(seed);
    master.set_seed(seed);
    agent.load_cases(cases);
    stall_count = '{0, 0, 0, 0};
    spacing_count = '{0, 0, 0, 0, 0, 0};
    first_beat_ready = '{'{0, 0}, '{0, 0}};
    run_clocks();

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
        finish_run();
      end
      begin
        wait (errors + agent.errors + master.errors >= 40);
        fail("too many errors, stopping");
        finish_run();
      end
    join_none

    case (test_name)
      "toggle": test_toggle();
      "beat_stall": test_beat_stall();
      "held_reset": test_held_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
