// ----------------------------------------------------------------------------
// rau_combine.sv
// Entry table, combine stages C1 to C4, operand store
// ----------------------------------------------------------------------------

module rau_combine
  import rau_pkg::*;
#(
  parameter  int ENTRIES = 32,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,            // clock gate test enable
  input  logic [AGE_W-1:0]          age_limit,          // cycles an entry stays open

  // Pass bus from split
  input  logic                      pass_valid,         // pass offered
  output logic                      pass_ready,         // flop, pass taken when both high
  input  logic [OP_W-1:0]           pass_op,            // opcode
  input  logic [TAG_W-1:0]          pass_tag,           // warp instruction tag
  input  logic [BEAT_W-1:0]         pass_beat,          // beat of the instruction
  input  logic [SECTOR_W-1:0]       pass_sector,        // sector address
  input  logic [LANES-1:0]          pass_lane_mask,     // lanes of this pass
  input  logic [LANES*3-1:0]        pass_lane_word,     // word of each lane
  input  logic [LANES*DATA_W-1:0]   pass_lane_prefix,   // in-pass exclusive prefix
  input  logic [WORDS-1:0]          pass_word_mask,     // words touched
  input  logic [WORDS*DATA_W-1:0]   pass_word_total,    // per-word fold of the pass

  // Row allocator
  input  logic [1:0]                row_available,      // a row is ready in each bank
  input  logic [2*ROW_W-1:0]        row_next,           // row of each bank
  input  logic                      row_bank,           // bank for the pass
  output logic                      row_take,           // row used by C1

  // Record and lane context to return
  output logic                      record_write_valid, // flop, one per pass
  output logic [ROW_W-1:0]          record_write_row,   // record row
  output logic [RECORD_USED_W-1:0]  record_write_record,// contributor record, zero bits left out
  output logic [CONTEXT_USED_W-1:0] record_write_context,// lane fields, zero bits left out, from C4 registers

  // Entry state to issue
  output logic [ENTRIES-1:0]        entry_closed,       // closed, not picked, no pass in C2 or C3
  output logic [ENTRIES-1:0]        entry_oldest,       // oldest open entry, no pass in C2 or C3
  output logic [ENTRIES-1:0]        entry_hit,          // key match of the pass in C1
  output logic                      entries_low,        // fewer than three entries free

  // Pick from issue
  input  logic [ENTRIES-1:0]        pick,               // entry taken by I1, closes it

  // Operand read for issue
  input  logic                      issue_read_valid,   // I2 read request
  input  logic [ENTRY_W-1:0]        issue_read_entry,   // entry to read
  output logic                      issue_read_grant,   // read done, entry freed
  output logic [SECTOR_W-1:0]       issue_sector,       // fields of issue_read_entry
  output logic [OP_W-1:0]           issue_op,
  output logic [WORDS-1:0]          issue_word_mask,
  output logic [ROW_W-1:0]          issue_last_row,
  output logic [WORDS*DATA_W-1:0]   issue_read_data     // vector, cycle after the grant
);

  localparam int KEY_W       = SECTOR_W + OP_W;
  localparam int COUNT_W     = $clog2(PASS_LIMIT + 1);
  localparam int FREE_W      = $clog2(ENTRIES + 1);
  localparam int STORE_ROW_W = 6;
  localparam int PAIRS       = ENTRIES * (ENTRIES - 1) / 2;
  localparam int VECTOR_W    = WORDS * DATA_W;
  localparam int HISTORY     = 4;

  if (ENTRIES < 16 || ENTRIES > 48) begin : g_range
    $error("ENTRIES must lie in 16 to 48");
  end

  typedef struct packed {
    logic [OP_W-1:0]         op;
    logic [TAG_W-1:0]        tag;
    logic [BEAT_W-1:0]       beat;
    logic [SECTOR_W-1:0]     sector;
    logic [LANES-1:0]        lane_mask;
    logic [LANES*3-1:0]      lane_word;
    logic [LANES*DATA_W-1:0] lane_prefix;
    logic [WORDS-1:0]        word_mask;
    logic [VECTOR_W-1:0]     word_total;
  } pass_t;

  typedef struct packed {
    logic [OP_W-1:0]         op;
    logic [TAG_W-1:0]        tag;
    logic [BEAT_W-1:0]       beat;
    logic [LANES-1:0]        lane_mask;
    logic [LANES*3-1:0]      lane_word;
    logic [LANES*DATA_W-1:0] lane_prefix;
    logic [WORDS-1:0]        word_mask;
    logic [VECTOR_W-1:0]     word_total;
    logic [ENTRY_W-1:0]      entry;
    logic                    opened;
    logic [ROW_W-1:0]        row;
    logic [ROW_W-1:0]        prev_row;
  } stage_t;

  // Pair index of the age matrix, i < j
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // ==========================================================================
  // Input skid
  // ==========================================================================

  pass_t pass_in;
  pass_t main_pass;
  pass_t skid_pass;
  logic  main_valid;
  logic  skid_valid;
  logic  pass_accept;
  logic  main_free;
  logic  main_load;
  logic  main_clk;
  logic  skid_clk;
  logic  c1_advance;

  always_comb begin
    pass_in.op          = pass_op;
    pass_in.tag         = pass_tag;
    pass_in.beat        = pass_beat;
    pass_in.sector      = pass_sector;
    pass_in.lane_mask   = pass_lane_mask;
    pass_in.lane_word   = pass_lane_word;
    pass_in.lane_prefix = pass_lane_prefix;
    pass_in.word_mask   = pass_word_mask;
    pass_in.word_total  = pass_word_total;
  end

  assign pass_ready  = !skid_valid;
  assign pass_accept = pass_valid && !skid_valid;
  assign main_free   = !main_valid || c1_advance;
  assign main_load   = main_free && (skid_valid || pass_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || pass_accept;
      skid_valid <= 1'b0;
    end else if (pass_accept) begin
      skid_valid <= 1'b1;
    end
  end

  rau_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  rau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pass_accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_pass <= skid_valid ? skid_pass : pass_in;
  end

  always_ff @(posedge skid_clk) begin
    skid_pass <= pass_in;
  end

  // ==========================================================================
  // Entry table
  // ==========================================================================

  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_open;
  logic [ENTRIES-1:0]    entry_issued;
  logic [KEY_W-1:0]      entry_key       [ENTRIES];
  logic [COUNT_W-1:0]    entry_count     [ENTRIES];
  logic [AGE_W-1:0]      entry_remaining [ENTRIES];
  logic [ROW_W-1:0]      entry_last_row  [ENTRIES];
  logic [WORDS-1:0]      entry_word_mask [ENTRIES];
  logic [PAIRS-1:0]      entry_before;
  logic [FREE_W-1:0]     free_count;

  // C1 lookup
  logic [KEY_W-1:0]      c1_key;
  logic [ENTRIES-1:0]    match;
  logic                  hit;
  logic [ENTRY_W-1:0]    hit_entry;
  logic [ROW_W-1:0]      hit_last_row;
  logic [ROW_W-1:0]      c1_row;
  logic                  alloc_found;
  logic [ENTRY_W-1:0]    alloc_entry;
  logic [ENTRIES-1:0]    alloc_candidate;
  logic [ENTRIES-1:0]    candidate_load;
  logic                  c1_slot;
  logic [ENTRIES-1:0]    take_hit;
  logic [ENTRIES-1:0]    take_alloc;
  logic                  alloc_event;
  logic                  free_event;
  logic [ENTRIES-1:0]    free_entry;
  logic [ENTRIES-1:0]    busy;
  logic [ENTRIES-1:0]    eligible;

  assign c1_key = {main_pass.sector, main_pass.op};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_open[e] && (entry_key[e] == c1_key);
    end
  end

  assign hit       = |match;
  assign entry_hit = main_valid ? match : '0;

  // Hit entry and its last row, by one-hot select
  always_comb begin
    hit_entry    = '0;
    hit_last_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry    = hit_entry | (match[e] ? ENTRY_W'(e) : '0);
      hit_last_row = hit_last_row | (match[e] ? entry_last_row[e] : '0);
    end
  end

  assign c1_row = row_next[row_bank*ROW_W +: ROW_W];

  // Free entry for a miss
  rau_find_first #(
    .WIDTH (ENTRIES)
  ) u_alloc_search (
    .request (~entry_valid),
    .found   (alloc_found),
    .index   (alloc_entry)
  );

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_candidate[e] = alloc_found && (alloc_entry == ENTRY_W'(e));
    end
  end

  // The free candidate loads its key, row and order even when the pass hits
  // elsewhere. It is not valid, so this is harmless, and it keeps the late
  // hit signal off these enables.
  assign c1_slot        = main_valid && row_available[row_bank];
  assign candidate_load = main_valid ? alloc_candidate : '0;
  assign take_hit       = c1_slot ? match : '0;
  assign take_alloc     = (c1_slot && !hit) ? alloc_candidate : '0;
  assign c1_advance     = c1_slot && (hit || alloc_found);
  assign alloc_event    = c1_slot && !hit && alloc_found;
  assign row_take       = c1_advance;

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_open   <= '0;
      entry_issued <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (take_alloc[e]) begin
          entry_valid[e]  <= 1'b1;
          entry_open[e]   <= 1'b1;
          entry_issued[e] <= 1'b0;
        end else begin
          if (free_entry[e]) begin
            entry_valid[e] <= 1'b0;
          end
          if (pick[e]) begin
            entry_issued[e] <= 1'b1;
          end
          if (pick[e] || (take_hit[e] && entry_count[e] == COUNT_W'(PASS_LIMIT - 1))
              || (entry_open[e] && entry_remaining[e] == AGE_W'(1))) begin
            entry_open[e] <= 1'b0;
          end
        end
      end
    end
  end

  // Pass count and age
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_count[e]     <= '0;
        entry_remaining[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (candidate_load[e]) begin
          entry_count[e]     <= COUNT_W'(1);
          entry_remaining[e] <= age_limit;
        end else begin
          if (take_hit[e]) begin
            entry_count[e] <= entry_count[e] + 1'b1;
          end
          if (entry_open[e]) begin
            entry_remaining[e] <= entry_remaining[e] - 1'b1;
          end
        end
      end
    end
  end

  // Key, last row and word mask
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             key_clk;
    logic [KEY_W-1:0] key;

    rau_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (candidate_load[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= c1_key;
    end

    assign entry_key[e] = key;

    always_ff @(posedge clk) begin
      if (c1_slot && (match[e] || alloc_candidate[e])) begin
        entry_last_row[e] <= c1_row;
      end
      if (candidate_load[e]) begin
        entry_word_mask[e] <= main_pass.word_mask;
      end else if (take_hit[e]) begin
        entry_word_mask[e] <= entry_word_mask[e] | main_pass.word_mask;
      end
    end
  end

  // Open order, one bit per pair: entry i opened before entry j
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (candidate_load[j]) begin
          entry_before[pair(i, j)] <= 1'b1;
        end else if (candidate_load[i]) begin
          entry_before[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Free entries
  assign free_event = issue_read_valid && issue_read_grant;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_entry[e] = free_event && (issue_read_entry == ENTRY_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= FREE_W'(ENTRIES);
    end else if (alloc_event && !free_event) begin
      free_count <= free_count - 1'b1;
    end else if (free_event && !alloc_event) begin
      free_count <= free_count + 1'b1;
    end
  end

  assign entries_low = free_count < FREE_W'(3);

  // ==========================================================================
  // C2, operand read
  // ==========================================================================

  stage_t                 c2;
  stage_t                 c3;
  logic                   c2_valid;
  logic                   c3_valid;
  logic                   c3_forward;
  logic                   c2_forward;
  logic                   c2_local;
  logic                   c3_local;
  logic                   c2_read;
  logic                   c2_clk;
  logic                   c3_clk;
  logic                   store_read_enable;
  logic [STORE_ROW_W-1:0] store_read_row;
  logic [VECTOR_W-1:0]    store_read_data;
  logic [VECTOR_W-1:0]    store_write_data;
  logic [VECTOR_W-1:0]    store_write_mask;

  // Fold history, newest first
  logic [HISTORY-1:0]     history_valid;
  logic [ENTRY_W-1:0]     history_entry  [HISTORY];
  logic [VECTOR_W-1:0]    history_vector [HISTORY];
  logic [HISTORY-1:0]     history_match;
  logic                   history_hit;
  logic [VECTOR_W-1:0]    history_base;
  logic [VECTOR_W-1:0]    local_base;
  logic [VECTOR_W-1:0]    c3_local_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c2_valid <= c1_advance;
      c3_valid <= c2_valid;
    end
  end

  rau_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (main_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2.op          <= main_pass.op;
    c2.tag         <= main_pass.tag;
    c2.beat        <= main_pass.beat;
    c2.lane_mask   <= main_pass.lane_mask;
    c2.lane_word   <= main_pass.lane_word;
    c2.lane_prefix <= main_pass.lane_prefix;
    c2.word_mask   <= main_pass.word_mask;
    c2.word_total  <= main_pass.word_total;
    c2.entry       <= hit ? hit_entry : alloc_entry;
    c2.opened      <= !hit;
    c2.row         <= c1_row;
    c2.prev_row    <= hit_last_row;
  end

  // Newest history slot of this entry
  // Slots left by a freed entry are harmless, because the first pass of the
  // reopened entry is newer than any of them.
  always_comb begin
    for (int h = 0; h < HISTORY; h++) begin
      history_match[h] = history_valid[h] && (history_entry[h] == c2.entry);
    end
    history_base = '0;
    for (int h = HISTORY - 1; h >= 0; h--) begin
      if (history_match[h]) begin
        history_base = history_vector[h];
      end
    end
  end

  assign history_hit = |history_match;

  // Local base, identity for a new entry
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      if (c2.opened) begin
        local_base[w*DATA_W +: DATA_W] = identity(c2.op);
      end else begin
        local_base[w*DATA_W +: DATA_W] = history_base[w*DATA_W +: DATA_W];
      end
    end
  end

  // A pass right behind one of its own entry takes the C3 result instead,
  // because this read would return the row before that write.
  assign c2_forward = c3_valid && (c3.entry == c2.entry) && !c2.opened;
  assign c2_local   = c2.opened || history_hit;
  assign c2_read    = c2_valid && !c2_local && !c2_forward;

  assign store_read_enable = c2_read || issue_read_valid;
  assign store_read_row    = c2_read ? STORE_ROW_W'(c2.entry) : STORE_ROW_W'(issue_read_entry);
  assign issue_read_grant  = !c2_read;
  assign issue_read_data   = store_read_data;

  // Fields of the entry being issued
  always_comb begin
    issue_sector    = '0;
    issue_op        = '0;
    issue_word_mask = '0;
    issue_last_row  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_read_entry == ENTRY_W'(e)) begin
        issue_sector    = issue_sector | entry_key[e][KEY_W-1:OP_W];
        issue_op        = issue_op | entry_key[e][OP_W-1:0];
        issue_word_mask = issue_word_mask | entry_word_mask[e];
        issue_last_row  = issue_last_row | entry_last_row[e];
      end
    end
  end

  // Issue view of the table
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      busy[e] = (c2_valid && c2.entry == ENTRY_W'(e)) || (c3_valid && c3.entry == ENTRY_W'(e));
    end
  end

  assign entry_closed = entry_valid & ~entry_open & ~entry_issued & ~busy;
  assign eligible     = entry_open & ~busy;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          blocked = blocked | (eligible[j] & entry_before[pair(j, i)]);
        end else if (j > i) begin
          blocked = blocked | (eligible[j] & !entry_before[pair(i, j)]);
        end
      end
      entry_oldest[i] = eligible[i] && !blocked;
    end
  end

  // ==========================================================================
  // C3, fold and write back
  // ==========================================================================

  logic [VECTOR_W-1:0]      base;
  logic [VECTOR_W-1:0]      folded;
  logic [LANES*DATA_W-1:0]  lane_base;
  logic [WORDS-1:0]         c3_word_mask;
  logic                     history_clk;
  logic                     record_clk;

  rau_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3            <= c2;
    c3_forward    <= c2_forward;
    c3_local      <= c2_local;
    c3_local_base <= local_base;
  end

  // Base is the last fold, the history or identity, else the store row
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      if (c3_forward) begin
        base[w*DATA_W +: DATA_W] = history_vector[0][w*DATA_W +: DATA_W];
      end else if (c3_local) begin
        base[w*DATA_W +: DATA_W] = c3_local_base[w*DATA_W +: DATA_W];
      end else begin
        base[w*DATA_W +: DATA_W] = store_read_data[w*DATA_W +: DATA_W];
      end
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_fold
    rau_apply u_apply (
      .op     (c3.op),
      .a      (base[w*DATA_W +: DATA_W]),
      .b      (c3.word_total[w*DATA_W +: DATA_W]),
      .result (folded[w*DATA_W +: DATA_W])
    );
  end

  // Icarus cannot select a struct member by a loop index, so the mask is
  // copied out first.
  assign c3_word_mask = c3.word_mask;

  // A new entry writes every word so that its row is complete
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      store_write_mask[w*DATA_W +: DATA_W] = {DATA_W{c3.opened || c3_word_mask[w]}};
    end
  end

  assign store_write_data = folded;

  // History shift, slot 0 also forwards to the next pass
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else if (c3_valid) begin
      history_valid <= {history_valid[HISTORY-2:0], 1'b1};
    end
  end

  rau_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_entry[0]  <= c3.entry;
    history_vector[0] <= folded;
    for (int h = 1; h < HISTORY; h++) begin
      history_entry[h]  <= history_entry[h-1];
      history_vector[h] <= history_vector[h-1];
    end
  end

  // Lane bases, taken before the fold
  for (genvar l = 0; l < LANES; l++) begin : g_lane_base
    logic [2:0] word;

    assign word                          = c3.lane_word[l*3 +: 3];
    assign lane_base[l*DATA_W +: DATA_W] = base[word*DATA_W +: DATA_W];
  end

  // Operand store, two words per macro
  for (genvar m = 0; m < 4; m++) begin : g_store
    rau_ram_operand u_ram (
      .clk           (clk),
      .read_enable   (store_read_enable),
      .read_address  (store_read_row),
      .read_data     (store_read_data[m*64 +: 64]),
      .write_enable  (c3_valid),
      .write_address (STORE_ROW_W'(c3.entry)),
      .write_data    (store_write_data[m*64 +: 64]),
      .write_mask    (store_write_mask[m*64 +: 64])
    );
  end

  // ==========================================================================
  // C4, record and context out
  // ==========================================================================

  logic [OP_W-1:0]          c4_op;
  logic                     c4_opened;
  logic [ROW_W-1:0]         c4_prev_row;
  logic [LANES-1:0]         c4_lane_mask;
  logic [BEAT_W-1:0]        c4_beat;
  logic [TAG_W-1:0]         c4_tag;
  logic [LANES*3-1:0]       c4_lane_word;
  logic [LANES*DATA_W-1:0]  c4_lane_base;
  logic [LANES*DATA_W-1:0]  c4_lane_prefix;
  logic [LANES*DATA_W-1:0]  lane_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write_valid <= 1'b0;
    end else begin
      record_write_valid <= c3_valid;
    end
  end

  rau_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_write_row <= c3.row;
    c4_op            <= c3.op;
    c4_opened        <= c3.opened;
    c4_prev_row      <= c3.prev_row;
    c4_lane_mask     <= c3.lane_mask;
    c4_beat          <= c3.beat;
    c4_tag           <= c3.tag;
    c4_lane_word     <= c3.lane_word;
    c4_lane_base     <= lane_base;
    c4_lane_prefix   <= c3.lane_prefix;
  end

  assign record_write_record = {c4_op, c4_opened, c4_prev_row, c4_lane_mask, c4_beat, c4_tag};

  // Lane prefixes
  // They are formed a stage after the fold, from the registered lane base,
  // to keep the lane word select and a second add off the operand read path.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rau_apply u_apply (
      .op     (c4_op),
      .a      (c4_lane_base[l*DATA_W +: DATA_W]),
      .b      (c4_lane_prefix[l*DATA_W +: DATA_W]),
      .result (lane_result[l*DATA_W +: DATA_W])
    );

    assign record_write_context[l*FIELD_USED_W +: FIELD_USED_W] = {c4_lane_word[l*3 +: 3], lane_result[l*DATA_W +: DATA_W]};
  end

endmodule
