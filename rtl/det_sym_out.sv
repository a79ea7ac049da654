module det_sym_out #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [2:0]  push_beat,
  input  logic [11:0] push_tag,
  output logic        taken,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [63:0] sym_data,
  output logic [2:0]  sym_beat,
  output logic [11:0] sym_tag
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // output queue, head in entry 0
  logic [78:0]           entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] tail;

  // sym_ready may steer only the stage below, so the queue learns of a load one cycle late
  // and offers its second entry in that cycle
  logic        stage_loaded;
  logic [78:0] candidate;
  logic        candidate_valid;

  assign taken = stage_loaded && sym_valid;
  assign candidate = taken ? entry[1] : entry[0];
  assign candidate_valid = count > COUNT_BITS'(taken);
  assign tail = count - COUNT_BITS'(taken);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && tail == COUNT_BITS'(i)) begin
        entry[i] <= {push_tag, push_beat, push_data};
      end else if (taken && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= tail + COUNT_BITS'(push_valid);
    end
  end

  // output stage
  logic load;

  assign load = !sym_valid || sym_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_valid <= 1'b0;
      stage_loaded <= 1'b0;
    end else begin
      stage_loaded <= load;
      if (load) begin
        sym_valid <= candidate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {sym_tag, sym_beat, sym_data} <= candidate;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !(count == COUNT_BITS'(DEPTH) && push_valid && !taken));

endmodule
