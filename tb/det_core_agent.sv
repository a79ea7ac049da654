`timescale 1ns/1ps

module det_core_agent (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         gram_ready,
  output logic         gram_valid,
  output logic [127:0] gram_data,
  output logic [8:0]   gram_addr,
  output logic         gram_last,
  input  logic         mf_ready,
  output logic         mf_valid,
  output logic [63:0]  mf_data,
  output logic [2:0]   mf_beat,
  output logic [11:0]  mf_tag,
  output logic [2:0]   mf_block,
  output logic         mf_release,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [63:0]  sym_data,
  input  logic [2:0]   sym_beat,
  input  logic [11:0]  sym_tag
);

  import det_ref_pkg::*;

  localparam int LOADS = 16;

  typedef struct packed {
    logic         bubble;
    logic [8:0]   address;
    logic [127:0] data;
    logic         last;
  } gram_item_t;

  typedef struct packed {
    logic         bubble;
    logic [2:0]   beat;
    logic [63:0]  data;
    logic [11:0]  tag;
    logic [2:0]   block;
    logic         release_flag;
    logic         has_model;
    vector_t      model_result;
  } mf_item_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [2:0]  block;
    longint      admit_cycle;
    int          load_index;
    int          table_low;
    int          table_high;
    logic        has_model;
    vector_t     model_result;
    vector_t     y;
  } result_t;

  typedef struct packed {
    int   bank;
    int   line;
    longint cycle;
  } write_record_t;

  int errors = 0;
  string name = "dut";
  longint cycle = 0;
  longint posedges = 0;

  // case data, one array per kind, sets at fixed offsets
  logic [127:0] gram_lines [3 * 512];
  logic [63:0]  mf_lines [4 * 512];
  logic [63:0]  sym_lines [4 * 512];
  logic [15:0]  meta_lines [4 * 64];
  logic [17:0]  weight_lines [3 * 9];

  // loop bounds are variables so that the simulator compiles the loops instead of unrolling them
  int beats = 8;
  int block_lines = 64;
  int weight_count = 9;
  int candidates = 4;
  int pair_lines = 2;

  // driver queues and knobs
  gram_item_t gram_queue [$];
  mf_item_t   mf_queue [$];
  int ready_mode = READY_ALWAYS;
  int ready_period = 40;
  int ready_low_cycles = 10;
  int ready_percent = 50;
  int gram_idle_percent = 0;
  int mf_idle_percent = 0;
  logic gram_order_free = 1'b0;
  logic gram_offered = 1'b0;
  logic mf_offered = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // reset tracking
  logic   pin_low = 1'b1;
  logic   reset_done = 1'b0;
  longint fall_edge = 0;
  longint rise_edge = 0;
  logic   gram_ready_seen = 1'b0;
  int     resets = 0;

  // Gram port model
  logic         gram_waiting = 1'b1;
  logic         even_valid = 1'b0;
  logic [8:0]   even_address;
  logic [127:0] even_data;
  int           load_count = 0;
  int           release_count = 0;
  logic [127:0] bank_image [2][512];
  logic         bank_known [2][512];
  logic [127:0] load_image [LOADS][512];
  logic         load_known [LOADS][512];
  write_record_t write_history [$];
  logic         order_even_valid = 1'b0;
  logic [8:0]   order_even_address;

  // MF port model
  int      mf_expected_beat = 0;
  vector_t mf_partial;

  // results
  result_t results [$];
  int      result_beat = 0;
  vector_t candidate [4];
  logic [3:0] candidate_ok;
  logic    result_reported = 1'b0;
  longint  result_cycles [$];
  int      result_count = 0;
  block_t  result_words;
  vector_t result_seen;

  // admissions with the newest table then, and the table that each result matched (-1 for none)
  longint admit_cycles [$];
  int     admit_newest [$];
  int     result_tables [$];

  // weight tables
  table_t tables [$];
  int     table_low = -1;
  int     table_high = -1;
  int     last_table = -1;
  table_t node_image = '0;
  logic   node_valid = 1'b0;

  // fetch hold-off: the core starts no fetch for 63 cycles after a reset, and the request and the answer then
  // cross to the ring clock and back, which takes more than a ring cycle (11.25 core cycles)
  int     fetch_holdoff = 74;

  // the ring reset pin as the core sees it through its synchronizer, with margin for the mf_ready register
  int     pin_seen_cycles = 6;
  logic   core_has_table = 1'b0;
  logic   ring_check_pending = 1'b0;
  longint ring_fall_cycle = 0;
  logic   table_blocked = 1'b0;
  logic   freeze_active = 1'b0;
  longint freeze_cycle = 0;
  int     frozen_table = -1;

  // previous outputs for the hold check
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data;
  logic [2:0]  last_beat;
  logic [11:0] last_tag;

  initial begin
    gram_valid = 1'b0;
    gram_data = '0;
    gram_addr = '0;
    gram_last = 1'b0;
    mf_valid = 1'b0;
    mf_data = '0;
    mf_beat = '0;
    mf_tag = '0;
    mf_block = '0;
    mf_release = 1'b0;
    sym_ready = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int line = 0; line < 512; line++) begin
        bank_known[bank][line] = 1'b0;
      end
    end
  end

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s %s: %s", now(), name, text);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // case files

  function automatic int count_lines(string path);
    int file;
    int lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic logic check_file(string path, int lines);
    int found;
    found = count_lines(path);
    if (found < 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    if (found != lines) begin
      fail($sformatf("case file %s has %0d lines, %0d expected", path, found, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_file(string folder, string file, int lines, int kind, int first);
    string path;
    path = {folder, "/", file};
    if (!check_file(path, lines)) begin
      return;
    end
    case (kind)
      0: $readmemh(path, gram_lines, first, first + lines - 1);
      1: $readmemh(path, mf_lines, first, first + lines - 1);
      2: $readmemh(path, sym_lines, first, first + lines - 1);
      3: $readmemh(path, meta_lines, first, first + lines - 1);
      default: $readmemh(path, weight_lines, first, first + lines - 1);
    endcase
  endtask

  task automatic load_cases(string folder);
    load_file(folder, "gram_main.hex", 512, 0, GRAM_MAIN * 512);
    load_file(folder, "gram_alt.hex", 512, 0, GRAM_ALT * 512);
    load_file(folder, "gram_full.hex", 512, 0, GRAM_FULL * 512);
    load_file(folder, "mf_workload.hex", 512, 1, SET_WORKLOAD * 512);
    load_file(folder, "mf_saturation.hex", 128, 1, SET_SATURATION * 512);
    load_file(folder, "mf_lowrate.hex", 64, 1, SET_LOWRATE * 512);
    load_file(folder, "mf_second.hex", 128, 1, SET_SECOND * 512);
    load_file(folder, "sym_workload.hex", 512, 2, SET_WORKLOAD * 512);
    load_file(folder, "sym_saturation.hex", 128, 2, SET_SATURATION * 512);
    load_file(folder, "sym_lowrate.hex", 64, 2, SET_LOWRATE * 512);
    load_file(folder, "sym_second.hex", 128, 2, SET_SECOND * 512);
    load_file(folder, "meta_workload.hex", 64, 3, SET_WORKLOAD * 64);
    load_file(folder, "meta_saturation.hex", 16, 3, SET_SATURATION * 64);
    load_file(folder, "meta_lowrate.hex", 8, 3, SET_LOWRATE * 64);
    load_file(folder, "meta_second.hex", 16, 3, SET_SECOND * 64);
    load_file(folder, "weights_main.hex", 9, 4, TABLE_MAIN * 9);
    load_file(folder, "weights_alt.hex", 9, 4, TABLE_ALT * 9);
    load_file(folder, "weights_max.hex", 9, 4, TABLE_MAX * 9);
  endtask

  function automatic logic [127:0] gram_line(int set, int line);
    return gram_lines[set * 512 + line];
  endfunction

  function automatic int set_vectors(int set);
    case (set)
      SET_WORKLOAD: return 64;
      SET_SATURATION: return 16;
      SET_LOWRATE: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int set_gram(int set);
    case (set)
      SET_SATURATION: return GRAM_FULL;
      SET_SECOND: return GRAM_ALT;
      default: return GRAM_MAIN;
    endcase
  endfunction

  function automatic int set_table(int set);
    case (set)
      SET_SATURATION: return TABLE_MAX;
      SET_SECOND: return TABLE_ALT;
      default: return TABLE_MAIN;
    endcase
  endfunction

  function automatic logic [63:0] mf_line(int set, int line);
    return mf_lines[set * 512 + line];
  endfunction

  function automatic logic [63:0] sym_line(int set, int line);
    return sym_lines[set * 512 + line];
  endfunction

  function automatic logic [15:0] meta_line(int set, int index);
    return meta_lines[set * 64 + index];
  endfunction

  function automatic table_t case_table(int set);
    table_t weights;
    for (int w = 0; w < weight_count; w++) begin
      weights[w * 18 +: 18] = weight_lines[set * 9 + w];
    end
    return weights;
  endfunction

  function automatic logic [11:0] set_tag(int set, int index);
    logic [15:0] meta;
    meta = meta_line(set, index);
    return meta[11:0];
  endfunction

  function automatic logic [2:0] set_block_index(int set, int index);
    logic [15:0] meta;
    meta = meta_line(set, index);
    return meta[14:12];
  endfunction

  // single beats of a set's vector, for vectors cut on purpose
  function automatic void mf_beats(int set, int index, int first, int last, logic [11:0] tag);
    for (int beat = first; beat <= last; beat++) begin
      mf_push(beat[2:0], mf_line(set, index * 8 + beat), tag, set_block_index(set, index), 1'b0);
    end
  endfunction

  function automatic vector_t set_y(int set, int index);
    vector_t y;
    for (int beat = 0; beat < beats; beat++) begin
      y[beat * 64 +: 64] = mf_line(set, index * 8 + beat);
    end
    return y;
  endfunction

  function automatic vector_t set_result(int set, int index);
    vector_t x;
    for (int beat = 0; beat < beats; beat++) begin
      x[beat * 64 +: 64] = sym_line(set, index * 8 + beat);
    end
    return x;
  endfunction

  function automatic block_t set_block(int gram, int block);
    block_t words;
    for (int line = 0; line < block_lines; line++) begin
      words[line * 128 +: 128] = gram_line(gram, block * 64 + line);
    end
    return words;
  endfunction

  // the reference against every vector of one set's own files
  function automatic void check_reference(int set);
    int differ;
    vector_t found;
    vector_t expected;
    logic [15:0] meta;
    differ = 0;
    for (int index = 0; index < set_vectors(set); index++) begin
      meta = meta_line(set, index);
      found = detect(set_block(set_gram(set), int'(meta[14:12])), set_y(set, index), case_table(set_table(set)));
      expected = set_result(set, index);
      if (found !== expected) begin
        differ++;
        if (differ <= 2) begin
          fail($sformatf("reference disagrees with the model on set %0d vector %0d: %h against %h", set, index, found, expected));
        end
      end
    end
    $display("reference set %0d: %0d of %0d vectors agree with the model", set, set_vectors(set) - differ, set_vectors(set));
  endfunction

  // stimulus

  function automatic void gram_push(logic [8:0] address, logic [127:0] data, logic last);
    gram_item_t item;
    item.bubble = 1'b0;
    item.address = address;
    item.data = data;
    item.last = last;
    gram_queue.push_back(item);
  endfunction

  function automatic void gram_gap(int count);
    gram_item_t item;
    item = '0;
    item.bubble = 1'b1;
    repeat (count) gram_queue.push_back(item);
  endfunction

  function automatic void gram_load(int set, int first, int count, logic with_last);
    for (int line = first; line < first + count; line++) begin
      gram_push(line[8:0], gram_line(set, line), with_last && (line == first + count - 1));
    end
  endfunction

  function automatic void mf_push(logic [2:0] beat, logic [63:0] data, logic [11:0] tag, logic [2:0] block, logic release_flag);
    mf_item_t item;
    item = '0;
    item.beat = beat;
    item.data = data;
    item.tag = tag;
    item.block = block;
    item.release_flag = release_flag;
    mf_queue.push_back(item);
  endfunction

  function automatic void mf_gap(int count);
    mf_item_t item;
    item = '0;
    item.bubble = 1'b1;
    repeat (count) mf_queue.push_back(item);
  endfunction

  // one vector of a set; release: 0 or 1, or -1 for the set's own flag
  function automatic void mf_vector(int set, int index, logic [11:0] tag, int release_choice, logic has_model);
    mf_item_t item;
    logic [15:0] meta;
    meta = meta_line(set, index);
    for (int beat = 0; beat < beats; beat++) begin
      item = '0;
      item.beat = beat[2:0];
      item.data = mf_line(set, index * 8 + beat);
      item.tag = tag;
      item.block = meta[14:12];
      item.release_flag = (release_choice < 0) ? meta[15] : release_choice[0];
      if (beat == 7) begin
        item.has_model = has_model;
        item.model_result = set_result(set, index);
      end
      mf_queue.push_back(item);
    end
  endfunction

  function automatic void mf_flush();
    mf_queue.delete();
  endfunction

  function automatic void set_seed(int seed);
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  task automatic wait_gram_sent(int limit);
    int waited;
    waited = 0;
    while (gram_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("Gram port: %0d beats still not accepted after %0d cycles (gram_ready %b)", gram_queue.size(), limit, gram_ready));
        gram_queue.delete();
      end
    end
  endtask

  task automatic wait_mf_sent(int limit);
    int waited;
    waited = 0;
    while (mf_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("MF port: %0d beats still not accepted after %0d cycles (mf_ready %b)", mf_queue.size(), limit, mf_ready));
        mf_queue.delete();
      end
    end
  endtask

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (results.size() != 0 || mf_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        if (results.size() != 0) begin
          fail($sformatf("symbol port: %0d results still missing after %0d cycles, next tag 0x%03h", results.size(), limit,
                         results[0].tag));
        end
        if (mf_queue.size() != 0) begin
          fail($sformatf("MF port: %0d beats still not accepted after %0d cycles (mf_ready %b)", mf_queue.size(), limit, mf_ready));
        end
        results.delete();
        mf_queue.delete();
        result_beat = 0;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // weight tables as the core must hold them

  function automatic int table_add(table_t value);
    tables.push_back(value);
    return tables.size() - 1;
  endfunction

  function automatic void node_set(table_t image, logic valid);
    node_image = image;
    node_valid = valid;
  endfunction

  function automatic void node_commit();
    int id;
    node_valid = 1'b1;
    ring_check_pending = 1'b0;
    table_blocked = 1'b0;
    freeze_active = 1'b0;
    id = table_add(node_image);
    table_high = id;
    if (table_low < 0) begin
      table_low = id;
    end
  endfunction

  function automatic void table_confirm();
    table_low = table_high;
  endfunction

  // the table that the last result used is taken again under a new id, so later ranges stay short
  function automatic void table_resolve();
    last_table = table_add(tables[last_table]);
    table_low = last_table;
    table_high = last_table;
    freeze_active = 1'b0;
  endfunction

  // A fetch that the core completes after it has seen the ring reset pin low breaks the interface. The core
  // must then hold no new table, so mf_ready stays low where it had none, and every vector admitted from then
  // on uses the table of the first such vector, until the next commit.
  function automatic void ring_pin_fell();
    ring_fall_cycle = cycle;
    ring_check_pending = 1'b1;
    freeze_active = 1'b1;
    freeze_cycle = cycle + pin_seen_cycles;
    frozen_table = -1;
  endfunction

  // port models

  function automatic void reset_models();
    longint recent;
    gram_waiting = 1'b1;
    even_valid = 1'b0;
    order_even_valid = 1'b0;
    load_count = 0;
    release_count = 0;
    mf_expected_beat = 0;
    results.delete();
    result_beat = 0;
    result_reported = 1'b0;
    core_has_table = 1'b0;
    freeze_active = 1'b0;

    // a beat pair accepted just before the pin fell may or may not reach the SRAM
    recent = cycle - 12;
    foreach (write_history[index]) begin
      if (write_history[index].cycle >= recent) begin
        bank_known[write_history[index].bank][write_history[index].line] = 1'b0;
      end
    end
    write_history.delete();
  endfunction

  function automatic void gram_accept(gram_item_t item);
    int bank;
    int line;
    write_record_t record;

    // beat order of the bench's own traffic
    if (!gram_order_free) begin
      if (order_even_valid) begin
        assert (item.address == order_even_address + 9'd1)
        else begin
          errors++;
          $error("bench Gram traffic: beat at 0x%03h follows even beat 0x%03h", item.address, order_even_address);
        end
      end else begin
        assert (item.address[0] == 1'b0)
        else begin
          errors++;
          $error("bench Gram traffic: odd beat 0x%03h without its even beat", item.address);
        end
      end
    end
    order_even_valid = !item.address[0] && !item.last;
    order_even_address = item.address;

    if (load_count >= 2 && release_count < load_count - 1) begin
      fail($sformatf("gram_ready high while bank %0d still serves load %0d: beat 0x%03h accepted before release %0d",
                     load_count % 2, load_count - 2, item.address, load_count - 2));
    end

    if (gram_waiting) begin
      if (item.address != 0) begin
        return;
      end
      gram_waiting = 1'b0;
      even_valid = 1'b0;
    end

    bank = load_count % 2;
    if (!item.address[0]) begin
      even_valid = 1'b1;
      even_address = item.address;
      even_data = item.data;
    end else begin
      if (even_valid && even_address == item.address - 9'd1) begin
        for (int half = 0; half < pair_lines; half++) begin
          line = int'(item.address) - 1 + half;
          bank_image[bank][line] = (half == 1) ? item.data : even_data;
          bank_known[bank][line] = 1'b1;
          record.bank = bank;
          record.line = line;
          record.cycle = cycle;
          write_history.push_back(record);
        end
        if (write_history.size() > 16) begin
          void'(write_history.pop_front());
          void'(write_history.pop_front());
        end
      end
      even_valid = 1'b0;
    end

    if (item.last) begin
      even_valid = 1'b0;
      for (int index = 0; index < 512; index++) begin
        load_image[load_count % LOADS][index] = bank_image[bank][index];
        load_known[load_count % LOADS][index] = bank_known[bank][index];
      end
      load_count++;
      gram_waiting = 1'b1;
    end
  endfunction

  function automatic void mf_accept(mf_item_t item);
    result_t entry;
    if (table_low < 0) begin
      fail($sformatf("mf_ready high with no weight table: beat %0d of tag 0x%03h accepted", item.beat, item.tag));
    end
    if (item.beat == 0) begin
      mf_partial[63:0] = item.data;
      mf_expected_beat = 1;
      return;
    end
    if (int'(item.beat) != mf_expected_beat) begin
      mf_expected_beat = 0;
      return;
    end
    mf_partial[item.beat * 64 +: 64] = item.data;
    if (item.beat != 7) begin
      mf_expected_beat++;
      return;
    end

    mf_expected_beat = 0;
    entry.tag = item.tag;
    entry.block = item.block;
    entry.admit_cycle = cycle;
    entry.load_index = release_count;
    entry.table_low = table_low;
    entry.table_high = table_high;
    entry.has_model = item.has_model;
    entry.model_result = item.model_result;
    entry.y = mf_partial;
    results.push_back(entry);
    admit_cycles.push_back(cycle);
    admit_newest.push_back(table_high);
    if (item.release_flag) begin
      release_count++;
    end
  endfunction

  function automatic void prepare_result(result_t entry);
    block_t words;
    int slot;
    logic known;
    slot = entry.load_index % LOADS;
    if (entry.load_index >= load_count) begin
      fail($sformatf("sym_valid with tag 0x%03h before its bank (load %0d) was complete", entry.tag, entry.load_index));
    end
    known = 1'b1;
    for (int line = 0; line < block_lines; line++) begin
      words[line * 128 +: 128] = load_image[slot][entry.block * 64 + line];
      known &= load_known[slot][entry.block * 64 + line];
    end
    result_words = words;
    if (!known) begin
      fail($sformatf("bench: tag 0x%03h reads Gram block %0d of load %0d, which holds words the bench cannot predict",
                     entry.tag, entry.block, entry.load_index));
    end
    if (entry.table_high - entry.table_low > 3) begin
      fail("bench: more than four candidate tables");
    end
    candidate_ok = '0;
    for (int index = 0; index < candidates; index++) begin
      if (entry.table_low + index <= entry.table_high && entry.table_low >= 0) begin
        candidate[index] = detect(words, entry.y, tables[entry.table_low + index]);
        candidate_ok[index] = (entry.table_low + index >= last_table);
      end
    end
    if (entry.has_model) begin
      if (entry.table_low != entry.table_high) begin
        fail($sformatf("bench: tag 0x%03h carries a model result but its table is not fixed", entry.tag));
      end else if (candidate[0] !== entry.model_result) begin
        fail($sformatf("reference disagrees with the model on tag 0x%03h: %h against %h", entry.tag, candidate[0], entry.model_result));
      end
    end
  endfunction

  // a result that matches no candidate is tried against newer tables, and against the early iterations of one table
  // and the late ones of a newer
  function automatic void mismatch_report(result_t entry);
    int newest;
    int oldest;
    table_t mixed;
    newest = tables.size() - 1;
    oldest = (entry.table_low > newest - 3) ? entry.table_low : newest - 3;
    if (oldest < 0) begin
      oldest = 0;
    end
    for (int index = entry.table_high + 1; index <= newest; index++) begin
      if (index >= oldest && detect(result_words, entry.y, tables[index]) === result_seen) begin
        fail($sformatf("tag 0x%03h matches table %0d, which was committed after the vector was admitted", entry.tag, index));
        return;
      end
    end
    for (int early = oldest; early < newest; early++) begin
      for (int late = early + 1; late <= newest; late++) begin
        for (int split = 1; split < 3; split++) begin
          mixed = splice(tables[early], tables[late], split);
          if (mixed !== tables[early] && mixed !== tables[late]
              && detect(result_words, entry.y, mixed) === result_seen) begin
            fail($sformatf("tag 0x%03h mixes two tables: iterations 1 to %0d match table %0d, the rest table %0d",
                           entry.tag, split, early, late));
            return;
          end
        end
      end
    end
  endfunction

  function automatic void symbol_accept();
    result_t entry;
    logic [3:0] matched;
    int chosen;
    if (results.size() == 0) begin
      return;
    end
    entry = results[0];
    if (result_beat == 0) begin
      prepare_result(entry);
      result_cycles.push_back(cycle);
      result_reported = 1'b0;
    end
    if (sym_beat !== result_beat[2:0] || sym_tag !== entry.tag) begin
      fail($sformatf("sym_beat %0d sym_tag 0x%03h seen, beat %0d of tag 0x%03h expected", sym_beat, sym_tag, result_beat, entry.tag));
    end
    matched = '0;
    for (int index = 0; index < candidates; index++) begin
      matched[index] = candidate_ok[index] && (candidate[index][result_beat * 64 +: 64] === sym_data);
    end
    if (matched == 0 && !result_reported) begin
      result_reported = 1'b1;
      chosen = (last_table > entry.table_low) ? last_table - entry.table_low : 0;
      if (chosen > 3) begin
        chosen = 3;
      end
      fail($sformatf("sym_data of tag 0x%03h beat %0d (rows %0d and %0d): expected %h (table %0d of %0d..%0d), seen %h",
                     entry.tag, result_beat, 2 * result_beat, 2 * result_beat + 1,
                     candidate[chosen][result_beat * 64 +: 64], entry.table_low + chosen, entry.table_low, entry.table_high, sym_data));
    end
    candidate_ok &= matched;
    result_seen[result_beat * 64 +: 64] = sym_data;
    if (result_beat == 7) begin
      result_tables.push_back(-1);
      if (candidate_ok == 0) begin
        mismatch_report(entry);
      end else begin
        for (int index = candidates - 1; index >= 0; index--) begin
          if (candidate_ok[index]) begin
            chosen = index;
          end
        end
        last_table = entry.table_low + chosen;
        result_tables[result_tables.size() - 1] = last_table;
        if (freeze_active && entry.admit_cycle >= freeze_cycle) begin
          if (frozen_table < 0) begin
            frozen_table = last_table;
          end else if (last_table != frozen_table) begin
            fail($sformatf("tag 0x%03h uses table %0d, but a vector admitted after the ring reset pin fell %0d cycles earlier used table %0d, so a fetch completed after the core saw the pin low",
                           entry.tag, last_table, entry.admit_cycle - ring_fall_cycle, frozen_table));
          end
        end
      end
      void'(results.pop_front());
      result_count++;
      result_beat = 0;
    end else begin
      result_beat++;
    end
  endfunction

  // cycle process

  always @(posedge core_clk) begin
    posedges++;
  end

  always @(negedge core_clk) begin
    longint since_fall;
    longint since_rise;
    logic in_reset;
    logic after_reset;
    logic next_ready;
    gram_item_t gram_item;
    mf_item_t mf_item;

    cycle++;

    // reset pin
    if (core_rst_n !== 1'b1) begin
      if (!pin_low) begin
        pin_low = 1'b1;
        fall_edge = posedges;
        reset_models();
      end
    end else if (pin_low) begin
      pin_low = 1'b0;
      rise_edge = posedges;
      gram_ready_seen = 1'b0;
      resets++;
    end
    since_fall = posedges - fall_edge;
    since_rise = posedges - rise_edge;
    in_reset = pin_low ? (since_fall >= 3) : (since_rise <= 2 && resets > 0);
    after_reset = !pin_low && resets > 0 && since_rise >= 3;

    if (!pin_low && resets > 0 && since_rise == 3) begin
      reset_done = 1'b1;
      if (node_valid) begin
        table_low = table_add(node_image);
        table_high = table_low;
      end else begin
        table_low = -1;
        table_high = -1;
      end
    end

    // outputs in and after reset
    if (reset_done && !in_reset) begin
      if ($isunknown({gram_ready, mf_ready, sym_valid})) begin
        fail($sformatf("unknown control output: gram_ready %b mf_ready %b sym_valid %b", gram_ready, mf_ready, sym_valid));
      end else if (sym_valid && $isunknown({sym_beat, sym_tag, sym_data})) begin
        fail($sformatf("unknown symbol output with sym_valid: beat %b tag %h", sym_beat, sym_tag));
      end
    end
    if (in_reset && (gram_ready !== 1'b0 || mf_ready !== 1'b0 || sym_valid !== 1'b0)) begin
      fail($sformatf("in core reset: gram_ready %b mf_ready %b sym_valid %b, all low expected", gram_ready, mf_ready, sym_valid));
    end
    if (after_reset && since_rise <= 3 + fetch_holdoff && mf_ready !== 1'b0) begin
      fail($sformatf("mf_ready high %0d cycles after core reset ended, before a weight fetch can have completed", since_rise - 3));
    end
    if (reset_done && !pin_low && !in_reset && mf_ready === 1'b1) begin
      if (table_low < 0) begin
        fail("mf_ready high while the core can hold no weight table");
      end
      core_has_table = 1'b1;
    end

    // the ring reset pin against a core that had no table when it fell
    if (ring_check_pending && cycle >= ring_fall_cycle + pin_seen_cycles) begin
      ring_check_pending = 1'b0;
      table_blocked = !core_has_table;
    end
    if (table_blocked && mf_ready === 1'b1) begin
      fail($sformatf("mf_ready high %0d cycles after the ring reset pin fell, though the core had no table then and no commit followed",
                     cycle - ring_fall_cycle));
      table_blocked = 1'b0;
    end
    if (after_reset && gram_ready === 1'b1) begin
      gram_ready_seen = 1'b1;
    end
    if (after_reset && since_rise == 7 && !gram_ready_seen) begin
      fail("gram_ready still low four cycles after core reset ended");
      gram_ready_seen = 1'b1;
    end

    // symbol output held until accepted
    if (!pin_low && !in_reset && reset_done && last_valid && !last_ready) begin
      if (sym_valid !== 1'b1 || sym_data !== last_data || sym_beat !== last_beat || sym_tag !== last_tag) begin
        fail($sformatf("symbol beat changed before it was accepted: valid %b beat %0d tag 0x%03h data %h, was beat %0d tag 0x%03h data %h",
                       sym_valid, sym_beat, sym_tag, sym_data, last_beat, last_tag, last_data));
      end
    end
    if (reset_done && !pin_low && !in_reset && sym_valid === 1'b1 && results.size() == 0) begin
      fail($sformatf("sym_valid high with no admitted vector outstanding (tag 0x%03h beat %0d)", sym_tag, sym_beat));
    end

    // sym_ready
    case (ready_mode)
      READY_ALWAYS: next_ready = 1'b1;
      READY_PERIODIC: next_ready = (cycle % longint'(ready_period)) >= longint'(ready_low_cycles);
      READY_RANDOM: next_ready = (random_next() % 100) < ready_percent;
      default: next_ready = 1'b0;
    endcase
    if (pin_low) begin
      next_ready = 1'b0;
    end
    sym_ready = next_ready;
    if (sym_valid === 1'b1 && next_ready && reset_done && !in_reset) begin
      symbol_accept();
    end
    last_valid = (sym_valid === 1'b1);
    last_ready = next_ready;
    last_data = sym_data;
    last_beat = sym_beat;
    last_tag = sym_tag;

    // Gram beats
    if (pin_low || gram_queue.size() == 0) begin
      gram_valid = 1'b0;
      gram_offered = 1'b0;
    end else if (!gram_offered && gram_idle_percent > 0 && (random_next() % 100) < gram_idle_percent) begin
      gram_valid = 1'b0;
    end else begin
      gram_item = gram_queue[0];
      if (gram_item.bubble) begin
        gram_valid = 1'b0;
        void'(gram_queue.pop_front());
      end else begin
        gram_valid = 1'b1;
        gram_addr = gram_item.address;
        gram_data = gram_item.data;
        gram_last = gram_item.last;
        gram_offered = 1'b1;
        if (gram_ready === 1'b1) begin
          gram_offered = 1'b0;
          void'(gram_queue.pop_front());
          gram_accept(gram_item);
        end
      end
    end
    if (!gram_valid) begin
      gram_last = 1'b0;
    end

    // MF beats
    if (pin_low || mf_queue.size() == 0) begin
      mf_valid = 1'b0;
      mf_offered = 1'b0;
    end else if (!mf_offered && mf_idle_percent > 0 && (random_next() % 100) < mf_idle_percent) begin
      mf_valid = 1'b0;
    end else begin
      mf_item = mf_queue[0];
      if (mf_item.bubble) begin
        mf_valid = 1'b0;
        void'(mf_queue.pop_front());
      end else begin
        mf_valid = 1'b1;
        mf_beat = mf_item.beat;
        mf_data = mf_item.data;
        mf_tag = mf_item.tag;
        mf_block = mf_item.block;
        mf_release = mf_item.release_flag;
        mf_offered = 1'b1;
        if (mf_ready === 1'b1) begin
          mf_offered = 1'b0;
          void'(mf_queue.pop_front());
          mf_accept(mf_item);
        end
      end
    end
  end

endmodule
