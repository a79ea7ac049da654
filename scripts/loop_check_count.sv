module loop_check_count (
  input logic        clk,
  input logic        reset_n,
  input logic        read_valid,
  input logic [2:0]  read_pair,
  input logic [1:0]  read_iteration,
  input logic        write_valid,
  input logic        drain_read,
  input logic [15:0] res_valid
);

  // how often each assertion of the loop check had its condition met
  int subcarriers = 0;
  int writes = 0;
  int second_reads = 0;
  int third_reads = 0;
  int drains = 0;
  int results = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      if (write_valid) begin
        writes++;
      end
      if (read_valid && read_iteration == 2'd2) begin
        second_reads++;
      end
      if (read_valid && read_iteration == 2'd3) begin
        third_reads++;
      end
      if (read_valid && read_iteration == 2'd3 && read_pair == 3'd7) begin
        subcarriers++;
      end
      if (drain_read) begin
        drains++;
      end
      if (res_valid != '0) begin
        results++;
      end
    end
  end

  final begin
    $display("LOOP CHECK subcarriers=%0d writes=%0d second_reads=%0d third_reads=%0d drains=%0d results=%0d",
             subcarriers, writes, second_reads, third_reads, drains, results);
  end

endmodule

bind det_loop_check loop_check_count u_count (.*);
