module det_seq #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,

  input  logic        admit_valid,
  input  logic [11:0] admit_tag,
  input  logic [2:0]  admit_block,
  input  logic        admit_bank,
  input  logic        table_select,
  output logic        slot_free,
  output logic [3:0]  fill_slot,
  output logic        table_old_busy,

  output logic        read_valid,
  output logic [3:0]  read_slot,
  output logic [2:0]  read_pair,
  output logic [1:0]  read_iteration,
  output logic [1:0]  read_select,
  output logic        read_table,
  output logic        read_a,
  output logic        read_b,
  output logic        read_last,
  output logic [1:0]  read_next_select,
  output logic [5:0]  read_next_address,

  output logic        write_next_valid,
  output logic [3:0]  write_next_slot,
  output logic [2:0]  write_next_word,
  output logic [1:0]  write_next_iteration,

  input  logic        output_taken,
  output logic        drain_read,
  output logic [11:0] drain_tag,
  output logic        b_port_enable,
  output logic [6:0]  b_port_address
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // four positions, eight cycles each
  logic [4:0] round_cycle;
  logic [2:0] phase;
  logic       pick_cycle;
  logic       visit_load;

  assign phase = round_cycle[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_cycle <= 5'd0;
      pick_cycle <= 1'b0;
      visit_load <= 1'b0;
    end else begin
      round_cycle <= round_cycle + 5'd1;
      pick_cycle <= phase == 3'd4;
      visit_load <= phase == 3'd5;
    end
  end

  // slot bookkeeping
  logic [3:0]             compute_slot;
  logic [3:0]             drain_pointer;
  logic [2:0]             drain_count;
  logic [4:0]             used;
  logic [4:0]             waiting;
  logic [4:0]             finished;
  logic                   finished_nonzero;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credits_nonzero;
  logic [11:0]            slot_tag [16];
  logic [2:0]             slot_block [16];
  logic [15:0]            slot_bank;
  logic [15:0]            slot_table;
  logic [15:0]            slot_computing;

  // the next position's visit is chosen in cycle 5 and loaded in cycle 6 of the slot before
  logic [3:0]      position_busy;
  logic [3:0][3:0] position_slot;
  logic [3:0][1:0] position_iteration;
  logic [1:0]      next_position;
  logic [1:0]      pick_position;
  logic            pick_busy;
  logic            pick_new;
  logic [3:0]      pick_slot;
  logic [1:0]      pick_iteration;

  assign next_position = round_cycle[4:3] + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_busy <= 1'b0;
      pick_new <= 1'b0;
    end else if (pick_cycle) begin
      pick_busy <= position_busy[next_position];
      pick_new <= !position_busy[next_position] && waiting != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_cycle) begin
      pick_position <= next_position;
      pick_slot <= position_busy[next_position] ? position_slot[next_position] : compute_slot;
      pick_iteration <= position_busy[next_position] ? position_iteration[next_position] : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_busy <= '0;
    end else if (visit_load) begin
      position_busy[pick_position] <= pick_new || (pick_busy && pick_iteration != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (visit_load) begin
      position_slot[pick_position] <= pick_slot;
      position_iteration[pick_position] <= pick_iteration + 2'd1;
    end
  end

  logic       visit_valid;
  logic       visit_uses_b;
  logic [3:0] visit_slot;
  logic [1:0] visit_iteration;
  logic [2:0] visit_block;
  logic       visit_bank;
  logic       visit_table;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_valid <= 1'b0;
      visit_uses_b <= 1'b0;
    end else if (visit_load) begin
      visit_valid <= pick_busy || pick_new;
      visit_uses_b <= pick_busy && pick_iteration == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_load) begin
      visit_slot <= pick_slot;
      visit_iteration <= pick_iteration;
      visit_block <= slot_block[pick_slot];
      visit_bank <= slot_bank[pick_slot];
      visit_table <= slot_table[pick_slot];
    end
  end

  // the gram store registers these at its macro pins
  assign read_next_select = {visit_valid && visit_bank, visit_valid && !visit_bank};
  assign read_next_address = {visit_block, phase + 3'd1};

  // reads of pair c in slot cycle c
  logic drain_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_select <= 2'b00;
      read_a <= 1'b0;
      read_b <= 1'b0;
      read_last <= 1'b0;
      b_port_enable <= 1'b0;
    end else begin
      read_valid <= visit_valid;
      read_select <= read_next_select;
      read_a <= visit_valid && visit_iteration != 2'd1;
      read_b <= visit_uses_b;
      read_last <= visit_uses_b && visit_load;
      b_port_enable <= visit_uses_b || drain_go;
    end
  end

  // the drain takes the east copy's B read port in cycles without an iteration-3 read
  always_ff @(posedge clk) begin
    read_slot <= visit_slot;
    read_pair <= phase + 3'd1;
    read_iteration <= visit_iteration;
    read_table <= visit_table;
    b_port_address <= drain_go ? {drain_pointer, drain_count} : {visit_slot, phase + 3'd1};
  end

  // visit records
  logic       tile_valid;
  logic [3:0] tile_slot;
  logic [1:0] tile_iteration;
  logic       result_valid;
  logic [3:0] result_slot;
  logic [1:0] result_iteration;
  logic       write_valid;
  logic [3:0] write_slot;
  logic [1:0] write_iteration;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid <= 1'b0;
      result_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (visit_load) begin
        tile_valid <= visit_valid;
      end
      if (pick_cycle) begin
        result_valid <= tile_valid;
        write_valid <= result_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (visit_load) begin
      tile_slot <= visit_slot;
      tile_iteration <= visit_iteration;
    end
    if (pick_cycle) begin
      result_slot <= tile_slot;
      result_iteration <= tile_iteration;
      write_slot <= result_slot;
      write_iteration <= result_iteration;
    end
  end

  // word w of the result is registered in cycle 22 + w and written in cycle 23 + w
  assign write_next_valid = write_valid;
  assign write_next_slot = write_slot;
  assign write_next_word = phase + 3'd2;
  assign write_next_iteration = write_iteration;

  // drain of finished vectors
  logic                   vector_done;
  logic                   drain_end;
  logic [4:0]             finished_next;
  logic [CREDIT_BITS-1:0] credits_next;

  assign vector_done = write_valid && write_iteration == 2'd3 && pick_cycle;
  assign drain_go = finished_nonzero && credits_nonzero && !visit_uses_b;
  assign drain_end = drain_go && drain_count == 3'd7;
  assign finished_next = finished + 5'(vector_done) - 5'(drain_end);
  assign credits_next = credits + CREDIT_BITS'(output_taken) - CREDIT_BITS'(drain_go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_read <= 1'b0;
    end else begin
      drain_read <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    drain_tag <= slot_tag[drain_pointer];
  end

  // per-slot records, written the cycle after admission
  logic        admitted;
  logic [3:0]  admitted_slot;
  logic [11:0] admitted_tag;
  logic [2:0]  admitted_block;
  logic        admitted_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    admitted_slot <= fill_slot;
    admitted_tag <= admit_tag;
    admitted_block <= admit_block;
    admitted_bank <= admit_bank;
  end

  always_ff @(posedge clk) begin
    if (admitted) begin
      slot_tag[admitted_slot] <= admitted_tag;
      slot_block[admitted_slot] <= admitted_block;
      slot_bank[admitted_slot] <= admitted_bank;
      slot_table[admitted_slot] <= table_select;
    end
  end

  // circular buffer pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_slot <= 4'd0;
      compute_slot <= 4'd0;
      drain_pointer <= 4'd0;
      drain_count <= 3'd0;
      used <= 5'd0;
      waiting <= 5'd0;
      finished <= 5'd0;
      finished_nonzero <= 1'b0;
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
      credits_nonzero <= 1'b1;
    end else begin
      fill_slot <= fill_slot + 4'(admit_valid);
      compute_slot <= compute_slot + 4'(visit_load && pick_new);
      drain_pointer <= drain_pointer + 4'(drain_end);
      drain_count <= drain_count + 3'(drain_go);
      used <= used + 5'(admitted) - 5'(drain_end);
      waiting <= waiting + 5'(admitted) - 5'(visit_load && pick_new);
      finished <= finished_next;
      finished_nonzero <= finished_next != 5'd0;
      credits <= credits_next;
      credits_nonzero <= credits_next != '0;
    end
  end

  assign slot_free = !used[4] && !(admitted && used == 5'd15);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_computing <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (admitted && admitted_slot == 4'(s)) begin
          slot_computing[s] <= 1'b1;
        end else if (read_last && read_slot == 4'(s)) begin
          slot_computing[s] <= 1'b0;
        end
      end
    end
  end

  // a table stays in use until the last visit of each of its vectors has taken its weights
  assign table_old_busy = |(slot_computing & (slot_table ^ {16{table_select}}));

  credit_range: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) credits <= CREDIT_BITS'(QUEUE_DEPTH));
  finished_range: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) finished <= used);

endmodule
