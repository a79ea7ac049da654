module det_tile
  import det_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [3:0]                    tile_index,
  input  logic [2*ENTRY_BITS-1:0]       row_data,
  input  logic                          bcast_valid,
  input  logic [2:0]                    bcast_pair,
  input  logic [2*ENTRY_BITS-1:0]       bcast_x1,
  input  logic [ENTRY_BITS-1:0]         bcast_y,
  input  logic [ENTRY_BITS-1:0]         bcast_x2,
  input  logic [WEIGHT_BITS-1:0]        bcast_wa,
  input  logic [WEIGHT_BITS-1:0]        bcast_wb,
  input  logic [WEIGHT_BITS-1:0]        bcast_wc,
  output logic [ENTRY_BITS-1:0]         res_data,
  output logic                          res_valid,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // pin registers
  logic reset_n;
  logic [3:0] index;
  logic in_valid;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    index <= tile_index;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bcast_valid;
    end
  end

  logic in_clk;
  logic [2:0] in_pair;
  logic [2*ENTRY_BITS-1:0] in_row;
  logic [2*ENTRY_BITS-1:0] in_x1;
  logic [ENTRY_BITS-1:0] in_y;
  logic [ENTRY_BITS-1:0] in_x2;
  logic [WEIGHT_BITS-1:0] in_wa;
  logic [WEIGHT_BITS-1:0] in_wb;
  logic [WEIGHT_BITS-1:0] in_wc;

  det_clock_gate u_in_gate (
    .clk       (core_clk),
    .enable    (bcast_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_pair <= bcast_pair;
    in_row <= row_data;
    in_x1 <= bcast_x1;
    in_y <= bcast_y;
    in_x2 <= bcast_x2;
    in_wa <= bcast_wa;
    in_wb <= bcast_wb;
    in_wc <= bcast_wc;
  end

  // pair position
  logic pair_first;
  logic pair_last;

  assign pair_first = in_pair == 3'd0;
  assign pair_last = in_pair == 3'(PAIRS - 1);

  // multiply-accumulate lanes
  logic [MACS_PER_TILE-1:0] lane_last;
  logic [MACS_PER_TILE-1:0][ACC_BITS-1:0] acc_real;
  logic [MACS_PER_TILE-1:0][ACC_BITS-1:0] acc_imag;

  for (genvar lane = 0; lane < MACS_PER_TILE; lane++) begin : mac_lane
    logic diagonal;

    assign diagonal = int'(in_pair) * MACS_PER_TILE + lane == int'(index);

    det_cmac u_cmac (
      .clk             (core_clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .in_valid        (in_valid),
      .in_first        (pair_first),
      .in_last         (pair_last),
      .in_diagonal     (diagonal),
      .a_entry         (in_row[lane*ENTRY_BITS +: ENTRY_BITS]),
      .x_entry         (in_x1[lane*ENTRY_BITS +: ENTRY_BITS]),
      .last_accumulate (lane_last[lane]),
      .acc_real        (acc_real[lane]),
      .acc_imag        (acc_imag[lane])
    );
  end

  // own column: d_k and x_k(i-1) sit in entry k mod 2 of pair k/2
  logic operand_load;
  logic slot_end;
  logic [WEIGHT_BITS-1:0] own_d;
  logic [ENTRY_BITS-1:0] own_x1;

  assign operand_load = in_valid && in_pair == index[3:1];
  assign slot_end = in_valid && pair_last;
  assign own_d = index[0] ? in_row[ENTRY_BITS +: WEIGHT_BITS] : in_row[WEIGHT_BITS-1:0];
  assign own_x1 = index[0] ? in_x1[2*ENTRY_BITS-1:ENTRY_BITS] : in_x1[ENTRY_BITS-1:0];

  // recurrence
  logic x_valid;
  logic signed [15:0] x_real;
  logic signed [15:0] x_imag;

  det_recur u_recur (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .operand_load    (operand_load),
    .slot_end        (slot_end),
    .d_in            (own_d),
    .y_in            (in_y),
    .x1_in           (own_x1),
    .x2_in           (in_x2),
    .wa_in           (in_wa),
    .wb_in           (in_wb),
    .wc_in           (in_wc),
    .last_accumulate (&lane_last),
    .acc_real        (acc_real),
    .acc_imag        (acc_imag),
    .x_valid         (x_valid),
    .x_real          (x_real),
    .x_imag          (x_imag)
  );

  // output register
  logic out_clk;

  det_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (x_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= x_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    res_data <= {x_imag, x_real};
  end

endmodule
