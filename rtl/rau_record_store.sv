// ----------------------------------------------------------------------------
// rau_record_store.sv
// Contributor records and lane context with write buffer
// ----------------------------------------------------------------------------

module rau_record_store
  import rau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Write from the combine stage, never stalled
  input  logic                      write_valid,
  input  logic [ROW_W-1:0]          write_row,
  input  logic [RECORD_USED_W-1:0]  write_record,
  input  logic [CONTEXT_USED_W-1:0] write_context,

  // Read from the walk
  input  logic                      read_request,
  input  logic [ROW_W-1:0]          read_row,
  output logic [RECORD_W-1:0]       read_record,
  output logic [CONTEXT_W-1:0]      read_context,

  // Buffered writes of each bank, for the bank choice of new rows
  output logic [1:0][3:0]           bank_pending
);

  localparam int BUFFER = 8;
  localparam int MACROS = CONTEXT_W / 128;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic [BUFFER-1:0]    entry_valid;
  logic [ROW_W-1:0]     entry_row     [BUFFER];
  logic [RECORD_W-1:0]  entry_record  [BUFFER];
  logic [CONTEXT_W-1:0] entry_context [BUFFER];
  logic [BUFFER-1:0]    entry_older   [BUFFER];

  logic              full;
  logic [BUFFER-1:0] entry_bank;
  logic [BUFFER-1:0] victim;
  logic [BUFFER-1:0] oldest_in_bank [2];
  logic [BUFFER-1:0] first_free;
  logic [BUFFER-1:0] allocate;
  logic [BUFFER-1:0] drained;
  logic [1:0]        pending_bank;
  logic [1:0]        read_on_bank;
  logic [1:0]        drain_bank;

  always_comb begin
    full = &entry_valid;
    for (int i = 0; i < BUFFER; i++) begin
      entry_bank[i] = entry_row[i][0];
    end
  end

  // Age order
  // entry_older[i][j] is set while entry i was written before entry j.
  always_comb begin
    for (int i = 0; i < BUFFER; i++) begin
      oldest_in_bank[0][i] = entry_valid[i] && !entry_bank[i];
      oldest_in_bank[1][i] = entry_valid[i] && entry_bank[i];
      for (int j = 0; j < BUFFER; j++) begin
        if (j != i && entry_valid[j] && entry_older[j][i] && entry_bank[j] == entry_bank[i]) begin
          oldest_in_bank[0][i] = 1'b0;
          oldest_in_bank[1][i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pending_bank[b] = |oldest_in_bank[b];
    end
  end

  // Occupancy by bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_pending[0] <= '0;
      bank_pending[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_pending[b] <= bank_pending[b] + 4'(write_valid && write_row[0] == b[0]) - 4'(drain_bank[b]);
      end
    end
  end

  // Bank arbitration
  // A read wins its bank and the other bank drains. The bank choice keeps
  // at most seven writes for either bank, so a write that arrives at a full
  // buffer always finds an entry draining on the other bank. A read is
  // issued even while its row is buffered and takes its data from the
  // forward below. This keeps the row compare out of the macro address.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_on_bank[b] = read_request && (read_row[0] == b[0]);
      drain_bank[b]   = pending_bank[b] && !read_on_bank[b];
    end
    drained = (drain_bank[0] ? oldest_in_bank[0] : '0) | (drain_bank[1] ? oldest_in_bank[1] : '0);
  end

  // Allocation
  // When full, the new write takes an entry that drains this cycle, which is
  // never on the bank of the read.
  always_comb begin
    first_free = '0;
    for (int i = BUFFER - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free    = '0;
        first_free[i] = 1'b1;
      end
    end
    victim   = drain_bank[0] ? oldest_in_bank[0] : oldest_in_bank[1];
    allocate = write_valid ? (full ? victim : first_free) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drained) | allocate;
    end
  end

  // An allocated entry becomes younger than every other. At most one entry
  // is allocated a cycle. No entry is older than itself, so the diagonal is
  // a constant and not a flop.
  for (genvar i = 0; i < BUFFER; i++) begin : g_older
    for (genvar j = 0; j < BUFFER; j++) begin : g_pair
      if (i == j) begin : g_self
        assign entry_older[i][j] = 1'b0;
      end else begin : g_other
        logic older;

        always_ff @(posedge clk) begin
          if (rst || allocate[i]) begin
            older <= 1'b0;
          end else if (allocate[j]) begin
            older <= 1'b1;
          end
        end

        assign entry_older[i][j] = older;
      end
    end
  end

  // Entry data
  for (genvar i = 0; i < BUFFER; i++) begin : g_entry
    logic entry_clk;

    rau_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ROW_W-1:0]         row;
    logic [RECORD_USED_W-1:0] record;
    logic [CONTEXT_W-1:0]     lane_context;

    always_ff @(posedge entry_clk) begin
      row    <= write_row;
      record <= write_record;
    end

    // Lane fields take their zero bits back for the macros and the forward
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [FIELD_USED_W-1:0] field;

      always_ff @(posedge entry_clk) begin
        field <= write_context[lane*FIELD_USED_W +: FIELD_USED_W];
      end

      assign lane_context[lane*SLOT_W +: SLOT_W] = SLOT_W'(field);
    end

    assign entry_row[i]     = row;
    assign entry_record[i]  = RECORD_W'(record);
    assign entry_context[i] = lane_context;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [RECORD_W-1:0]  bank_record  [2];
  logic [CONTEXT_W-1:0] bank_context [2];
  logic                 read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 enable;
    logic [7:0]           address;
    logic [ROW_W-1:0]     drain_row;
    logic [RECORD_W-1:0]  drain_record;
    logic [CONTEXT_W-1:0] drain_context;

    // Drain select
    always_comb begin
      drain_row     = '0;
      drain_record  = '0;
      drain_context = '0;
      for (int i = 0; i < BUFFER; i++) begin
        if (oldest_in_bank[b][i]) begin
          drain_row     = drain_row | entry_row[i];
          drain_record  = drain_record | entry_record[i];
          drain_context = drain_context | entry_context[i];
        end
      end
      enable  = read_on_bank[b] || drain_bank[b];
      address = read_on_bank[b] ? read_row[ROW_W-1:1] : drain_row[ROW_W-1:1];
    end

    rau_ram_record u_record (
      .clk          (clk),
      .enable       (enable),
      .write_enable (drain_bank[b]),
      .address      (address),
      .write_data   (drain_record),
      .read_data    (bank_record[b])
    );

    for (genvar m = 0; m < MACROS; m++) begin : g_context
      rau_ram_context u_context (
        .clk          (clk),
        .enable       (enable),
        .write_enable (drain_bank[b]),
        .address      (address),
        .write_data   (drain_context[m*128 +: 128]),
        .read_data    (bank_context[b][m*128 +: 128])
      );
    end
  end

  // ==========================================================================
  // Forward from the write buffer
  // ==========================================================================

  // A read whose row is buffered, or arriving this cycle, takes the newest
  // such write instead of the macro data. The buffered entry still drains in
  // order. A row freed after a forwarded read can be written again before its
  // old entry drains, so a later match picks the newest entry.
  //
  // Only the entry that holds the copy is registered at the read, and the
  // copy is selected from the entry registers in the read-data cycle. A write
  // that arrives with the read is held by the entry it allocates. The chosen
  // entry keeps its data through the read-data cycle: a full buffer hands the
  // new write an entry that drains on the bank that the read leaves free, so
  // the entry read is not the one reallocated; without a full buffer, only a
  // free entry is allocated.
  logic [BUFFER-1:0] entry_match;
  logic [BUFFER-1:0] entry_newest;
  logic              write_match;
  logic              forward_match;
  logic [BUFFER-1:0] forward_next;

  always_comb begin
    write_match = write_valid && write_row == read_row;
    for (int i = 0; i < BUFFER; i++) begin
      entry_match[i] = entry_valid[i] && entry_row[i] == read_row;
    end
    for (int i = 0; i < BUFFER; i++) begin
      entry_newest[i] = entry_match[i];
      for (int j = 0; j < BUFFER; j++) begin
        if (j != i && entry_match[j] && entry_older[i][j]) begin
          entry_newest[i] = 1'b0;
        end
      end
    end
    forward_match = write_match || |entry_match;
    forward_next  = write_match ? allocate : entry_newest;
  end

`ifndef SYNTHESIS
  // Simulation check of the bank choice's limit: a write never meets a full
  // buffer with nothing to drain
  always_ff @(posedge clk) begin
    if (!rst && write_valid && full && !drain_bank[0] && !drain_bank[1]) begin
      $fatal(1, "rau_record_store: write arrives at a full buffer with no entry draining");
    end
  end

  // Simulation check of the occupancy counts
  logic [3:0] pending_count [2];

  always_comb begin
    pending_count[0] = '0;
    pending_count[1] = '0;
    for (int i = 0; i < BUFFER; i++) begin
      if (entry_valid[i]) begin
        pending_count[entry_bank[i]] = pending_count[entry_bank[i]] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (pending_count[0] != bank_pending[0] || pending_count[1] != bank_pending[1])) begin
      $fatal(1, "rau_record_store: bank occupancy count differs from the buffer");
    end
  end

  // Simulation check of the argument above: the entry chosen for a forward
  // is never reallocated at the read, except by the write it forwards.
  always_ff @(posedge clk) begin
    if (!rst && read_request && !write_match && |(entry_newest & allocate)) begin
      $fatal(1, "rau_record_store: forwarded entry reallocated at its read");
    end
  end
`endif

  logic                 forward_hit;
  logic [BUFFER-1:0]    forward_select;
  logic [RECORD_W-1:0]  forward_record;
  logic [CONTEXT_W-1:0] forward_context;

  // Read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank      <= 1'b0;
      forward_hit    <= 1'b0;
      forward_select <= '0;
    end else if (read_request) begin
      read_bank      <= read_row[0];
      forward_hit    <= forward_match;
      forward_select <= forward_next;
    end
  end

  always_comb begin
    forward_record  = '0;
    forward_context = '0;
    for (int i = 0; i < BUFFER; i++) begin
      if (forward_select[i]) begin
        forward_record  = forward_record | entry_record[i];
        forward_context = forward_context | entry_context[i];
      end
    end
    read_record  = forward_hit ? forward_record : bank_record[read_bank];
    read_context = forward_hit ? forward_context : bank_context[read_bank];
  end

endmodule
