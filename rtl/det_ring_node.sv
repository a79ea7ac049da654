module det_ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         ring_strobe_in,
  input  logic [7:0]   ring_data_in,
  output logic         ring_strobe_out,
  output logic [7:0]   ring_data_out,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         ring_reset_pin_n,
  input  logic         core_reset_pin_n,
  output logic         table_valid,
  output logic         table_select,
  output logic [161:0] table0_weights,
  output logic [161:0] table1_weights,
  input  logic         table_old_busy
);

  localparam int WEIGHTS = 9;
  localparam int WEIGHT_BITS = det_pkg::WEIGHT_BITS;
  localparam int IDLE_LIMIT = 24;
  localparam logic [6:0] CONTROL_ADDRESS = 7'h20;
  localparam logic [6:0] STATUS_ADDRESS = 7'h21;
  localparam logic [6:0] ID_ADDRESS = 7'h22;
  localparam logic [7:0] ID_VALUE = 8'h46;
  localparam int SETTLE_CYCLES = 63;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_CAPTURE,
    FETCH_RELEASE
  } fetch_state_t;

  logic         strobe_sync;
  logic         strobe_last;
  logic [7:0]   ring_byte;
  logic         byte_taken;
  logic [4:0]   idle_count;
  logic         frame_timed_out;
  logic [1:0]   next_index;
  logic [1:0]   byte_index;
  logic         frame_for_node;
  logic         frame_write;
  logic [6:0]   frame_address;
  logic         register_write;
  logic         commit;
  logic [7:0]   read_byte;
  logic [7:0]   outgoing_byte;
  logic         core_pin_seen_n;
  logic [1:0]   block_reset_seen;
  logic         block_reset;

  logic [161:0] weights;
  logic         node_table_valid;
  logic         commit_pending;

  logic         request_seen;
  logic         answer_start;
  logic         answer_loaded;
  logic         fetch_ack;
  logic [161:0] snapshot_weights;
  logic         snapshot_valid;

  fetch_state_t fetch_state;
  logic         fetch_req;
  logic         fetch_wanted;
  logic         ack_seen;
  logic         pending_seen;
  logic         fetch_start;
  logic         copy_valid;
  logic         table_write;
  logic         ring_pin_seen_n;
  logic [5:0]   settle_count;
  logic         ring_settled;

  // strobe detection
  det_sync u_strobe_sync (
    .clk      (ring_clk),
    .async_in (ring_strobe_in),
    .sync_out (strobe_sync)
  );

  // the byte is sampled every cycle, so it has been stable for a cycle by the time the synchronized strobe shows its change
  always_ff @(posedge ring_clk) begin
    strobe_last <= strobe_sync;
    ring_byte <= ring_data_in;
  end

  assign byte_taken = ring_reset_n && (strobe_sync != strobe_last);

  // frame position
  assign frame_timed_out = idle_count == 5'(IDLE_LIMIT);
  assign byte_index = frame_timed_out ? 2'd0 : next_index;

  // a reset leaves the frame timed out, so the next byte starts a frame
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      idle_count <= 5'(IDLE_LIMIT);
    end else if (byte_taken) begin
      idle_count <= '0;
    end else if (!frame_timed_out) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_taken) begin
      next_index <= (byte_index == 2'd3) ? 2'd3 : byte_index + 2'd1;
    end
    if (byte_taken && byte_index == 2'd0) begin
      frame_for_node <= ring_byte == 8'd0;
    end
    if (byte_taken && byte_index == 2'd1) begin
      frame_write <= ring_byte[7];
      frame_address <= ring_byte[6:0];
    end
  end

  assign register_write = byte_taken && byte_index == 2'd2 && frame_for_node && frame_write;
  assign commit = register_write && frame_address == CONTROL_ADDRESS && ring_byte[0];

  // register read
  always_comb begin
    read_byte = '0;
    for (int w = 0; w < WEIGHTS; w++) begin
      if (frame_address == 7'(3 * w)) begin
        read_byte = weights[WEIGHT_BITS * w +: 8];
      end
      if (frame_address == 7'(3 * w + 1)) begin
        read_byte = weights[WEIGHT_BITS * w + 8 +: 8];
      end
      if (frame_address == 7'(3 * w + 2)) begin
        read_byte = {6'd0, weights[WEIGHT_BITS * w + 16 +: 2]};
      end
    end
    if (frame_address == STATUS_ADDRESS) begin
      read_byte = {6'd0, commit_pending, node_table_valid};
    end
    if (frame_address == ID_ADDRESS) begin
      read_byte = ID_VALUE;
    end
  end

  // forwarding
  always_comb begin
    outgoing_byte = ring_byte;
    if (byte_index == 2'd0) begin
      outgoing_byte = ring_byte - 8'd1;
    end
    if (byte_index == 2'd2 && frame_for_node && !frame_write) begin
      outgoing_byte = read_byte;
    end
  end

  // Every change of the strobe is a byte to the next node, so a ring reset leaves both outputs as they were when it
  // took effect. Only a reset of the whole block sets them low: the ring node still in reset after two ring cycles on
  // end in which it was in reset and the core reset pin, taken into the ring domain, was low, as at start-up, where
  // the outputs have no value yet. The two-bit record is loaded from the pins in every cycle and needs no reset of its own.
  det_sync u_core_pin_sync (
    .clk      (ring_clk),
    .async_in (core_reset_pin_n),
    .sync_out (core_pin_seen_n)
  );

  always_ff @(posedge ring_clk) begin
    block_reset_seen <= {block_reset_seen[0], !ring_reset_n && !core_pin_seen_n};
  end

  assign block_reset = !ring_reset_n && block_reset_seen == 2'b11;

  always_ff @(posedge ring_clk) begin
    if (block_reset) begin
      ring_strobe_out <= 1'b0;
      ring_data_out <= '0;
    end else if (byte_taken) begin
      ring_strobe_out <= !ring_strobe_out;
      ring_data_out <= outgoing_byte;
    end
  end

  // registers
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      weights <= '0;
      node_table_valid <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      for (int w = 0; w < WEIGHTS; w++) begin
        if (register_write && frame_address == 7'(3 * w)) begin
          weights[WEIGHT_BITS * w +: 8] <= ring_byte;
        end
        if (register_write && frame_address == 7'(3 * w + 1)) begin
          weights[WEIGHT_BITS * w + 8 +: 8] <= ring_byte;
        end
        if (register_write && frame_address == 7'(3 * w + 2)) begin
          weights[WEIGHT_BITS * w + 16 +: 2] <= ring_byte[1:0];
        end
      end

      // a weight write invalidates the table until the next commit, so a fetch never takes a half-written table
      if (register_write && frame_address < 7'(3 * WEIGHTS)) begin
        node_table_valid <= 1'b0;
      end

      // a commit in the answering cycle keeps COMMIT_PENDING, so the core fetches once more
      if (answer_start) begin
        commit_pending <= 1'b0;
      end
      if (commit) begin
        node_table_valid <= 1'b1;
        commit_pending <= 1'b1;
      end
    end
  end

  // fetch answer
  det_sync u_request_sync (
    .clk      (ring_clk),
    .async_in (fetch_req),
    .sync_out (request_seen)
  );

  assign answer_start = ring_reset_n && request_seen && !fetch_ack && !answer_loaded;

  // ack rises one cycle after the snapshot is loaded, so the snapshot has settled before the core can see ack
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      answer_loaded <= 1'b0;
      fetch_ack <= 1'b0;
    end else begin
      answer_loaded <= answer_start;
      if (answer_loaded) begin
        fetch_ack <= 1'b1;
      end else if (!request_seen) begin
        fetch_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_start) begin
      snapshot_weights <= weights;
      snapshot_valid <= node_table_valid;
    end
  end

  // fetch request
  det_sync u_ack_sync (
    .clk      (core_clk),
    .async_in (fetch_ack),
    .sync_out (ack_seen)
  );

  det_sync u_pending_sync (
    .clk      (core_clk),
    .async_in (commit_pending),
    .sync_out (pending_seen)
  );

  // ring reset guard
  // The node's answer and snapshot are unknown until the ring reset has acted, which takes up to three ring cycles
  // after the pin falls, far longer than the core reset's four core cycles. The core therefore watches the ring
  // reset pin itself, drops any fetch while it is low, and starts one only 63 core cycles after it rises, by when
  // the node's own synchronizer has released it.
  det_sync u_ring_pin_sync (
    .clk      (core_clk),
    .async_in (ring_reset_pin_n),
    .sync_out (ring_pin_seen_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !ring_pin_seen_n) begin
      settle_count <= '0;
    end else if (!ring_settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign ring_settled = settle_count == 6'(SETTLE_CYCLES);

  // table_old_busy cannot rise again before table_select flips, so it is checked only as a fetch starts
  assign fetch_start = fetch_state == FETCH_IDLE && (fetch_wanted || pending_seen) && !ack_seen && !table_old_busy
                       && ring_settled;
  assign table_write = fetch_state == FETCH_CAPTURE && copy_valid && ring_settled;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_req <= 1'b0;
      fetch_wanted <= 1'b1;
      table_valid <= 1'b0;
      table_select <= 1'b0;
    end else if (!ring_settled) begin
      fetch_state <= FETCH_IDLE;
      fetch_req <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_state <= FETCH_REQUEST;
            fetch_req <= 1'b1;
            fetch_wanted <= 1'b0;
          end
        end
        FETCH_REQUEST: begin
          if (ack_seen) begin
            fetch_state <= FETCH_CAPTURE;
          end
        end
        FETCH_CAPTURE: begin
          fetch_state <= FETCH_RELEASE;
          fetch_req <= 1'b0;
        end
        FETCH_RELEASE: begin
          if (!ack_seen) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase

      if (table_write) begin
        table_select <= !table_select;
        table_valid <= 1'b1;
      end
    end
  end

  // snapshot capture
  // the snapshot holds from before ack is seen until req falls, so the table is written a cycle after the valid
  // bit is taken and every enable comes from a core register
  always_ff @(posedge core_clk) begin
    if (fetch_state == FETCH_REQUEST && ack_seen) begin
      copy_valid <= snapshot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_write && table_select) begin
      table0_weights <= snapshot_weights;
    end
    if (table_write && !table_select) begin
      table1_weights <= snapshot_weights;
    end
  end

endmodule
