`timescale 1ns/1ps

module ring_chain_tb;

  import det_ref_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 200000.0;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h20;
  localparam logic [6:0] ADDRESS_STATUS = 7'h21;
  localparam logic [6:0] ADDRESS_ID = 7'h22;

  real period_ns = 0.889;
  real core_high;
  real core_low;
  string cases = "tests/cases";
  int errors = 0;
  int weight_bytes = 27;
  int nodes = 2;

  logic core_clk = 1'b0;
  logic ring_clk_a = 1'b0;
  logic ring_clk_b = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ring: bench, node A, node B, bench
  logic       master_strobe;
  logic [7:0] master_data;
  logic       a_strobe;
  logic [7:0] a_data;
  logic       b_strobe;
  logic [7:0] b_data;

  logic [7:0] node_bytes [2][27];

  logic         gram_valid [2];
  logic         gram_ready [2];
  logic [127:0] gram_data [2];
  logic [8:0]   gram_addr [2];
  logic         gram_last [2];
  logic         mf_valid [2];
  logic         mf_ready [2];
  logic [63:0]  mf_data [2];
  logic [2:0]   mf_beat [2];
  logic [11:0]  mf_tag [2];
  logic [2:0]   mf_block [2];
  logic         mf_release [2];
  logic         sym_valid [2];
  logic         sym_ready [2];
  logic [63:0]  sym_data [2];
  logic [2:0]   sym_beat [2];
  logic [11:0]  sym_tag [2];
  logic [95:0]  scan_out [2];

  farsund_det dut_a (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk_a),
    .ring_rst_n      (ring_rst_n),
    .gram_valid      (gram_valid[0]),
    .gram_ready      (gram_ready[0]),
    .gram_data       (gram_data[0]),
    .gram_addr       (gram_addr[0]),
    .gram_last       (gram_last[0]),
    .mf_valid        (mf_valid[0]),
    .mf_ready        (mf_ready[0]),
    .mf_data         (mf_data[0]),
    .mf_beat         (mf_beat[0]),
    .mf_tag          (mf_tag[0]),
    .mf_block        (mf_block[0]),
    .mf_release      (mf_release[0]),
    .sym_valid       (sym_valid[0]),
    .sym_ready       (sym_ready[0]),
    .sym_data        (sym_data[0]),
    .sym_beat        (sym_beat[0]),
    .sym_tag         (sym_tag[0]),
    .ring_strobe_in  (master_strobe),
    .ring_data_in    (master_data),
    .ring_strobe_out (a_strobe),
    .ring_data_out   (a_data),
    .scan_en         (1'b0),
    .scan_in         (96'h0),
    .scan_out        (scan_out[0])
  );

  farsund_det dut_b (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk_b),
    .ring_rst_n      (ring_rst_n),
    .gram_valid      (gram_valid[1]),
    .gram_ready      (gram_ready[1]),
    .gram_data       (gram_data[1]),
    .gram_addr       (gram_addr[1]),
    .gram_last       (gram_last[1]),
    .mf_valid        (mf_valid[1]),
    .mf_ready        (mf_ready[1]),
    .mf_data         (mf_data[1]),
    .mf_beat         (mf_beat[1]),
    .mf_tag          (mf_tag[1]),
    .mf_block        (mf_block[1]),
    .mf_release      (mf_release[1]),
    .sym_valid       (sym_valid[1]),
    .sym_ready       (sym_ready[1]),
    .sym_data        (sym_data[1]),
    .sym_beat        (sym_beat[1]),
    .sym_tag         (sym_tag[1]),
    .ring_strobe_in  (a_strobe),
    .ring_data_in    (a_data),
    .ring_strobe_out (b_strobe),
    .ring_data_out   (b_data),
    .scan_en         (1'b0),
    .scan_in         (96'h0),
    .scan_out        (scan_out[1])
  );

  det_core_agent agent_a (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .gram_ready (gram_ready[0]),
    .gram_valid (gram_valid[0]),
    .gram_data  (gram_data[0]),
    .gram_addr  (gram_addr[0]),
    .gram_last  (gram_last[0]),
    .mf_ready   (mf_ready[0]),
    .mf_valid   (mf_valid[0]),
    .mf_data    (mf_data[0]),
    .mf_beat    (mf_beat[0]),
    .mf_tag     (mf_tag[0]),
    .mf_block   (mf_block[0]),
    .mf_release (mf_release[0]),
    .sym_valid  (sym_valid[0]),
    .sym_ready  (sym_ready[0]),
    .sym_data   (sym_data[0]),
    .sym_beat   (sym_beat[0]),
    .sym_tag    (sym_tag[0])
  );

  det_core_agent agent_b (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .gram_ready (gram_ready[1]),
    .gram_valid (gram_valid[1]),
    .gram_data  (gram_data[1]),
    .gram_addr  (gram_addr[1]),
    .gram_last  (gram_last[1]),
    .mf_ready   (mf_ready[1]),
    .mf_valid   (mf_valid[1]),
    .mf_data    (mf_data[1]),
    .mf_beat    (mf_beat[1]),
    .mf_tag     (mf_tag[1]),
    .mf_block   (mf_block[1]),
    .mf_release (mf_release[1]),
    .sym_valid  (sym_valid[1]),
    .sym_ready  (sym_ready[1]),
    .sym_data   (sym_data[1]),
    .sym_beat   (sym_beat[1]),
    .sym_tag    (sym_tag[1])
  );

  // node B runs on its own phase, so a byte can arrive one master cycle early or late
  det_ring_master #(.NODES(2)) master (
    .ring_clk   (ring_clk_a),
    .strobe_out (master_strobe),
    .data_out   (master_data),
    .strobe_in  (b_strobe),
    .data_in    (b_data)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns bench: %s", $realtime, text);
  endfunction

  function automatic table_t node_table(int node);
    table_t weights;
    for (int w = 0; w < weight_bytes / 3; w++) begin
      weights[w * 18 +: 18] = {node_bytes[node][3 * w + 2][1:0], node_bytes[node][3 * w + 1], node_bytes[node][3 * w]};
    end
    return weights;
  endfunction

  // hop count h reaches node h, which acts on byte 2
  // The bench's copy changes as the frame leaves, a little before the node acts on it. That is safe here because
  // no vector is offered before STATUS shows the commit fetched, and it keeps forks out of the main sequence.
  task automatic ring_write(int node, logic [6:0] address, logic [7:0] value);
    if (address < 7'd27) begin
      node_bytes[node][address] = (address % 3 == 2) ? {6'b0, value[1:0]} : value;
    end else if (address == ADDRESS_CONTROL && value[0]) begin
      if (node == 0) begin
        agent_a.node_set(node_table(0), 1'b1);
        agent_a.node_commit();
      end else begin
        agent_b.node_set(node_table(1), 1'b1);
        agent_b.node_commit();
      end
    end
    master.write_register(node[7:0], address, value);
  endtask

  task automatic write_table(int node, table_t weights);
    logic [7:0] value;
    for (int address = 0; address < weight_bytes; address++) begin
      value = (address % 3 == 2) ? {6'b0, weights[(address / 3) * 18 + 16 +: 2]} : weights[(address / 3) * 18 + (address % 3) * 8 +: 8];
      if (value !== node_bytes[node][address]) begin
        ring_write(node, address[6:0], value);
      end
    end
  endtask

  task automatic run_clocks();
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #3.217;
        forever begin
          ring_clk_a = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk_a = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
      begin
        #7.5;
        forever begin
          ring_clk_b = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk_b = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  task automatic finish_run();
    int total;
    total = errors + agent_a.errors + agent_b.errors + master.errors;
    $display("ring_chain: %0d and %0d results checked, %0d errors", agent_a.result_count, agent_b.result_count, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("ring chain bench failed with %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    logic [7:0] value;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    void'($value$plusargs("cases=%s", cases));
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    agent_a.name = "dut_a";
    agent_b.name = "dut_b";
    agent_a.load_cases(cases);
    agent_b.load_cases(cases);
    master.latency_low = 5;
    master.latency_high = 8;
    for (int node = 0; node < nodes; node++) begin
      for (int address = 0; address < weight_bytes; address++) begin
        node_bytes[node][address] = 8'h00;
      end
    end

    run_clocks();
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog");
        finish_run();
      end
    join_none

    // both instances out of reset
    repeat (6) @(posedge ring_clk_a);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    agent_a.gram_load(GRAM_MAIN, 0, 512, 1'b1);
    agent_b.gram_load(GRAM_ALT, 0, 512, 1'b1);
    repeat (8) @(posedge ring_clk_a);
    master.flush();
    master.allow_junk = 1'b0;
    master.check_unknown = 1'b1;

    // each node answers its own hop count and passes the other's frames
    master.expect_register(8'h00, ADDRESS_ID, 8'h46);
    master.expect_register(8'h01, ADDRESS_ID, 8'h46);
    master.read_register(8'h02, ADDRESS_ID, 8'h3C, value);
    if (value !== 8'h3C) begin
      fail($sformatf("a read for hop 2 came back with data 0x%02h, the filler 0x3C expected", value));
    end

    // a different table in each node
    write_table(0, agent_a.case_table(TABLE_MAIN));
    write_table(1, agent_b.case_table(TABLE_ALT));
    master.expect_register(8'h00, 7'd0, node_bytes[0][0]);
    master.expect_register(8'h01, 7'd0, node_bytes[1][0]);
    master.expect_register(8'h00, 7'd13, node_bytes[0][13]);
    master.expect_register(8'h01, 7'd13, node_bytes[1][13]);
    ring_write(0, ADDRESS_CONTROL, 8'h01);
    ring_write(1, ADDRESS_CONTROL, 8'h01);
    master.expect_register(8'h00, ADDRESS_STATUS, 8'h01);
    agent_a.table_confirm();
    master.expect_register(8'h01, ADDRESS_STATUS, 8'h01);
    agent_b.table_confirm();

    // each detects with its own weights
    agent_a.wait_gram_sent(2000);
    agent_b.wait_gram_sent(2000);
    agent_a.mf_vector(SET_WORKLOAD, 0, 12'h0A0, 0, 1'b1);
    agent_a.mf_vector(SET_WORKLOAD, 1, 12'h0A1, 0, 1'b1);
    agent_b.mf_vector(SET_SECOND, 0, 12'h0B0, 0, 1'b1);
    agent_b.mf_vector(SET_SECOND, 1, 12'h0B1, 0, 1'b1);
    agent_a.wait_results(2000);
    agent_b.wait_results(2000);
    if (agent_a.result_count != 2 || agent_b.result_count != 2) begin
      fail($sformatf("%0d and %0d results seen, two from each instance expected", agent_a.result_count, agent_b.result_count));
    end
    finish_run();
  end

endmodule
