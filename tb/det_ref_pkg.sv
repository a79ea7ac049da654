`timescale 1ns/1ps

package det_ref_pkg;

  // loop bounds are variables so that the simulator compiles the loops instead of unrolling them
  int rows = 16;
  int iterations = 3;

  // case sets of tests/cases
  localparam int GRAM_MAIN = 0;
  localparam int GRAM_ALT = 1;
  localparam int GRAM_FULL = 2;
  localparam int SET_WORKLOAD = 0;
  localparam int SET_SATURATION = 1;
  localparam int SET_LOWRATE = 2;
  localparam int SET_SECOND = 3;
  localparam int TABLE_MAIN = 0;
  localparam int TABLE_ALT = 1;
  localparam int TABLE_MAX = 2;

  // sym_ready patterns of the bench
  localparam int READY_ALWAYS = 0;
  localparam int READY_PERIODIC = 1;
  localparam int READY_RANDOM = 2;

  // one Gram block as 64 port beats, index {pair, beat}
  typedef logic [64*128-1:0] block_t;

  // eight 64-bit column-pair beats of y or x
  typedef logic [8*64-1:0] vector_t;

  // nine 18-bit weights, w0 in the low bits
  typedef logic [9*18-1:0] table_t;

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint upper;
    longint lower;
    upper = (longint'(1) <<< (bits - 1)) - 1;
    lower = -(longint'(1) <<< (bits - 1));
    if (value > upper) begin
      return upper;
    end
    if (value < lower) begin
      return lower;
    end
    return value;
  endfunction

  function automatic longint signed16(logic [15:0] bits);
    return longint'($signed(bits));
  endfunction

  function automatic longint unsigned18(logic [17:0] bits);
    longint value;
    value = 0;
    value[17:0] = bits;
    return value;
  endfunction

  function automatic logic [31:0] gram_entry(block_t block, int row, int column);
    int index;
    index = ((column / 2) * 8 + row / 2) * 128 + (row % 2) * 64 + (column % 2) * 32;
    return block[index +: 32];
  endfunction

  function automatic logic [31:0] vector_entry(vector_t vector, int row);
    return vector[row * 32 +: 32];
  endfunction

  function automatic longint weight(table_t weights, int iteration, int role);
    return unsigned18(weights[(3 * (iteration - 1) + role) * 18 +: 18]);
  endfunction

  // the weights of iterations 1 to split from one table and the rest from another
  function automatic table_t splice(table_t early, table_t late, int split);
    table_t weights;
    weights = late;
    for (int bit_index = 0; bit_index < 54 * split; bit_index++) begin
      weights[bit_index] = early[bit_index];
    end
    return weights;
  endfunction

  // x(3) of one vector, in the layout of the symbol port
  function automatic vector_t detect(block_t block, vector_t y, table_t weights);
    longint x_re [4][16];
    longint x_im [4][16];
    vector_t result;

    for (int k = 0; k < rows; k++) begin
      x_re[0][k] = 0;
      x_im[0][k] = 0;
    end

    for (int iteration = 1; iteration <= iterations; iteration++) begin
      for (int k = 0; k < rows; k++) begin
        longint acc_re;
        longint acc_im;
        longint y_re;
        longint y_im;
        longint r_re;
        longint r_im;
        longint d;
        longint z_re;
        longint z_im;
        longint prior_re;
        longint prior_im;
        longint older_re;
        longint older_im;
        longint sum_re;
        longint sum_im;
        logic [31:0] entry;

        // off-diagonal products of x(i-1)
        acc_re = 0;
        acc_im = 0;
        for (int j = 0; j < rows; j++) begin
          if (j != k) begin
            entry = gram_entry(block, k, j);
            acc_re += signed16(entry[15:0]) * x_re[iteration - 1][j] - signed16(entry[31:16]) * x_im[iteration - 1][j];
            acc_im += signed16(entry[15:0]) * x_im[iteration - 1][j] + signed16(entry[31:16]) * x_re[iteration - 1][j];
          end
        end

        entry = vector_entry(y, k);
        y_re = signed16(entry[15:0]);
        y_im = signed16(entry[31:16]);
        r_re = saturate(round_shift((y_re <<< 14) - acc_re, 14), 24);
        r_im = saturate(round_shift((y_im <<< 14) - acc_im, 14), 24);

        entry = gram_entry(block, k, k);
        d = unsigned18(entry[17:0]);
        z_re = saturate(round_shift(d * r_re, 14), 18);
        z_im = saturate(round_shift(d * r_im, 14), 18);

        prior_re = x_re[iteration - 1][k];
        prior_im = x_im[iteration - 1][k];
        older_re = (iteration == 3) ? x_re[1][k] : 0;
        older_im = (iteration == 3) ? x_im[1][k] : 0;
        sum_re = weight(weights, iteration, 0) * z_re
               + ((weight(weights, iteration, 1) * prior_re) <<< 1)
               - ((weight(weights, iteration, 2) * older_re) <<< 1);
        sum_im = weight(weights, iteration, 0) * z_im
               + ((weight(weights, iteration, 1) * prior_im) <<< 1)
               - ((weight(weights, iteration, 2) * older_im) <<< 1);
        x_re[iteration][k] = saturate(round_shift(sum_re, 17), 16);
        x_im[iteration][k] = saturate(round_shift(sum_im, 17), 16);
      end
    end

    for (int k = 0; k < rows; k++) begin
      result[k * 32 +: 16] = x_re[3][k][15:0];
      result[k * 32 + 16 +: 16] = x_im[3][k][15:0];
    end
    return result;
  endfunction

endpackage
