module det_cmac
  import det_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic                       in_diagonal,
  input  logic [ENTRY_BITS-1:0]      a_entry,
  input  logic [ENTRY_BITS-1:0]      x_entry,
  output logic                       last_accumulate,
  output logic signed [ACC_BITS-1:0] acc_real,
  output logic signed [ACC_BITS-1:0] acc_imag
);

  logic signed [15:0] ar;
  logic signed [15:0] ai;
  logic signed [15:0] xr;
  logic signed [15:0] xi;

  assign ar = a_entry[15:0];
  assign ai = a_entry[31:16];
  assign xr = x_entry[15:0];
  assign xi = x_entry[31:16];

  // x split into a signed high byte and an unsigned low byte
  logic signed [8:0] xr_low;
  logic signed [8:0] xi_low;
  logic signed [7:0] xr_high;
  logic signed [7:0] xi_high;

  assign xr_low = {1'b0, xr[7:0]};
  assign xi_low = {1'b0, xi[7:0]};
  assign xr_high = xr[15:8];
  assign xi_high = xi[15:8];

  // valid chain
  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // stage 1: 16 x 8 partial products
  logic stage1_clk;
  logic stage1_first;
  logic stage1_last;
  logic stage1_diagonal;
  logic signed [23:0] ar_xr_low;
  logic signed [23:0] ar_xr_high;
  logic signed [23:0] ai_xi_low;
  logic signed [23:0] ai_xi_high;
  logic signed [23:0] ar_xi_low;
  logic signed [23:0] ar_xi_high;
  logic signed [23:0] ai_xr_low;
  logic signed [23:0] ai_xr_high;

  det_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_first <= in_first;
    stage1_last <= in_last;
    stage1_diagonal <= in_diagonal;
    ar_xr_low <= ar * xr_low;
    ar_xr_high <= ar * xr_high;
    ai_xi_low <= ai * xi_low;
    ai_xi_high <= ai * xi_high;
    ar_xi_low <= ar * xi_low;
    ar_xi_high <= ar * xi_high;
    ai_xr_low <= ai * xr_low;
    ai_xr_high <= ai * xr_high;
  end

  // stage 2: complex combine
  logic stage2_clk;
  logic stage2_first;
  logic stage2_last;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;
  logic signed [32:0] combined_real;
  logic signed [32:0] combined_imag;

  assign combined_real = ((33'(ar_xr_high) - 33'(ai_xi_high)) <<< 8) + 33'(ar_xr_low) - 33'(ai_xi_low);
  assign combined_imag = ((33'(ar_xi_high) + 33'(ai_xr_high)) <<< 8) + 33'(ar_xi_low) + 33'(ai_xr_low);

  det_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // the diagonal slot holds d_k, so its product is dropped here
  always_ff @(posedge stage2_clk) begin
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    product_real <= stage1_diagonal ? '0 : combined_real;
    product_imag <= stage1_diagonal ? '0 : combined_imag;
  end

  // accumulate
  logic accumulate_clk;

  det_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    acc_real <= (stage2_first ? '0 : acc_real) + ACC_BITS'(product_real);
    acc_imag <= (stage2_first ? '0 : acc_imag) + ACC_BITS'(product_imag);
  end

  assign last_accumulate = stage2_valid & stage2_last;

endmodule
