module det_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_early_n,
  input  logic             reset_pin_n,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  input  logic             accepting,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // port registers
  logic             offered;
  logic             ready_seen;
  logic [WIDTH-1:0] captured;
  logic             captured_valid;

  always_ff @(posedge clk) begin
    offered <= port_valid;
    captured <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= port_ready;
    end
  end

  assign captured_valid = offered && ready_seen;

  // a captured beat is written even when it is taken at once, which keeps pop off the entry enables
  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             taken;
  logic             stored;

  assign head_valid = count != 2'd0 || captured_valid;
  assign head_data = count != 2'd0 ? entry[read_pointer] : captured;
  assign taken = pop && head_valid;
  assign stored = captured_valid && !(count == 2'd0 && taken);
  assign count_next = count + 2'(captured_valid) - 2'(taken);

  always_ff @(posedge clk) begin
    if (captured_valid) begin
      entry[write_pointer] <= captured;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ stored;
      read_pointer <= read_pointer ^ (taken && count != 2'd0);
    end
  end

  // ready leaves room for the beat that can arrive in the cycle in which it falls
  // ready also falls on reset_early_n, the reset one edge ahead, so that it is low from the edge at which the logic
  // enters reset and no beat is taken while the logic is in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_early_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= accepting && (count_next == 2'd0 || (count_next == 2'd1 && !port_ready));
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !(count == 2'd2 && captured_valid && !taken));

endmodule
