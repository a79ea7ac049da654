module det_sym_out #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_early_n,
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

  // ready register at the pin
  logic ready_seen;

  always_ff @(posedge clk) begin
    ready_seen <= sym_ready;
  end

  // output queue, head in entry 0
  logic [78:0]      entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] target;

  // held beat
  logic [78:0] held;
  logic        held_valid;
  logic        offered;
  logic        advance;

  // the port shows the held beat until ready_seen reports it accepted, then the head of the queue
  // a beat that the port did not show in the cycle before is held and also kept at the head, so both inputs of the
  // multiplexer agree whatever ready_seen says
  assign sym_valid = ready_seen ? occupied[0] : held_valid;
  assign {sym_tag, sym_beat, sym_data} = ready_seen ? entry[0] : held;

  assign advance = ready_seen || !offered;
  assign taken = advance && occupied[0];
  assign remaining = taken ? occupied >> 1 : occupied;
  assign target = {DEPTH{push_valid}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (target[i]) begin
        entry[i] <= {push_tag, push_beat, push_data};
      end else if (taken && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  // the queue's valid bits and the held beat's also clear on reset_early_n, the reset one edge ahead, so that
  // sym_valid is low from the edge at which the logic enters reset
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_early_n) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | target;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held <= occupied[0] ? entry[0] : {push_tag, push_beat, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_early_n) begin
      held_valid <= 1'b0;
      offered <= 1'b0;
    end else if (advance) begin
      held_valid <= occupied[0] || push_valid;
      offered <= occupied[0];
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !(occupied[DEPTH-1] && push_valid && !taken));
  queue_packed: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) (occupied & ~{occupied[DEPTH-2:0], 1'b1}) == '0);
  copy_of_head: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !offered |-> held_valid == occupied[0] && (!held_valid || held == entry[0]));
  held_until_taken: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) sym_valid |=> ready_seen || (sym_valid && $stable({sym_tag, sym_beat, sym_data})));

endmodule
