`timescale 1ns/1ps

module farsund_det_tb;

  import det_ref_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.217;
  localparam real WATCHDOG_NS = 1500000.0;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h20;
  localparam logic [6:0] ADDRESS_STATUS = 7'h21;
  localparam logic [6:0] ADDRESS_ID = 7'h22;

  real period_ns = 0.889;
  real core_high;
  real core_low;
  real quarter;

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
  logic [11:0] next_tag = 12'h100;

  // loop bounds are variables so that the simulator compiles the loops instead of unrolling them
  int weight_bytes = 27;
  int weight_count = 9;
  int sets = 4;
  int beats = 8;
  int fetch_offsets = 12;
  int unfinished_offsets = 3;
  int guard_steps = 19;
  int unlisted_addresses = 5;
  int lowrate_rounds = 2;
  int round_cycles = 32;
  int slots = 16;

  // the node's registers as the bench has written them
  logic [7:0] node_bytes [27];
  logic       node_table_valid = 1'b0;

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
    $display("ERROR %0.3f ns bench: %s", $realtime, text);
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

  // ring outputs unchanged while the node is in reset
  // every change of the strobe is a byte to the next node, so after the start-up reset the node keeps both outputs as
  // they were at the third edge after the pin fell, the last at which it can still forward a byte, until it leaves reset
  longint ring_edges = 0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = 0;
  logic   ring_pin_low = 1'b1;
  int     ring_falls = 0;
  logic       held_strobe;
  logic [7:0] held_data;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(negedge ring_clk) begin
    logic in_reset;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_pin_low) begin
        ring_pin_low = 1'b1;
        ring_fall_edge = ring_edges;
        ring_falls++;
      end
    end else if (ring_pin_low) begin
      ring_pin_low = 1'b0;
      ring_rise_edge = ring_edges;
    end
    if (ring_pin_low && ring_edges - ring_fall_edge == 3) begin
      held_strobe = ring_strobe_out;
      held_data = ring_data_out;
    end
    in_reset = ring_pin_low ? (ring_edges - ring_fall_edge >= 4) : (ring_edges - ring_rise_edge <= 2);
    if (in_reset && ring_falls > 0 && (ring_strobe_out !== held_strobe || ring_data_out !== held_data)) begin
      fail($sformatf("in ring reset: ring_strobe_out %b ring_data_out 0x%02h, was %b 0x%02h; a change of the strobe is a byte",
                     ring_strobe_out, ring_data_out, held_strobe, held_data));
    end
  end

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

  task automatic core_reset(int cycles);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  function automatic void node_cleared();
    for (int index = 0; index < weight_bytes; index++) begin
      node_bytes[index] = 8'h00;
    end
    node_table_valid = 1'b0;
    agent.node_set('0, 1'b0);
    agent.ring_pin_fell();
    master.allow_junk = 1'b1;
    master.resets++;
  endfunction

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    node_cleared();
  endtask

  // the node leaves reset on the third edge after the pin rises
  task automatic ring_reset_end();
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    master.flush();
    master.allow_junk = 1'b0;
    master.check_unknown = 1'b1;
  endtask

  task automatic ring_reset_release(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #2.0;
    ring_reset_end();
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_assert();
    ring_reset_release(cycles);
  endtask

  // ring registers

  function automatic table_t node_table();
    table_t weights;
    for (int w = 0; w < weight_count; w++) begin
      weights[w * 18 +: 18] = {node_bytes[3 * w + 2][1:0], node_bytes[3 * w + 1], node_bytes[3 * w]};
    end
    return weights;
  endfunction

  // a weight write clears TABLE_VALID until the next commit
  function automatic void node_apply(logic [6:0] address, logic [7:0] value);
    if (address < 7'd27) begin
      node_bytes[address] = (address % 3 == 2) ? {6'b0, value[1:0]} : value;
      node_table_valid = 1'b0;
      agent.node_set(node_table(), 1'b0);
    end else if (address == ADDRESS_CONTROL && value[0]) begin
      node_table_valid = 1'b1;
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

  task automatic commit_table();
    ring_write(ADDRESS_CONTROL, 8'h01);
  endtask

  // a STATUS of TABLE_VALID alone means the core has fetched the last commit
  task automatic confirm_table();
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h01);
    agent.table_confirm();
  endtask

  task automatic start_up(int table_set, int gram_set);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    node_cleared();
    repeat (6) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    core_reset_release(1);
    agent.gram_load(gram_set, 0, 512, 1'b1);
    repeat (3) @(posedge ring_clk);
    master.flush();
    master.allow_junk = 1'b0;
    master.check_unknown = 1'b1;

    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);
    write_table(agent.case_table(table_set));
    commit_table();
    confirm_table();
    agent.wait_gram_sent(2000);
  endtask

  function automatic real interval(int first, int last);
    if (last >= agent.result_cycles.size() || first < 0 || last <= first) begin
      fail($sformatf("interval over results %0d to %0d, but only %0d results seen", first, last, agent.result_cycles.size()));
      return 0.0;
    end
    return real'(agent.result_cycles[last] - agent.result_cycles[first]) / real'(last - first);
  endfunction

  function automatic void push_vectors(int set, int first, int count, int release_choice, logic has_model);
    for (int index = first; index < first + count; index++) begin
      agent.mf_vector(set, index, take_tag(), release_choice, has_model);
    end
  endfunction

  // a set's vectors with the set's own tags
  function automatic void push_set_tagged(int set, int release_choice);
    for (int index = 0; index < agent.set_vectors(set); index++) begin
      agent.mf_vector(set, index, agent.set_tag(set, index), release_choice, 1'b1);
    end
  endfunction

  // vectors apart by a random number of idle cycles
  function automatic void push_sparse(int set, int first, int count, int shortest, int longest);
    for (int index = first; index < first + count; index++) begin
      agent.mf_gap(agent.random_range(shortest, longest));
      agent.mf_vector(set, index, take_tag(), 0, 1'b1);
    end
  endfunction

  // a full load with beat-order faults in five words and two words written twice
  function automatic void load_with_faults(int set, int poison);
    int line;
    line = 0;
    while (line < 512) begin
      case (line)
        80: begin
          agent.gram_push(9'd80, agent.gram_line(poison, 80), 1'b0);
          agent.gram_push(9'd82, agent.gram_line(set, 82), 1'b0);
          agent.gram_push(9'd83, agent.gram_line(set, 83), 1'b0);
          agent.gram_load(set, 84, 4, 1'b0);
          line = 88;
        end
        168: begin
          agent.gram_push(9'd169, agent.gram_line(poison, 169), 1'b0);
          agent.gram_load(set, 170, 6, 1'b0);
          line = 176;
        end
        192: begin
          agent.gram_push(9'd196, agent.gram_line(poison, 196), 1'b0);
          agent.gram_push(9'd199, agent.gram_line(poison, 199), 1'b0);
          agent.gram_load(set, 192, 4, 1'b0);
          line = 200;
        end
        328: begin
          agent.gram_push(9'd330, agent.gram_line(poison, 330), 1'b0);
          agent.gram_push(9'd339, agent.gram_line(poison, 339), 1'b0);
          agent.gram_load(set, 328, 2, 1'b0);
          agent.gram_load(set, 332, 4, 1'b0);
          line = 336;
        end
        408: begin
          agent.gram_load(poison, 408, 2, 1'b0);
          agent.gram_load(set, 408, 8, 1'b0);
          line = 416;
        end
        416: begin
          agent.gram_load(set, 416, 3, 1'b0);
          agent.gram_gap(3);
          agent.gram_load(set, 419, 5, 1'b0);
          agent.gram_load(poison, 416, 2, 1'b0);
          line = 424;
        end
        448: begin
          agent.gram_push(9'd449, agent.gram_line(poison, 449), 1'b0);
          agent.gram_load(set, 448, 2, 1'b0);
          line = 450;
        end
        default: begin
          agent.gram_push(line[8:0], agent.gram_line(set, line), line == 511);
          line++;
        end
      endcase
    end
  endfunction

  // tests

  task automatic test_workload();
    int base;
    real value;
    for (int set = 0; set < sets; set++) begin
      agent.check_reference(set);
    end
    start_up(TABLE_MAIN, GRAM_MAIN);

    base = agent.result_cycles.size();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    push_set_tagged(SET_WORKLOAD, -1);
    agent.wait_results(4000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    value = interval(base + 15, base + 63);
    $display("FIGURE cycles_per_vector %0.3f", value);
  endtask

  task automatic test_stalls();
    int base;
    real value;
    start_up(TABLE_MAIN, GRAM_MAIN);

    // periodic stalls at the full input rate
    agent.ready_mode = READY_PERIODIC;
    agent.ready_period = 40;
    agent.ready_low_cycles = 10;
    base = agent.result_cycles.size();
    push_vectors(SET_WORKLOAD, 0, 64, 0, 1'b1);
    agent.wait_results(6000);
    value = interval(base + 15, base + 63);
    $display("FIGURE cycles_per_vector %0.3f", value);
    if (value > 24.5) begin
      fail($sformatf("with sym_ready low 10 of every 40 cycles, one result every %0.3f cycles, 24 expected", value));
    end

    // random ready and gaps on both sides
    agent.ready_mode = READY_RANDOM;
    agent.ready_percent = 50;
    agent.mf_idle_percent = 20;
    push_vectors(SET_WORKLOAD, 0, 64, 0, 1'b1);
    agent.wait_results(12000);

    // ready below the output rate, so the block backs up into the MF port
    agent.ready_percent = 25;
    agent.mf_idle_percent = 0;
    push_vectors(SET_WORKLOAD, 0, 32, 0, 1'b1);
    agent.wait_results(12000);
  endtask

  task automatic test_lowrate();
    // the first vector waits from start-up
    agent.mf_vector(SET_LOWRATE, 0, take_tag(), 0, 1'b1);
    start_up(TABLE_MAIN, GRAM_MAIN);
    push_sparse(SET_LOWRATE, 1, 7, 40, 200);
    agent.wait_results(4000);

    // sixteen more fill every slot, so the next ones reuse slots whose x(2) is not zero
    push_vectors(SET_WORKLOAD, 0, 16, 0, 1'b1);
    agent.wait_results(2000);
    for (int round = 0; round < lowrate_rounds; round++) begin
      push_sparse(SET_LOWRATE, 0, 8, 20, 120);
    end
    agent.wait_results(6000);
  endtask

  task automatic test_banks();
    int seen;
    start_up(TABLE_MAIN, GRAM_MAIN);

    // loads 1 to 3 alternate the sets; 2 and 3 must wait for their bank's release
    agent.gram_idle_percent = 20;
    agent.gram_load(GRAM_ALT, 0, 512, 1'b1);
    agent.gram_load(GRAM_ALT, 0, 512, 1'b1);
    agent.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    push_vectors(SET_WORKLOAD, 0, 7, 0, 1'b1);
    push_vectors(SET_WORKLOAD, 7, 1, 1, 1'b1);
    push_vectors(SET_SECOND, 0, 7, 0, 1'b0);
    push_vectors(SET_SECOND, 7, 1, 1, 1'b0);
    push_vectors(SET_WORKLOAD, 8, 7, 0, 1'b0);
    push_vectors(SET_WORKLOAD, 15, 1, 1, 1'b0);
    push_vectors(SET_SECOND, 8, 7, 0, 1'b0);
    push_vectors(SET_SECOND, 15, 1, 1, 1'b0);
    agent.wait_results(8000);
    agent.wait_gram_sent(100);
    agent.gram_idle_percent = 0;

    // released before the next bank holds data: these wait for load 4
    seen = agent.result_count;
    push_vectors(SET_WORKLOAD, 16, 15, 0, 1'b0);
    push_vectors(SET_WORKLOAD, 31, 1, 1, 1'b0);
    agent.wait_cycles(400);
    if (agent.result_count != seen) begin
      fail($sformatf("%0d results came out while the compute side had no loaded bank", agent.result_count - seen));
    end

    // gram_last early: blocks 4 to 7 of bank 0 keep the other set
    agent.gram_load(GRAM_MAIN, 0, 256, 1'b1);
    agent.wait_results(4000);

    // beat-order faults, and two words written twice
    agent.gram_order_free = 1'b1;
    load_with_faults(GRAM_ALT, GRAM_FULL);
    push_vectors(SET_SECOND, 0, 16, 0, 1'b0);
    push_vectors(SET_WORKLOAD, 32, 16, 0, 1'b0);
    agent.wait_gram_sent(4000);
    agent.wait_results(4000);
    agent.gram_order_free = 1'b0;

    // a load cut by a core reset; its remainder must not complete a bank
    agent.gram_load(GRAM_FULL, 0, 200, 1'b0);
    agent.wait_gram_sent(2000);
    core_reset_assert();
    agent.gram_load(GRAM_FULL, 200, 312, 1'b1);
    agent.mf_vector(SET_WORKLOAD, 0, take_tag(), 0, 1'b1);
    core_reset_release(4);
    agent.wait_gram_sent(2000);
    seen = agent.result_count;
    agent.wait_cycles(400);
    if (agent.result_count != seen) begin
      fail("a result came out after the remainder of a cut Gram load, before any new load");
    end
    agent.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    push_vectors(SET_WORKLOAD, 1, 7, 0, 1'b1);
    agent.wait_results(4000);

    // a load of one beat, address 0 with gram_last, writes no pair and leaves bank 1 FULL with its old words
    agent.gram_push(9'd0, agent.gram_line(GRAM_FULL, 0), 1'b1);
    agent.wait_gram_sent(2000);

    // the compute side moves to it on a release, and its first vector releases it at once
    push_vectors(SET_WORKLOAD, 8, 1, 1, 1'b1);
    push_vectors(SET_SECOND, 0, 1, 1, 1'b0);
    agent.wait_results(4000);
  endtask

  task automatic test_core_reset();
    logic [11:0] tag;
    start_up(TABLE_MAIN, GRAM_MAIN);

    // alone in mid-traffic
    agent.ready_mode = READY_RANDOM;
    agent.ready_percent = 70;
    push_vectors(SET_WORKLOAD, 0, 24, 0, 1'b1);
    agent.wait_cycles(300);
    core_reset_assert();
    agent.gram_load(GRAM_MAIN, 0, 64, 1'b1);
    core_reset_release(4);
    agent.wait_results(6000);

    // in each beat of an MF vector, then the rest of it and a whole one
    for (int beat = 0; beat < beats; beat++) begin
      tag = take_tag();
      agent.mf_beats(SET_WORKLOAD, 30 + beat, 0, beat, tag);
      agent.wait_mf_sent(2000);
      core_reset_assert();
      agent.gram_load(GRAM_MAIN, 0, 64, 1'b1);
      agent.mf_beats(SET_WORKLOAD, 30 + beat, beat + 1, 7, tag);
      agent.mf_vector(SET_WORKLOAD, 40 + beat, take_tag(), 0, 1'b1);
      core_reset_release((beat == 5) ? 25 : 4);
      agent.wait_results(3000);
    end

    // at each cycle of a schedule round, with four positions busy
    for (int offset = 0; offset < round_cycles; offset++) begin
      push_vectors(SET_WORKLOAD, 8 + offset, 6, 0, 1'b1);
      agent.wait_cycles(120 + offset);
      core_reset_assert();
      agent.mf_flush();
      agent.gram_load(GRAM_MAIN, 0, 64, 1'b1);
      core_reset_release(4);
      push_vectors(SET_WORKLOAD, offset, 3, 0, 1'b1);
      agent.wait_results(2000);
    end

    // back-to-back traffic after the last reset
    agent.ready_mode = READY_ALWAYS;
    push_vectors(SET_WORKLOAD, 48, 16, 0, 1'b1);
    agent.wait_results(3000);
  endtask

  task automatic test_ring_reset();
    int target;
    int outcome [2];
    int table_before;
    logic taken;
    logic [7:0] value;

    start_up(TABLE_MAIN, GRAM_MAIN);

    // alone in mid-traffic, cutting a frame
    agent.ready_mode = READY_RANDOM;
    agent.ready_percent = 80;
    push_vectors(SET_WORKLOAD, 0, 48, 0, 1'b1);
    agent.wait_cycles(400);
    // the strobe is left high across the reset, which is not a change
    master.send_byte(8'h00);
    if (master.strobe_out == 1'b0) begin
      master.wait_edges(7);
      master.send_byte({1'b0, ADDRESS_ID});
    end
    ring_reset(4);

    // the first frame after the reset, then the cleared registers
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);
    master.expect_register(8'h00, 7'd0, 8'h00);
    master.expect_register(8'h00, 7'd13, 8'h00);
    master.expect_register(8'h00, 7'd26, 8'h00);
    agent.wait_results(8000);

    // in each ring cycle of a weight fetch, with a vector admitted every 8 cycles through it
    outcome = '{0, 0};
    for (int offset = 0; offset < fetch_offsets; offset++) begin
      value = offset[0] ? 8'hE0 : 8'hC0;
      ring_write(7'd1, value);
      ring_write(7'd10, value);
      ring_write(7'd19, value);
      table_before = agent.last_table;
      target = master.bytes_sent + 3;
      fork
        commit_table();
        begin
          wait (master.bytes_sent >= target);
          push_vectors(SET_WORKLOAD, 4 * offset, 12, 0, 1'b0);
          repeat (offset) @(posedge ring_clk);
          ring_reset(4);
        end
      join
      agent.wait_results(3000);
      taken = agent.last_table != table_before;
      outcome[taken]++;

      // no fetch can complete before the core has seen a pin that falls this early
      if (taken && offset < unfinished_offsets) begin
        fail($sformatf("the core took the table of a commit whose fetch a ring reset %0d ring cycles after the commit cut", offset));
      end
      agent.table_resolve();
    end
    $display("ring reset during a fetch: %0d kept the old table, %0d took the new one", outcome[0], outcome[1]);

    // a full table again
    write_table(agent.case_table(TABLE_MAIN));
    commit_table();
    confirm_table();
    agent.ready_mode = READY_ALWAYS;
    push_vectors(SET_WORKLOAD, 48, 16, 0, 1'b1);
    agent.wait_results(3000);
  endtask

  task automatic test_resets();
    int target;
    int step;
    int last_offset;
    int errors_before;
    real commit_time;
    logic [7:0] value;

    if (!$value$plusargs("sweep_step=%d", step)) begin
      step = 1;
    end
    if (!$value$plusargs("sweep_end=%d", last_offset)) begin
      last_offset = 140;
    end
    start_up(TABLE_MAIN, GRAM_MAIN);

    // both at their minimum length together, in mid-traffic
    agent.ready_mode = READY_RANDOM;
    agent.ready_percent = 70;
    push_vectors(SET_WORKLOAD, 0, 32, 0, 1'b1);
    agent.wait_cycles(agent.random_range(200, 600));
    @(posedge ring_clk);
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    node_cleared();
    agent.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    fork
      core_reset_release(4);
      ring_reset_release(4);
    join

    // no table in the node, so the MF port must stay closed
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);
    agent.wait_cycles(1500);
    write_table(agent.case_table(TABLE_MAIN));
    commit_table();
    confirm_table();
    agent.wait_results(8000);

    // a core reset in each cycle of a weight fetch
    agent.ready_mode = READY_ALWAYS;
    value = node_bytes[12];
    for (int offset = 0; offset <= last_offset; offset += step) begin
      errors_before = agent.errors;
      value ^= 8'h5A;
      ring_write(7'd12, value);
      target = master.bytes_sent + 3;
      fork
        commit_table();
        begin
          wait (master.bytes_sent >= target);
          commit_time = $realtime;
          repeat (offset) @(posedge core_clk);
          core_reset_assert();
          agent.gram_load(GRAM_MAIN, 0, 64, 1'b1);
          agent.mf_vector(SET_WORKLOAD, offset % 64, take_tag(), 0, 1'b0);
          core_reset_release(4);
        end
      join
      agent.wait_results(3000);
      if (agent.errors != errors_before) begin
        $display("the errors above follow a core reset %0d core cycles after the commit's data byte left the bench at %0.3f ns",
                 offset, commit_time);
      end
    end

    write_table(agent.case_table(TABLE_MAIN));
    commit_table();
    confirm_table();
    push_vectors(SET_WORKLOAD, 0, 8, 0, 1'b1);
    agent.wait_results(3000);
  endtask

  task automatic test_ring();
    logic [7:0] frame [8];
    logic [7:0] answer [8];
    int answer_count;
    int target;
    logic [7:0] value;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    node_cleared();
    repeat (6) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    core_reset_release(1);
    agent.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    agent.gram_load(GRAM_ALT, 0, 512, 1'b1);
    repeat (3) @(posedge ring_clk);
    master.flush();
    master.allow_junk = 1'b0;
    master.check_unknown = 1'b1;

    // registers after reset
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);
    master.expect_register(8'h00, ADDRESS_CONTROL, 8'h00);
    master.expect_register(8'h00, 7'd5, 8'h00);

    // from here the bytes come as an upstream node on another phase passes them on, first at 13 and 7 cycles
    master.upstream = 1'b1;
    master.spacing_shortest = 12;
    master.spacing_longest = 12;
    master.upstream_delays = '{0, 1, 1, 0, 0, 1};
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.expect_register(8'h00, 7'd5, 8'h00);
    master.spacing_shortest = 8;
    master.spacing_longest = 8;
    master.upstream_delays = '{1, 0, 0, 1, 1, 0};
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.expect_register(8'h00, 7'd5, 8'h00);
    master.spacing_longest = 12;

    // write and read back every weight byte
    write_table(agent.case_table(TABLE_MAIN));
    for (int address = 0; address < weight_bytes; address++) begin
      master.expect_register(8'h00, address[6:0], node_bytes[address]);
    end
    value = node_bytes[2];
    ring_write(7'd2, 8'hFF);
    master.expect_register(8'h00, 7'd2, 8'h03);
    ring_write(7'd2, value);
    master.expect_register(8'h00, 7'd2, value);

    // unlisted and read-only addresses
    for (int index = 0; index < unlisted_addresses; index++) begin
      logic [6:0] address;
      case (index)
        0: address = 7'h1B;
        1: address = 7'h1F;
        2: address = 7'h23;
        3: address = 7'h40;
        default: address = 7'h7F;
      endcase
      master.write_register(8'h00, address, 8'h5A);
      master.expect_register(8'h00, address, 8'h00);
    end
    master.write_register(8'h00, ADDRESS_ID, 8'h00);
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.write_register(8'h00, ADDRESS_STATUS, 8'h03);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);
    master.write_register(8'h00, ADDRESS_CONTROL, 8'h00);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);

    // frames for a node further on pass through and change nothing
    master.write_register(8'h01, 7'd0, 8'h77);
    master.write_register(8'hFF, 7'd1, 8'h66);
    master.expect_register(8'h00, 7'd0, node_bytes[0]);
    master.expect_register(8'h00, 7'd1, node_bytes[1]);
    master.read_register(8'h01, ADDRESS_ID, 8'h3C, value);
    if (value !== 8'h3C) begin
      fail($sformatf("a read for hop 1 came back with data 0x%02h, the filler 0x3C expected", value));
    end
    master.write_register(8'h01, ADDRESS_CONTROL, 8'h01);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);

    // an overlong frame: the extra bytes pass unchanged
    frame = '{8'h00, {1'b1, 7'd3}, node_bytes[3], 8'h12, 8'h34, 8'h00, 8'h00, 8'h00};
    master.send_frame(frame, 5, answer, answer_count);
    master.check_forwarded(frame, 5, answer, answer_count);
    if (answer_count == 5 && (answer[2] !== frame[2] || answer[3] !== 8'h12 || answer[4] !== 8'h34)) begin
      fail($sformatf("overlong frame came back as %02h %02h %02h", answer[2], answer[3], answer[4]));
    end
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);

    // commit; the core fetches at once
    commit_table();
    confirm_table();
    agent.wait_gram_sent(2000);
    push_vectors(SET_WORKLOAD, 0, 8, 0, 1'b1);
    agent.wait_results(3000);

    // vectors one at a time through every slot, then two commits of the same table while none is computing
    for (int index = 0; index <= slots; index++) begin
      push_vectors(SET_WORKLOAD, 8 + index, 1, 0, 1'b1);
      agent.wait_results(1000);
    end
    commit_table();
    confirm_table();
    commit_table();
    confirm_table();

    // a new table committed while sixteen vectors are in flight
    write_table(agent.case_table(TABLE_ALT));
    push_vectors(SET_WORKLOAD, 8, 15, 0, 1'b1);
    push_vectors(SET_WORKLOAD, 23, 1, 1, 1'b1);
    agent.wait_mf_sent(1000);
    target = master.bytes_sent + 3;
    fork
      commit_table();
      begin
        wait (master.bytes_sent >= target);
        $display("table committed with %0d vectors in flight", agent.results.size());
        if (agent.results.size() < 4) begin
          fail("fewer than four vectors in flight when the table was committed");
        end
      end
    join
    confirm_table();
    push_vectors(SET_SECOND, 0, 16, 0, 1'b1);
    agent.wait_results(4000);

    // a commit inside a stream: each vector uses one table, never older than the last
    write_table(agent.case_table(TABLE_MAIN));
    push_vectors(SET_SECOND, 0, 16, 0, 1'b0);
    agent.wait_cycles(60);
    commit_table();
    agent.wait_results(4000);
    confirm_table();

    // weights written without a commit stay out of the core, and TABLE_VALID reads 0 until the commit
    write_table(agent.case_table(TABLE_ALT));
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h00);
    push_vectors(SET_SECOND, 0, 8, 0, 1'b0);
    agent.wait_results(3000);

    // a core reset meanwhile fetches a copy without TABLE_VALID and drops it, so mf_ready stays low until a commit
    core_reset(4);
    agent.gram_load(GRAM_ALT, 0, 512, 1'b1);
    push_vectors(SET_SECOND, 8, 8, 0, 1'b1);
    agent.wait_cycles(2000);
    if (agent.mf_queue.size() != 8 * beats) begin
      fail($sformatf("%0d MF beats accepted after a core reset while the node's table was not valid", 8 * beats - agent.mf_queue.size()));
    end
    commit_table();
    confirm_table();
    agent.wait_results(4000);

    // written and committed while the core is in reset
    core_reset_assert();
    write_table(agent.case_table(TABLE_MAIN));
    commit_table();
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h03);
    agent.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    push_vectors(SET_WORKLOAD, 0, 8, 0, 1'b1);
    core_reset_release(4);
    agent.wait_results(4000);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h01);
  endtask

  // both pins at their minimum lengths; the ring pin falls delay core cycles after the core pin, or before it
  task automatic reset_pair(int delay);
    @(posedge core_clk);
    fork
      begin
        if (delay < 0) begin
          repeat (-delay) @(posedge core_clk);
        end
        #(quarter);
        core_rst_n = 1'b0;
        agent.gram_load(GRAM_MAIN, 0, 64, 1'b1);
        core_reset_release(4);
      end
      begin
        if (delay > 0) begin
          repeat (delay) @(posedge core_clk);
        end
        #(quarter);
        ring_rst_n = 1'b0;
        node_cleared();
        #(4.0 * RING_PERIOD);
        @(posedge ring_clk);
        #2.0;
        ring_reset_end();
      end
    join
  endtask

  task automatic test_fetch_guard();
    int outcome [2];
    int delay;
    logic [7:0] value;
    start_up(TABLE_MAIN, GRAM_MAIN);

    // the ring pin against the core's first fetch after a core reset, from 16 cycles before to 128 after
    outcome = '{0, 0};
    value = 8'hC0;
    for (int step = 0; step < guard_steps; step++) begin
      delay = 8 * step - 16;
      push_vectors(SET_WORKLOAD, 2 * step, 4, 0, 1'b0);
      agent.wait_mf_sent(1000);
      agent.wait_cycles(60);
      reset_pair(delay);
      agent.wait_cycles(300);
      outcome[agent.core_has_table]++;

      // a table committed after the ring reset opens the MF port again
      value ^= 8'h20;
      ring_write(7'd1, value);
      ring_write(7'd10, value);
      ring_write(7'd19, value);
      commit_table();
      confirm_table();
      push_vectors(SET_WORKLOAD, 2 * step + 4, 2, 0, 1'b0);
      agent.wait_results(2000);
    end
    $display("ring reset against the fetch after a core reset: %0d left the core without a table, %0d came after it had one",
             outcome[0], outcome[1]);
  endtask

  task automatic test_saturation();
    for (int set = 0; set < sets; set++) begin
      agent.check_reference(set);
    end
    start_up(TABLE_MAX, GRAM_FULL);
    push_set_tagged(SET_SATURATION, 0);
    agent.wait_results(3000);
    agent.ready_mode = READY_RANDOM;
    agent.ready_percent = 60;
    push_vectors(SET_SATURATION, 0, 16, 0, 1'b1);
    agent.wait_results(4000);
  endtask

  // Vector n of a stream that starts at cycle first on an idle core cannot begin its third visit before
  // first + 96 (ceil(n / 4) - 1) + 64, because each of the four positions starts at most one vector every 96 cycles.
  function automatic longint third_visit_bound(longint first, longint count);
    return first + 64 + 96 * ((count + 3) / 4 - 1);
  endfunction

  // the last cycle by which the node has acted on a byte that left the bench in a given cycle
  function automatic longint node_acted(longint sent);
    return sent + longint'($rtoi(5.0 * RING_PERIOD / period_ns)) + 1;
  endfunction

  task automatic test_table_wait();
    real slow_period;
    int first;
    int older;
    int middle;
    int newest;
    int count_older;
    int used [3];
    int reads;
    int reads_early;
    int target;
    int last_older;
    int first_newest;
    longint stream_start;
    longint bound;
    longint commit_cycle;
    longint sent_cycle;
    longint fetched_cycle;
    logic [7:0] value;
    table_t third;

    if (!$value$plusargs("wait_period_ns=%f", slow_period)) begin
      slow_period = 19.7;
    end
    start_up(TABLE_MAIN, GRAM_MAIN);
    older = agent.table_high;

    // B is written ahead and committed later, so that one frame makes C
    write_table(agent.case_table(TABLE_ALT));
    third = agent.case_table(TABLE_ALT);
    third[6 * 18 + 8 +: 8] = third[6 * 18 + 8 +: 8] ^ 8'h40;

    // A commit that changes the table comes at least 56 ring cycles after the fetch of the one before, which at
    // 889 ps is longer than any vector computes, so the core runs slower here to bring C inside the vectors of A.
    agent.wait_cycles(10);
    set_core_period(slow_period);
    agent.wait_cycles(10);

    // the stream at the full rate fills every slot before B is committed
    first = agent.admit_cycles.size();
    push_vectors(SET_WORKLOAD, 0, 48, 0, 1'b0);
    agent.wait_cycles(300);
    commit_table();
    middle = agent.table_high;

    // C once B has been fetched, while the vectors of A are still in the core
    write_table(third);
    target = master.bytes_sent + 3;
    fork
      commit_table();
      begin
        wait (master.bytes_sent >= target);
        commit_cycle = agent.cycle;
      end
    join
    newest = agent.table_high;

    stream_start = agent.admit_cycles[first];
    count_older = 0;
    for (int index = first; index < agent.admit_cycles.size(); index++) begin
      if (agent.admit_newest[index] == older) begin
        count_older++;
      end
    end
    bound = third_visit_bound(stream_start, count_older);
    $display("table_wait: %0d vectors admitted before B was committed, the last can begin its third visit at cycle %0d at the earliest, C committed at cycle %0d",
             count_older, bound - stream_start, commit_cycle - stream_start);
    if (node_acted(commit_cycle) + 3 >= bound) begin
      fail($sformatf("the run does not test the wait: C committed at cycle %0d of the stream, after the vectors of A can have finished (cycle %0d)",
                     commit_cycle - stream_start, bound - stream_start));
    end

    // COMMIT_PENDING stays set while the fetch of C waits
    reads = 0;
    reads_early = 0;
    value = 8'h03;
    while (value !== 8'h01 && reads < 40) begin
      target = master.bytes_sent + 3;
      fork
        master.read_register(8'h00, ADDRESS_STATUS, 8'hA5, value);
        begin
          wait (master.bytes_sent >= target);
          sent_cycle = agent.cycle;
        end
      join
      reads++;
      if (node_acted(sent_cycle) < bound) begin
        reads_early++;
        if (value !== 8'h03) begin
          fail($sformatf("STATUS reads 0x%02h at cycle %0d of the stream, before a vector of table A can have finished (cycle %0d), 0x03 expected while the fetch of C waits",
                         value, sent_cycle - stream_start, bound - stream_start));
        end
      end else if (value !== 8'h01 && value !== 8'h03) begin
        fail($sformatf("STATUS reads 0x%02h after the commit of C, 0x01 or 0x03 expected", value));
      end
    end
    fetched_cycle = sent_cycle;
    if (value !== 8'h01) begin
      fail($sformatf("STATUS still reads 0x%02h after %0d reads, the core never fetched C", value, reads));
    end
    if (reads_early == 0) begin
      fail("the run does not test the wait: no STATUS read reached the node before the vectors of A can have finished");
    end
    agent.table_confirm();
    agent.wait_results(4000);

    // tables in admission order, and C only after the last vector of A
    used = '{0, 0, 0};
    last_older = -1;
    first_newest = -1;
    for (int index = first; index < agent.result_tables.size(); index++) begin
      if (agent.result_tables[index] == older || agent.admit_newest[index] == older) begin
        last_older = index;
      end
      if (agent.result_tables[index] == older) begin
        used[0]++;
      end else if (agent.result_tables[index] == middle) begin
        used[1]++;
      end else if (agent.result_tables[index] == newest) begin
        used[2]++;
      end
      if (agent.result_tables[index] == newest && first_newest < 0) begin
        first_newest = index;
      end
    end
    if (used[0] == 0 || used[1] == 0 || used[2] == 0) begin
      fail($sformatf("the run does not test the wait: tables A, B and C used by %0d, %0d and %0d vectors", used[0], used[1], used[2]));
    end
    if (last_older >= 0) begin
      bound = third_visit_bound(stream_start, last_older - first + 1);
    end
    if (first_newest >= 0 && agent.admit_cycles[first_newest] < bound) begin
      fail($sformatf("the vector admitted at cycle %0d of the stream used C, before the last vector of A (vector %0d of the stream) can have finished (cycle %0d)",
                     agent.admit_cycles[first_newest] - stream_start, last_older - first, bound - stream_start));
    end
    $display("table_wait: %0d vectors on A, %0d on B, %0d on C; the last vector of A can begin its third visit at cycle %0d at the earliest, the first vector on C was admitted at cycle %0d",
             used[0], used[1], used[2], bound - stream_start, (first_newest >= 0) ? agent.admit_cycles[first_newest] - stream_start : -1);
    $display("table_wait: COMMIT_PENDING read set %0d times before that bound, STATUS read 0x01 from cycle %0d (%0d reads)",
             reads_early, fetched_cycle - stream_start, reads);
  endtask

  // end of run

  task automatic finish_run();
    int total;
    agent.wait_cycles(100);
    total = errors + agent.errors + master.errors;
    $display("%s: %0d results checked, %0d errors", test_name, agent.result_count, total);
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
      "workload": test_workload();
      "stalls": test_stalls();
      "lowrate": test_lowrate();
      "banks": test_banks();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "ring": test_ring();
      "fetch_guard": test_fetch_guard();
      "saturation": test_saturation();
      "table_wait": test_table_wait();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
