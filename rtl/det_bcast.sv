module det_bcast (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              read_valid,
  input  logic [2:0]        read_pair,
  input  logic [1:0]        read_iteration,
  input  logic              read_bank,
  input  logic              read_table,
  input  logic              read_b,

  input  logic [1023:0]     bank0_data,
  input  logic [1023:0]     bank1_data,
  input  logic [63:0]       west_mf_data,
  input  logic [63:0]       west_a_data,
  input  logic [63:0]       west_b_data,
  input  logic [63:0]       east_mf_data,
  input  logic [63:0]       east_a_data,
  input  logic [63:0]       east_b_data,
  input  logic [161:0]      table0_weights,
  input  logic [161:0]      table1_weights,

  output logic              bcast_valid,
  output logic [2:0]        bcast_pair,
  output logic [15:0][63:0] bcast_row,
  output logic [63:0]       west_x1,
  output logic [63:0]       west_y,
  output logic [63:0]       west_x2,
  output logic [63:0]       east_x1,
  output logic [63:0]       east_y,
  output logic [63:0]       east_x2,
  output logic [17:0]       bcast_wa,
  output logic [17:0]       bcast_wb,
  output logic [17:0]       bcast_wc
);

  // read data at the macro pins
  logic       data_valid;
  logic [2:0] data_pair;
  logic [1:0] data_iteration;
  logic       data_table;
  logic       data_bank;
  logic       data_from_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_pair <= read_pair;
    data_iteration <= read_iteration;
    data_table <= read_table;
    data_bank <= read_bank;
    data_from_b <= read_b;
  end

  // macro output registers behind the bank and role select
  logic [1023:0] gram_word;
  logic [63:0]   west_y_word;
  logic [63:0]   west_x1_word;
  logic [63:0]   west_x2_word;
  logic [63:0]   east_y_word;
  logic [63:0]   east_x1_word;
  logic [63:0]   east_x2_word;
  logic          out_valid;
  logic          out_first;
  logic [2:0]    out_pair;
  logic [1:0]    out_iteration;
  logic          out_table;
  logic          out_zero_x1;
  logic          out_zero_x2;

  always_ff @(posedge clk) begin
    gram_word <= data_bank ? bank1_data : bank0_data;
    west_y_word <= west_mf_data;
    west_x1_word <= data_from_b ? west_b_data : west_a_data;
    west_x2_word <= west_a_data;
    east_y_word <= east_mf_data;
    east_x1_word <= data_from_b ? east_b_data : east_a_data;
    east_x2_word <= east_a_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= data_valid;
      out_first <= data_valid && data_pair == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_pair <= data_pair;
    out_iteration <= data_iteration;
    out_table <= data_table;
    out_zero_x1 <= data_iteration == 2'd1;
    out_zero_x2 <= data_iteration != 2'd3;
  end

  // weights of the slot's iteration and table, held over its eight pairs
  logic [161:0] table_weights;
  logic [53:0]  iteration_weights;

  assign table_weights = out_table ? table1_weights : table0_weights;

  always_comb begin
    case (out_iteration)
      2'd1: begin
        iteration_weights = table_weights[53:0];
      end
      2'd2: begin
        iteration_weights = table_weights[107:54];
      end
      default: begin
        iteration_weights = table_weights[161:108];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (out_first) begin
      {bcast_wc, bcast_wb, bcast_wa} <= iteration_weights;
    end
  end

  // broadcast registers, with x(0) and x(-1) forced to zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_pair <= out_pair;
    bcast_row <= gram_word;
    west_y <= west_y_word;
    west_x1 <= out_zero_x1 ? 64'd0 : west_x1_word;
    west_x2 <= out_zero_x2 ? 64'd0 : west_x2_word;
    east_y <= east_y_word;
    east_x1 <= out_zero_x1 ? 64'd0 : east_x1_word;
    east_x2 <= out_zero_x2 ? 64'd0 : east_x2_word;
  end

endmodule
