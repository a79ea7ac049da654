module det_iter_store (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              reset_pin_n,
  input  logic              scan_en,

  input  logic              read_valid,
  input  logic [3:0]        read_slot,
  input  logic [2:0]        read_pair,
  input  logic              read_a,
  input  logic              read_b,

  input  logic              mf_write_valid,
  input  logic [6:0]        mf_write_address,
  input  logic [63:0]       mf_write_data,

  input  logic              write_next_valid,
  input  logic [3:0]        write_next_slot,
  input  logic [2:0]        write_next_word,
  input  logic [1:0]        write_next_iteration,
  input  logic [15:0]       res_valid,
  input  logic [15:0][31:0] res_data,

  input  logic              drain_read,
  input  logic [11:0]       drain_tag,
  input  logic              b_port_enable,
  input  logic [6:0]        b_port_address,

  output logic [63:0]       west_mf_data,
  output logic [63:0]       west_a_data,
  output logic [63:0]       west_b_data,
  output logic [63:0]       east_mf_data,
  output logic [63:0]       east_a_data,
  output logic [63:0]       east_b_data,

  output logic              push_valid,
  output logic [63:0]       push_data,
  output logic [2:0]        push_beat,
  output logic [11:0]       push_tag
);

  // return register, each tile's entry loaded by its own result valid
  logic [31:0] returned [16];

  for (genvar k = 0; k < 16; k++) begin : g_return
    logic        return_clk;
    logic [31:0] entry;

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (res_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk) begin
      entry <= res_data[k];
    end

    assign returned[k] = entry;
  end

  // write queue to both copies
  logic        write_to_a;
  logic        write_to_b;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_to_a <= 1'b0;
      write_to_b <= 1'b0;
    end else begin
      write_to_a <= write_next_valid && write_next_iteration == 2'd1;
      write_to_b <= write_next_valid && write_next_iteration != 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_next_slot, write_next_word};
    write_data <= {returned[{write_next_word, 1'b1}], returned[{write_next_word, 1'b0}]};
  end

  // read pins
  logic [6:0] read_address;

  assign read_address = {read_slot, read_pair};

  det_rf_128x64 u_west_mf (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (west_mf_data),
    .write_enable  (mf_write_valid),
    .write_address (mf_write_address),
    .write_data    (mf_write_data)
  );

  det_rf_128x64 u_west_a (
    .clk           (clk),
    .read_enable   (read_a),
    .read_address  (read_address),
    .read_data     (west_a_data),
    .write_enable  (write_to_a),
    .write_address (write_address),
    .write_data    (write_data)
  );

  det_rf_128x64 u_west_b (
    .clk           (clk),
    .read_enable   (read_b),
    .read_address  (read_address),
    .read_data     (west_b_data),
    .write_enable  (write_to_b),
    .write_address (write_address),
    .write_data    (write_data)
  );

  det_rf_128x64 u_east_mf (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (east_mf_data),
    .write_enable  (mf_write_valid),
    .write_address (mf_write_address),
    .write_data    (mf_write_data)
  );

  det_rf_128x64 u_east_a (
    .clk           (clk),
    .read_enable   (read_a),
    .read_address  (read_address),
    .read_data     (east_a_data),
    .write_enable  (write_to_a),
    .write_address (write_address),
    .write_data    (write_data)
  );

  det_rf_128x64 u_east_b (
    .clk           (clk),
    .read_enable   (b_port_enable),
    .read_address  (b_port_address),
    .read_data     (east_b_data),
    .write_enable  (write_to_b),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // drain pipeline to the output queue
  logic        drain_valid;
  logic [2:0]  drain_beat;
  logic [11:0] drain_tag_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      drain_valid <= drain_read;
      push_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_beat <= b_port_address[2:0];
    drain_tag_held <= drain_tag;
    push_beat <= drain_beat;
    push_tag <= drain_tag_held;
    push_data <= east_b_data;
  end

  port_shared: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !(read_b && drain_read));

endmodule
