module farsund_det
  import det_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   gram_valid,
  output logic                   gram_ready,
  input  logic [127:0]           gram_data,
  input  logic [8:0]             gram_addr,
  input  logic                   gram_last,

  input  logic                   mf_valid,
  output logic                   mf_ready,
  input  logic [63:0]            mf_data,
  input  logic [2:0]             mf_beat,
  input  logic [11:0]            mf_tag,
  input  logic [2:0]             mf_block,
  input  logic                   mf_release,

  output logic                   sym_valid,
  input  logic                   sym_ready,
  output logic [63:0]            sym_data,
  output logic [2:0]             sym_beat,
  output logic [11:0]            sym_tag,

  input  logic                   ring_strobe_in,
  input  logic [7:0]             ring_data_in,
  output logic                   ring_strobe_out,
  output logic [7:0]             ring_data_out,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_DEPTH = 5;

  // resets
  logic core_reset_sync;
  logic core_reset_n;
  logic ring_reset_sync;
  logic ring_reset_n;

  det_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_reset_sync)
  );

  // core_reset_n puts the core's logic in reset from the third edge after the pin falls. The registers behind
  // gram_ready, mf_ready and sym_valid also clear on core_reset_sync, one edge ahead, so that those outputs are low
  // from that same edge and no transfer is taken while the logic is in reset.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync;
  end

  det_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync;
  end

  // weight table
  logic         table_valid;
  logic         table_select;
  logic [161:0] table0_weights;
  logic [161:0] table1_weights;
  logic         table_old_busy;

  det_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_strobe_in  (ring_strobe_in),
    .ring_data_in    (ring_data_in),
    .ring_strobe_out (ring_strobe_out),
    .ring_data_out   (ring_data_out),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .ring_reset_pin_n (ring_rst_n),
    .core_reset_pin_n (core_rst_n),
    .table_valid     (table_valid),
    .table_select    (table_select),
    .table0_weights  (table0_weights),
    .table1_weights  (table1_weights),
    .table_old_busy  (table_old_busy)
  );

  // matched-filter input
  logic        admit_valid;
  logic [11:0] admit_tag;
  logic [2:0]  admit_block;
  logic        admit_release;
  logic        slot_free;
  logic [3:0]  fill_slot;
  logic        compute_bank;
  logic        compute_ready;
  logic        mf_write_valid;
  logic [6:0]  mf_write_address;
  logic [63:0] mf_write_data;

  det_mf_in u_mf_in (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .reset_early_n (core_reset_sync),
    .reset_pin_n   (core_rst_n),
    .mf_valid      (mf_valid),
    .mf_ready      (mf_ready),
    .mf_data       (mf_data),
    .mf_beat       (mf_beat),
    .mf_tag        (mf_tag),
    .mf_block      (mf_block),
    .mf_release    (mf_release),
    .table_valid   (table_valid),
    .slot_free     (slot_free),
    .fill_slot     (fill_slot),
    .compute_ready (compute_ready),
    .admit_valid   (admit_valid),
    .admit_tag     (admit_tag),
    .admit_block   (admit_block),
    .admit_release (admit_release),
    .write_valid   (mf_write_valid),
    .write_address (mf_write_address),
    .write_data    (mf_write_data)
  );

  // sequencer
  logic        read_valid;
  logic [3:0]  read_slot;
  logic [2:0]  read_pair;
  logic [1:0]  read_iteration;
  logic [1:0]  read_select;
  logic        read_table;
  logic        read_a;
  logic        read_b;
  logic        read_last;
  logic        write_next_valid;
  logic [3:0]  write_next_slot;
  logic [2:0]  write_next_word;
  logic [1:0]  write_next_iteration;
  logic        output_taken;
  logic        drain_read;
  logic [11:0] drain_tag;
  logic        b_port_enable;
  logic [6:0]  b_port_address;
  logic [1:0]  read_next_select;
  logic [5:0]  read_next_address;

  det_seq #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_seq (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .reset_pin_n          (core_rst_n),
    .admit_valid          (admit_valid),
    .admit_tag            (admit_tag),
    .admit_block          (admit_block),
    .admit_bank           (compute_bank),
    .table_select         (table_select),
    .slot_free            (slot_free),
    .fill_slot            (fill_slot),
    .table_old_busy       (table_old_busy),
    .read_valid           (read_valid),
    .read_slot            (read_slot),
    .read_pair            (read_pair),
    .read_iteration       (read_iteration),
    .read_select          (read_select),
    .read_table           (read_table),
    .read_a               (read_a),
    .read_b               (read_b),
    .read_last            (read_last),
    .read_next_select     (read_next_select),
    .read_next_address    (read_next_address),
    .write_next_valid     (write_next_valid),
    .write_next_slot      (write_next_slot),
    .write_next_word      (write_next_word),
    .write_next_iteration (write_next_iteration),
    .output_taken         (output_taken),
    .drain_read           (drain_read),
    .drain_tag            (drain_tag),
    .b_port_enable        (b_port_enable),
    .b_port_address       (b_port_address)
  );

  // gram store
  logic [1023:0] bank0_data;
  logic [1023:0] bank1_data;

  det_gram_store u_gram_store (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .reset_early_n      (core_reset_sync),
    .reset_pin_n        (core_rst_n),
    .scan_en            (scan_en),
    .gram_valid         (gram_valid),
    .gram_ready         (gram_ready),
    .gram_data          (gram_data),
    .gram_addr          (gram_addr),
    .gram_last          (gram_last),
    .admit_valid        (admit_valid),
    .admit_release      (admit_release),
    .compute_bank       (compute_bank),
    .compute_ready      (compute_ready),
    .read_select        (read_select),
    .read_last          (read_last),
    .read_next_select   (read_next_select),
    .read_next_address  (read_next_address),
    .bank0_data         (bank0_data),
    .bank1_data         (bank1_data)
  );

  // iterate store
  logic [63:0]       west_mf_data;
  logic [63:0]       west_a_data;
  logic [63:0]       west_b_data;
  logic [63:0]       east_mf_data;
  logic [63:0]       east_a_data;
  logic [63:0]       east_b_data;
  logic [TILES-1:0]  res_valid;
  logic [TILES-1:0][31:0] res_data;
  logic              push_valid;
  logic [63:0]       push_data;
  logic [2:0]        push_beat;
  logic [11:0]       push_tag;

  det_iter_store u_iter_store (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .reset_pin_n          (core_rst_n),
    .scan_en              (scan_en),
    .read_valid           (read_valid),
    .read_slot            (read_slot),
    .read_pair            (read_pair),
    .read_a               (read_a),
    .read_b               (read_b),
    .mf_write_valid       (mf_write_valid),
    .mf_write_address     (mf_write_address),
    .mf_write_data        (mf_write_data),
    .write_next_valid     (write_next_valid),
    .write_next_slot      (write_next_slot),
    .write_next_word      (write_next_word),
    .write_next_iteration (write_next_iteration),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .drain_read           (drain_read),
    .drain_tag            (drain_tag),
    .b_port_enable        (b_port_enable),
    .b_port_address       (b_port_address),
    .west_mf_data         (west_mf_data),
    .west_a_data          (west_a_data),
    .west_b_data          (west_b_data),
    .east_mf_data         (east_mf_data),
    .east_a_data          (east_a_data),
    .east_b_data          (east_b_data),
    .push_valid           (push_valid),
    .push_data            (push_data),
    .push_beat            (push_beat),
    .push_tag             (push_tag)
  );

  // broadcast pipeline
  logic                   bcast_valid;
  logic [2:0]             bcast_pair;
  logic [TILES-1:0][63:0] bcast_row;
  logic [63:0]            west_x1;
  logic [63:0]            west_y;
  logic [63:0]            west_x2;
  logic [63:0]            east_x1;
  logic [63:0]            east_y;
  logic [63:0]            east_x2;
  logic [17:0]            bcast_wa;
  logic [17:0]            bcast_wb;
  logic [17:0]            bcast_wc;

  det_bcast u_bcast (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .read_valid     (read_valid),
    .read_pair      (read_pair),
    .read_iteration (read_iteration),
    .read_bank      (read_select[1]),
    .read_table     (read_table),
    .read_b         (read_b),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .west_mf_data   (west_mf_data),
    .west_a_data    (west_a_data),
    .west_b_data    (west_b_data),
    .east_mf_data   (east_mf_data),
    .east_a_data    (east_a_data),
    .east_b_data    (east_b_data),
    .table0_weights (table0_weights),
    .table1_weights (table1_weights),
    .bcast_valid    (bcast_valid),
    .bcast_pair     (bcast_pair),
    .bcast_row      (bcast_row),
    .west_x1        (west_x1),
    .west_y         (west_y),
    .west_x2        (west_x2),
    .east_x1        (east_x1),
    .east_y         (east_y),
    .east_x2        (east_x2),
    .bcast_wa       (bcast_wa),
    .bcast_wb       (bcast_wb),
    .bcast_wc       (bcast_wc)
  );

  // detected-symbol output
  det_sym_out #(
    .DEPTH (QUEUE_DEPTH)
  ) u_sym_out (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .reset_early_n (core_reset_sync),
    .reset_pin_n (core_rst_n),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_beat  (push_beat),
    .push_tag   (push_tag),
    .taken      (output_taken),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_beat   (sym_beat),
    .sym_tag    (sym_tag)
  );

  // tiles 0 to 7 take their operands from the west copy, 8 to 15 from the east copy
  det_tile u_tile_0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd0),
    .row_data    (bcast_row[0]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[31:0]),
    .bcast_x2    (west_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[0]),
    .res_valid   (res_valid[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4:0]),
    .scan_out    (scan_out[4:0])
  );

  det_tile u_tile_1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd1),
    .row_data    (bcast_row[1]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[63:32]),
    .bcast_x2    (west_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[1]),
    .res_valid   (res_valid[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:5]),
    .scan_out    (scan_out[9:5])
  );

  det_tile u_tile_2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd2),
    .row_data    (bcast_row[2]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[31:0]),
    .bcast_x2    (west_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[2]),
    .res_valid   (res_valid[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14:10]),
    .scan_out    (scan_out[14:10])
  );

  det_tile u_tile_3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd3),
    .row_data    (bcast_row[3]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[63:32]),
    .bcast_x2    (west_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[3]),
    .res_valid   (res_valid[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:15]),
    .scan_out    (scan_out[19:15])
  );

  det_tile u_tile_4 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd4),
    .row_data    (bcast_row[4]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[31:0]),
    .bcast_x2    (west_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[4]),
    .res_valid   (res_valid[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24:20]),
    .scan_out    (scan_out[24:20])
  );

  det_tile u_tile_5 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd5),
    .row_data    (bcast_row[5]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[63:32]),
    .bcast_x2    (west_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[5]),
    .res_valid   (res_valid[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:25]),
    .scan_out    (scan_out[29:25])
  );

  det_tile u_tile_6 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd6),
    .row_data    (bcast_row[6]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[31:0]),
    .bcast_x2    (west_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[6]),
    .res_valid   (res_valid[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[34:30]),
    .scan_out    (scan_out[34:30])
  );

  det_tile u_tile_7 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd7),
    .row_data    (bcast_row[7]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (west_x1),
    .bcast_y     (west_y[63:32]),
    .bcast_x2    (west_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[7]),
    .res_valid   (res_valid[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:35]),
    .scan_out    (scan_out[39:35])
  );

  det_tile u_tile_8 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd8),
    .row_data    (bcast_row[8]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[31:0]),
    .bcast_x2    (east_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[8]),
    .res_valid   (res_valid[8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[44:40]),
    .scan_out    (scan_out[44:40])
  );

  det_tile u_tile_9 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd9),
    .row_data    (bcast_row[9]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[63:32]),
    .bcast_x2    (east_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[9]),
    .res_valid   (res_valid[9]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[49:45]),
    .scan_out    (scan_out[49:45])
  );

  det_tile u_tile_10 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd10),
    .row_data    (bcast_row[10]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[31:0]),
    .bcast_x2    (east_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[10]),
    .res_valid   (res_valid[10]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[54:50]),
    .scan_out    (scan_out[54:50])
  );

  det_tile u_tile_11 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd11),
    .row_data    (bcast_row[11]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[63:32]),
    .bcast_x2    (east_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[11]),
    .res_valid   (res_valid[11]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:55]),
    .scan_out    (scan_out[59:55])
  );

  det_tile u_tile_12 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd12),
    .row_data    (bcast_row[12]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[31:0]),
    .bcast_x2    (east_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[12]),
    .res_valid   (res_valid[12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[64:60]),
    .scan_out    (scan_out[64:60])
  );

  det_tile u_tile_13 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd13),
    .row_data    (bcast_row[13]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[63:32]),
    .bcast_x2    (east_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[13]),
    .res_valid   (res_valid[13]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[69:65]),
    .scan_out    (scan_out[69:65])
  );

  det_tile u_tile_14 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd14),
    .row_data    (bcast_row[14]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[31:0]),
    .bcast_x2    (east_x2[31:0]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[14]),
    .res_valid   (res_valid[14]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[74:70]),
    .scan_out    (scan_out[74:70])
  );

  det_tile u_tile_15 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tile_index  (4'd15),
    .row_data    (bcast_row[15]),
    .bcast_valid (bcast_valid),
    .bcast_pair  (bcast_pair),
    .bcast_x1    (east_x1),
    .bcast_y     (east_y[63:32]),
    .bcast_x2    (east_x2[63:32]),
    .bcast_wa    (bcast_wa),
    .bcast_wb    (bcast_wb),
    .bcast_wc    (bcast_wc),
    .res_data    (res_data[15]),
    .res_valid   (res_valid[15]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:75]),
    .scan_out    (scan_out[79:75])
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // schedule checks
  det_loop_check u_loop_check (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .reset_pin_n          (core_rst_n),
    .read_valid           (read_valid),
    .read_slot            (read_slot),
    .read_pair            (read_pair),
    .read_iteration       (read_iteration),
    .write_next_valid     (write_next_valid),
    .write_next_slot      (write_next_slot),
    .write_next_word      (write_next_word),
    .write_next_iteration (write_next_iteration),
    .drain_read           (drain_read),
    .drain_address        (b_port_address),
    .res_valid            (res_valid)
  );

endmodule
