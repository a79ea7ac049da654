`timescale 1ns/1ps

module four_state_tb;

  localparam int CHAINS = 96;
  localparam int RESET_EDGES = 4;
  localparam int FUNCTION_CYCLES = 400;
  localparam int SHIFT_CYCLES = 520;
  localparam int SHIFT_CHECKED = 16;
  localparam int SHOWN = 10;

  real core_high = 0.444;
  real core_low = 0.445;
  real ring_high = 5.0;
  real ring_low = 5.0;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              scan_en = 1'b0;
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
    .ring_strobe_in  (1'b0),
    .ring_data_in    (8'd0),
    .ring_strobe_out (ring_strobe_out),
    .ring_data_out   (ring_data_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  // The ring clock starts 3.217 ns late, so that its edges never meet the core clock's.
  initial begin
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(ring_low);
      ring_clk = 1'b1;
      #(ring_high);
      ring_clk = 1'b0;
    end
  end

  // both resets low together from time 0 for the start-up's four ring cycles, the core's pin rising after the ring's
  initial begin
    wait (ring_rst_n === 1'b1);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
  end

  int core_samples;
  int ring_samples;
  int unknown;
  bit functional = 1'b1;

  // control outputs of each domain, sampled at its falling edge once its reset has ended: the core's from its pin
  // rising, the ring node's from the third ring edge after
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && functional) begin
      core_samples++;
      if ($isunknown({gram_ready, mf_ready, sym_valid})) begin
        if (unknown < SHOWN) begin
          $display("%0.3f ns: gram_ready %b, mf_ready %b, sym_valid %b", $realtime, gram_ready, mf_ready, sym_valid);
        end
        unknown++;
      end
    end
  end

  // the ring node leaves reset at the third ring edge after its pin rises, and its outputs are sampled from there
  int ring_edges_out = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_edges_out++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges_out >= 3 && functional) begin
      ring_samples++;
      if ($isunknown({ring_strobe_out, ring_data_out})) begin
        if (unknown < SHOWN) begin
          $display("%0.3f ns: ring_strobe_out %b, ring_data_out %b", $realtime, ring_strobe_out, ring_data_out);
        end
        unknown++;
      end
    end
  end

  int shift_unknown;

  initial begin
    unknown = 0;
    shift_unknown = 0;
    core_samples = 0;
    ring_samples = 0;
    wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (FUNCTION_CYCLES) @(posedge core_clk);

    // scan shift at 100 MHz on both clocks, zeros into every chain
    @(negedge core_clk);
    functional = 1'b0;
    scan_en = 1'b1;
    core_high = 5.0;
    core_low = 5.0;
    repeat (SHIFT_CYCLES) @(posedge core_clk);
    repeat (SHIFT_CHECKED) begin
      @(negedge core_clk);
      if ($isunknown(scan_out)) begin
        if (shift_unknown < SHOWN) begin
          $display("%0.3f ns: scan_out %b", $realtime, scan_out);
        end
        shift_unknown++;
      end
    end

    if (unknown == 0 && shift_unknown == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("four-state: PASS, control outputs known in %0d core and %0d ring samples after reset, scan_out known after %0d shifts",
               core_samples, ring_samples, SHIFT_CYCLES);
    end else begin
      $display("four-state: FAIL, %0d unknown control samples of %0d, %0d unknown scan_out samples of %0d",
               unknown, core_samples + ring_samples, shift_unknown, SHIFT_CHECKED);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
