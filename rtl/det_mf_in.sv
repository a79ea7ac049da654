module det_mf_in (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        reset_early_n,
  input  logic        reset_pin_n,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic [63:0] mf_data,
  input  logic [2:0]  mf_beat,
  input  logic [11:0] mf_tag,
  input  logic [2:0]  mf_block,
  input  logic        mf_release,

  input  logic        table_valid,
  input  logic        slot_free,
  input  logic [3:0]  fill_slot,
  input  logic        compute_ready,

  output logic        admit_valid,
  output logic [11:0] admit_tag,
  output logic [2:0]  admit_block,
  output logic        admit_release,

  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [63:0] write_data
);

  // port skid buffer
  logic        head_valid;
  logic [63:0] head_data;
  logic [2:0]  head_beat;
  logic        pop;

  det_skid_buffer #(
    .WIDTH (83)
  ) u_port (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_early_n (reset_early_n),
    .reset_pin_n   (reset_pin_n),
    .port_valid  (mf_valid),
    .port_ready  (mf_ready),
    .port_data   ({mf_release, mf_block, mf_tag, mf_beat, mf_data}),
    .accepting   (table_valid),
    .head_valid  (head_valid),
    .head_data   ({admit_release, admit_block, admit_tag, head_beat, head_data}),
    .pop         (pop)
  );

  // beat check
  logic [2:0] expected;
  logic       keep;
  logic       last;

  assign keep = head_beat == 3'd0 || head_beat == expected;
  assign last = head_beat == 3'd7;
  assign pop = head_valid && (!keep || (slot_free && (!last || compute_ready)));
  assign admit_valid = pop && keep && last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected <= 3'd0;
    end else if (pop) begin
      expected <= keep ? head_beat + 3'd1 : 3'd0;
    end
  end

  // write to the slot being filled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop && keep;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {fill_slot, head_beat};
    write_data <= head_data;
  end

endmodule
