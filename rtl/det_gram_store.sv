module det_gram_store (
  input  logic          clk,
  input  logic          reset_n,

  input  logic          reset_early_n,
  input  logic          reset_pin_n,
  input  logic          scan_en,

  input  logic          gram_valid,
  output logic          gram_ready,
  input  logic [127:0]  gram_data,
  input  logic [8:0]    gram_addr,
  input  logic          gram_last,

  input  logic          admit_valid,
  input  logic          admit_release,
  output logic          compute_bank,
  output logic          compute_ready,

  input  logic [1:0]    read_select,
  input  logic          read_last,
  input  logic [1:0]    read_next_select,
  input  logic [5:0]    read_next_address,

  output logic [1023:0] bank0_data,
  output logic [1023:0] bank1_data
);

  typedef enum logic [2:0] {
    EMPTY,
    LOADING,
    FULL,
    IN_USE,
    RELEASED
  } bank_state_t;

  bank_state_t state [2];
  bank_state_t state_next [2];
  logic [4:0]  vectors [2];
  logic        load_bank;
  logic        load_bank_next;
  logic        compute_bank_next;
  logic        waiting;
  logic        open_next;

  // port skid buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic [8:0]   head_address;
  logic         head_last;
  logic         pop;

  det_skid_buffer #(
    .WIDTH (138)
  ) u_port (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_early_n (reset_early_n),
    .reset_pin_n   (reset_pin_n),
    .port_valid  (gram_valid),
    .port_ready  (gram_ready),
    .port_data   ({gram_last, gram_addr, gram_data}),
    .accepting   (open_next),
    .head_valid  (head_valid),
    .head_data   ({head_last, head_address, head_data}),
    .pop         (pop)
  );

  // beat decode
  logic load_open;
  logic start;
  logic loading;
  logic even;
  logic pair;
  logic complete;
  logic even_held;
  logic [7:0] even_address;

  assign load_open = state[load_bank] == EMPTY || state[load_bank] == LOADING;
  assign pop = head_valid && load_open;
  assign start = pop && waiting && head_address == 9'd0;
  assign loading = pop && (!waiting || start);
  assign even = loading && !head_address[0];
  assign pair = loading && head_address[0] && even_held && head_address[8:1] == even_address;
  assign complete = loading && head_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      even_held <= 1'b0;
    end else if (pop) begin
      even_held <= even && !head_last;
    end
  end

  // beat-pair assembly
  logic         even_clk;
  logic         odd_clk;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  det_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  det_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (pair),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= head_data;
    even_address <= head_address[8:1];
  end

  always_ff @(posedge odd_clk) begin
    odd_data <= head_data;
  end

  // registered macro pins
  logic [1:0][3:0] write_enable;
  logic [1:0][3:0] bank_enable;
  logic [1:0][5:0] bank_address;
  logic [255:0]    write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
      bank_enable <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 4; m++) begin
          write_enable[b][m] <= pair && load_bank == 1'(b) && head_address[2:1] == 2'(m);
          bank_enable[b][m] <= (pair && load_bank == 1'(b) && head_address[2:1] == 2'(m)) || read_next_select[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_address[b] <= pair && load_bank == 1'(b) ? head_address[8:3] : read_next_address;
    end
  end

  assign write_data = {odd_data, even_data};

  // bank states
  logic admitted;
  logic admitted_release;

  // admissions act one cycle late, which is safe because the next one is at least eight beats away
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    admitted_release <= admit_release;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      case (state[b])
        EMPTY: begin
          if (start && load_bank == 1'(b)) begin
            state_next[b] = head_last ? FULL : LOADING;
          end
        end
        LOADING: begin
          if (complete && load_bank == 1'(b)) begin
            state_next[b] = FULL;
          end
        end
        FULL: begin
          if (admitted && compute_bank == 1'(b)) begin
            state_next[b] = admitted_release ? RELEASED : IN_USE;
          end
        end
        IN_USE: begin
          if (admitted && admitted_release && compute_bank == 1'(b)) begin
            state_next[b] = RELEASED;
          end
        end
        RELEASED: begin
          if (vectors[b] == 5'd0) begin
            state_next[b] = EMPTY;
          end
        end
        default: begin
          state_next[b] = EMPTY;
        end
      endcase
    end
  end

  assign load_bank_next = load_bank ^ complete;
  assign compute_bank_next = compute_bank ^ (admitted && admitted_release);
  assign open_next = state_next[load_bank_next] == EMPTY || state_next[load_bank_next] == LOADING;
  assign compute_ready = state[compute_bank] == FULL || state[compute_bank] == IN_USE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      vectors[0] <= 5'd0;
      vectors[1] <= 5'd0;
      load_bank <= 1'b0;
      compute_bank <= 1'b0;
      waiting <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= state_next[b];
        vectors[b] <= vectors[b] + 5'(admitted && compute_bank == 1'(b)) - 5'(read_last && read_select[b]);
      end
      load_bank <= load_bank_next;
      compute_bank <= compute_bank_next;
      if (complete) begin
        waiting <= 1'b1;
      end else if (start) begin
        waiting <= 1'b0;
      end
    end
  end

  det_sram_64x256 u_bank0_macro0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0][0]),
    .write_enable (write_enable[0][0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank0_data[255:0])
  );

  det_sram_64x256 u_bank0_macro1 (
    .clk          (clk),
    .chip_enable  (bank_enable[0][1]),
    .write_enable (write_enable[0][1]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank0_data[511:256])
  );

  det_sram_64x256 u_bank0_macro2 (
    .clk          (clk),
    .chip_enable  (bank_enable[0][2]),
    .write_enable (write_enable[0][2]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank0_data[767:512])
  );

  det_sram_64x256 u_bank0_macro3 (
    .clk          (clk),
    .chip_enable  (bank_enable[0][3]),
    .write_enable (write_enable[0][3]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank0_data[1023:768])
  );

  det_sram_64x256 u_bank1_macro0 (
    .clk          (clk),
    .chip_enable  (bank_enable[1][0]),
    .write_enable (write_enable[1][0]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank1_data[255:0])
  );

  det_sram_64x256 u_bank1_macro1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1][1]),
    .write_enable (write_enable[1][1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank1_data[511:256])
  );

  det_sram_64x256 u_bank1_macro2 (
    .clk          (clk),
    .chip_enable  (bank_enable[1][2]),
    .write_enable (write_enable[1][2]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank1_data[767:512])
  );

  det_sram_64x256 u_bank1_macro3 (
    .clk          (clk),
    .chip_enable  (bank_enable[1][3]),
    .write_enable (write_enable[1][3]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank1_data[1023:768])
  );

  // bank checks
  for (genvar b = 0; b < 2; b++) begin : g_check
    read_or_write: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !(write_enable[b] != 4'd0 && read_select[b]));
    count_positive: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || reset_n !== 1'b1) !(read_last && read_select[b] && vectors[b] == 5'd0));
  end

endmodule
