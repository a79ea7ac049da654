module det_recur
  import det_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,
  input  logic                                         operand_load,
  input  logic                                         slot_end,
  input  logic [WEIGHT_BITS-1:0]                       d_in,
  input  logic [ENTRY_BITS-1:0]                        y_in,
  input  logic [ENTRY_BITS-1:0]                        x1_in,
  input  logic [ENTRY_BITS-1:0]                        x2_in,
  input  logic [WEIGHT_BITS-1:0]                       wa_in,
  input  logic [WEIGHT_BITS-1:0]                       wb_in,
  input  logic [WEIGHT_BITS-1:0]                       wc_in,
  input  logic                                         last_accumulate,
  input  logic [MACS_PER_TILE-1:0][ACC_BITS-1:0]       acc_real,
  input  logic [MACS_PER_TILE-1:0][ACC_BITS-1:0]       acc_imag,
  output logic                                         x_valid,
  output logic signed [15:0]                           x_real,
  output logic signed [15:0]                           x_imag
);

  // operand banks
  logic fill_bank;
  logic use_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_bank <= 1'b0;
      use_bank <= 1'b0;
    end else begin
      if (slot_end) begin
        fill_bank <= ~fill_bank;
      end
      // fill_bank has already moved on to the next slot by its last accumulate
      if (last_accumulate) begin
        use_bank <= ~fill_bank;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : operand_bank
    logic bank_clk;
    logic [WEIGHT_BITS-1:0] d;
    logic [ENTRY_BITS-1:0] y;
    logic [ENTRY_BITS-1:0] x1;
    logic [ENTRY_BITS-1:0] x2;
    logic [WEIGHT_BITS-1:0] wa;
    logic [WEIGHT_BITS-1:0] wb;
    logic [WEIGHT_BITS-1:0] wc;

    det_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (operand_load && fill_bank == 1'(bank)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      d <= d_in;
      y <= y_in;
      x1 <= x1_in;
      x2 <= x2_in;
      wa <= wa_in;
      wb <= wb_in;
      wc <= wc_in;
    end
  end

  logic [WEIGHT_BITS-1:0] d;
  logic [ENTRY_BITS-1:0] y;
  logic [ENTRY_BITS-1:0] x1;
  logic [ENTRY_BITS-1:0] x2;
  logic [WEIGHT_BITS-1:0] wa;
  logic [WEIGHT_BITS-1:0] wb;
  logic [WEIGHT_BITS-1:0] wc;

  assign d = use_bank ? operand_bank[1].d : operand_bank[0].d;
  assign y = use_bank ? operand_bank[1].y : operand_bank[0].y;
  assign x1 = use_bank ? operand_bank[1].x1 : operand_bank[0].x1;
  assign x2 = use_bank ? operand_bank[1].x2 : operand_bank[0].x2;
  assign wa = use_bank ? operand_bank[1].wa : operand_bank[0].wa;
  assign wb = use_bank ? operand_bank[1].wb : operand_bank[0].wb;
  assign wc = use_bank ? operand_bank[1].wc : operand_bank[0].wc;

  // valid chain
  logic sums_valid;
  logic residual_valid;
  logic jacobi_valid;
  logic z_valid;
  logic blend_valid;
  logic terms_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sums_valid <= 1'b0;
      residual_valid <= 1'b0;
      jacobi_valid <= 1'b0;
      z_valid <= 1'b0;
      blend_valid <= 1'b0;
      terms_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      sums_valid <= last_accumulate;
      residual_valid <= sums_valid;
      jacobi_valid <= residual_valid;
      z_valid <= jacobi_valid;
      blend_valid <= z_valid;
      terms_valid <= blend_valid;
      x_valid <= terms_valid;
    end
  end

  // residual
  logic residual_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_BITS-1:0] residual_sum_real;
  logic signed [ACC_BITS-1:0] residual_sum_imag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0] residual_real;
  logic signed [23:0] residual_imag;

  always_comb begin
    residual_sum_real = (ACC_BITS'($signed(y[15:0])) <<< 14) + (ACC_BITS'(1) <<< 13);
    residual_sum_imag = (ACC_BITS'($signed(y[31:16])) <<< 14) + (ACC_BITS'(1) <<< 13);
    for (int lane = 0; lane < MACS_PER_TILE; lane++) begin
      residual_sum_real = residual_sum_real - acc_real[lane];
      residual_sum_imag = residual_sum_imag - acc_imag[lane];
    end
  end

  det_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (sums_valid),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  function automatic logic signed [23:0] clamp_r(logic signed [25:0] value);
    if (value[25:23] == {3{value[25]}}) begin
      return value[23:0];
    end
    return value[25] ? 24'sh800000 : 24'sh7fffff;
  endfunction

  always_ff @(posedge residual_clk) begin
    residual_real <= clamp_r(residual_sum_real[39:14]);
    residual_imag <= clamp_r(residual_sum_imag[39:14]);
  end

  // jacobi step: d times each half of r
  // bits 11:0 of d times the low half cannot carry into the rounded sum, so they are not kept
  logic jacobi_clk;
  logic [29:12] dr_real_low;
  logic [29:12] dr_imag_low;
  logic signed [29:0] dr_real_high;
  logic signed [29:0] dr_imag_high;
  logic signed [18:0] d_signed;

  assign d_signed = {1'b0, d};

  det_clock_gate u_jacobi_gate (
    .clk       (clk),
    .enable    (residual_valid),
    .scan_en   (scan_en),
    .gated_clk (jacobi_clk)
  );

  always_ff @(posedge jacobi_clk) begin
    dr_real_low <= 18'((30'(d) * 30'(residual_real[11:0])) >> 12);
    dr_imag_low <= 18'((30'(d) * 30'(residual_imag[11:0])) >> 12);
    dr_real_high <= d_signed * $signed(residual_real[23:12]);
    dr_imag_high <= d_signed * $signed(residual_imag[23:12]);
  end

  // jacobi step: sum, round, clamp to 18 bits
  logic z_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [41:0] jacobi_sum_real;
  logic signed [41:0] jacobi_sum_imag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] z_real;
  logic signed [17:0] z_imag;

  function automatic logic signed [17:0] clamp_z(logic signed [27:0] value);
    if (value[27:17] == {11{value[27]}}) begin
      return value[17:0];
    end
    return value[27] ? 18'sh20000 : 18'sh1ffff;
  endfunction

  assign jacobi_sum_real = ((42'(dr_real_high) + 42'(dr_real_low)) <<< 12) + (42'(1) <<< 13);
  assign jacobi_sum_imag = ((42'(dr_imag_high) + 42'(dr_imag_low)) <<< 12) + (42'(1) <<< 13);

  det_clock_gate u_z_gate (
    .clk       (clk),
    .enable    (jacobi_valid),
    .scan_en   (scan_en),
    .gated_clk (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_real <= clamp_z(jacobi_sum_real[41:14]);
    z_imag <= clamp_z(jacobi_sum_imag[41:14]);
  end

  // blend: weights times each half of z, x(i-1) and x(i-2)
  logic blend_clk;
  logic signed [15:0] x1_real;
  logic signed [15:0] x1_imag;
  logic signed [15:0] x2_real;
  logic signed [15:0] x2_imag;
  logic signed [18:0] wa_signed;
  logic signed [18:0] wb_signed;
  logic signed [18:0] wc_signed;
  logic [26:1] wa_z_real_low;
  logic [26:1] wa_z_imag_low;
  logic signed [26:0] wa_z_real_high;
  logic signed [26:0] wa_z_imag_high;
  logic [25:0] wb_x1_real_low;
  logic [25:0] wb_x1_imag_low;
  logic signed [25:0] wb_x1_real_high;
  logic signed [25:0] wb_x1_imag_high;
  logic [25:0] wc_x2_real_low;
  logic [25:0] wc_x2_imag_low;
  logic signed [25:0] wc_x2_real_high;
  logic signed [25:0] wc_x2_imag_high;

  assign x1_real = x1[15:0];
  assign x1_imag = x1[31:16];
  assign x2_real = x2[15:0];
  assign x2_imag = x2[31:16];
  assign wa_signed = {1'b0, wa};
  assign wb_signed = {1'b0, wb};
  assign wc_signed = {1'b0, wc};

  det_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (z_valid),
    .scan_en   (scan_en),
    .gated_clk (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    wa_z_real_low <= 26'((27'(wa) * 27'(z_real[8:0])) >> 1);
    wa_z_imag_low <= 26'((27'(wa) * 27'(z_imag[8:0])) >> 1);
    wa_z_real_high <= wa_signed * $signed(z_real[17:9]);
    wa_z_imag_high <= wa_signed * $signed(z_imag[17:9]);
    wb_x1_real_low <= wb * x1_real[7:0];
    wb_x1_imag_low <= wb * x1_imag[7:0];
    wb_x1_real_high <= wb_signed * $signed(x1_real[15:8]);
    wb_x1_imag_high <= wb_signed * $signed(x1_imag[15:8]);
    wc_x2_real_low <= wc * x2_real[7:0];
    wc_x2_imag_low <= wc * x2_imag[7:0];
    wc_x2_real_high <= wc_signed * $signed(x2_real[15:8]);
    wc_x2_imag_high <= wc_signed * $signed(x2_imag[15:8]);
  end

  // blend: wa z and the difference of the two history terms
  // bit 0 of wa z lies below every other term and the rounding bit, so it is not kept
  logic terms_clk;
  logic signed [35:1] wa_z_real;
  logic signed [35:1] wa_z_imag;
  logic signed [34:0] history_real;
  logic signed [34:0] history_imag;

  det_clock_gate u_terms_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .scan_en   (scan_en),
    .gated_clk (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    wa_z_real <= (35'(wa_z_real_high) <<< 8) + 35'(wa_z_real_low);
    wa_z_imag <= (35'(wa_z_imag_high) <<< 8) + 35'(wa_z_imag_low);
    history_real <= ((35'(wb_x1_real_high) - 35'(wc_x2_real_high)) <<< 8) + 35'(wb_x1_real_low) - 35'(wc_x2_real_low);
    history_imag <= ((35'(wb_x1_imag_high) - 35'(wc_x2_imag_high)) <<< 8) + 35'(wb_x1_imag_low) - 35'(wc_x2_imag_low);
  end

  // blend: sum, round, clamp to 16 bits
  logic x_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_BITS-1:0] blend_sum_real;
  logic signed [ACC_BITS-1:0] blend_sum_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [15:0] clamp_x(logic signed [22:0] value);
    if (value[22:15] == {8{value[22]}}) begin
      return value[15:0];
    end
    return value[22] ? 16'sh8000 : 16'sh7fff;
  endfunction

  assign blend_sum_real = ((ACC_BITS'(wa_z_real) + ACC_BITS'(history_real)) <<< 1) + (ACC_BITS'(1) <<< 16);
  assign blend_sum_imag = ((ACC_BITS'(wa_z_imag) + ACC_BITS'(history_imag)) <<< 1) + (ACC_BITS'(1) <<< 16);

  det_clock_gate u_x_gate (
    .clk       (clk),
    .enable    (terms_valid),
    .scan_en   (scan_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_real <= clamp_x(blend_sum_real[39:17]);
    x_imag <= clamp_x(blend_sum_imag[39:17]);
  end

endmodule
