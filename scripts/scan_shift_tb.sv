`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 96;
  localparam int LONGEST = 500;
  localparam int CHECKED = 64;
  localparam int SHOWN = 10;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               gram_ready;
  wire               mf_ready;
  wire               sym_valid;
  wire  [63:0]       sym_data;
  wire  [2:0]        sym_beat;
  wire  [11:0]       sym_tag;
  wire               ring_strobe_out;
  wire  [7:0]        ring_data_out;

  farsund_det dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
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
    .sym_ready       (1'b0),
    .sym_data        (sym_data),
    .sym_beat        (sym_beat),
    .sym_tag         (sym_tag),
    .ring_strobe_in  (1'b0),
    .ring_data_in    (8'd0),
    .ring_strobe_out (ring_strobe_out),
    .ring_data_out   (ring_data_out),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks at 10 ns
  // The ring clock rises 2 ns after the core clock, and the bench drives at 1 ns and samples at 9 ns of each
  // period, so that both domains shift once between two samples.
  initial begin
    #5;
    forever begin
      core_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      #5;
    end
  end

  initial begin
    #7;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  // chain table: bit 28 is set where the chain inverts, bits 27:0 hold its flop count
  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  bit          inverts [CHAINS];
  bit          sent [CHAINS][LONGEST + CHECKED];

  int cycles;
  int checked;
  int wrong;
  int early;
  string table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_words[chain] = 'x;
    end
    $readmemh(table_file, chain_words);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain])) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", chain, table_file);
      end
      length[chain] = int'(chain_words[chain][27:0]);
      inverts[chain] = chain_words[chain][28];
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "scan shift: chain %0d has %0d flops", chain, length[chain]);
      end
      if (length[chain] + CHECKED > cycles) begin
        cycles = length[chain] + CHECKED;
      end
    end

    // shift and compare
    // The flops start unknown, so a chain's output must stay unknown until its first bit arrives, which also
    // catches a chain shorter than the table says.
    checked = 0;
    wrong = 0;
    early = 0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom_range(1));
        scan_in[chain] = sent[chain][cycle];
      end
      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - length[chain] + 1;
        if (first < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            if (early < SHOWN) begin
              $display("chain %0d: scan_out is %b after %0d shifts, before its first bit", chain, scan_out[chain],
                       cycle + 1);
            end
            early++;
          end
        end else if (first < CHECKED) begin
          expected = sent[chain][first] ^ inverts[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (wrong < SHOWN) begin
              $display("chain %0d: bit %0d is %b at scan_out, expected %b", chain, first, scan_out[chain], expected);
            end
            wrong++;
          end
        end
      end
      #2;
    end

    if (wrong == 0 && early == 0 && checked == CHAINS * CHECKED) begin
      $display("scan shift: PASS, %0d chains, %0d bits checked, %0d shifts", CHAINS, checked, cycles);
    end else begin
      $display("scan shift: FAIL, %0d of %0d bits wrong, %0d outputs known too early", wrong, checked, early);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
