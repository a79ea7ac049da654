module det_loop_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,

  input  logic        read_valid,
  input  logic [3:0]  read_slot,
  input  logic [2:0]  read_pair,
  input  logic [1:0]  read_iteration,

  input  logic        write_next_valid,
  input  logic [3:0]  write_next_slot,
  input  logic [2:0]  write_next_word,
  input  logic [1:0]  write_next_iteration,

  input  logic        drain_read,
  input  logic [6:0]  drain_address,

  input  logic [15:0] res_valid
);

  // nothing here reaches an output, so synthesis removes it
  logic [7:0]  now;
  logic        write_valid;
  logic [3:0]  write_slot;
  logic [2:0]  write_word;
  logic [1:0]  write_iteration;
  logic [13:0] result_due;
  logic [7:0]  visit_start [16];
  logic [1:0]  visit_iteration [16];
  logic [1:0]  written [16][8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now <= 8'd0;
      write_valid <= 1'b0;
      result_due <= '0;
    end else begin
      now <= now + 8'd1;
      write_valid <= write_next_valid;
      result_due <= {result_due[12:0], read_valid && read_pair == 3'd7};
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= write_next_slot;
    write_word <= write_next_word;
    write_iteration <= write_next_iteration;
  end

  // last iteration written to each word, cleared when iteration 1 reads the word
  always_ff @(posedge clk) begin
    if (read_valid && read_pair == 3'd0) begin
      visit_start[read_slot] <= now;
      visit_iteration[read_slot] <= read_iteration;
    end
    if (read_valid && read_iteration == 2'd1) begin
      written[read_slot][read_pair] <= 2'd0;
    end
    if (write_valid) begin
      written[write_slot][write_word] <= write_iteration;
    end
  end

  // every iterate word is written by its own visit at or before cycle 31 of that visit
  write_in_time: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1)
    write_valid |-> visit_iteration[write_slot] == write_iteration && 8'(now - visit_start[write_slot]) <= 8'd31);

  // x(i-1) and x(i-2) come from the iterations that they stand for
  previous_from_first: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1)
    read_valid && read_iteration == 2'd2 |-> written[read_slot][read_pair] == 2'd1);

  previous_from_second: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1)
    read_valid && read_iteration == 2'd3 |-> written[read_slot][read_pair] == 2'd2);

  drain_from_third: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1)
    drain_read |-> written[drain_address[6:3]][drain_address[2:0]] == 2'd3);

  // every tile returns its result 14 cycles after the read of pair 7
  result_in_step: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1)
    res_valid == {16{result_due[13]}});

endmodule
