// ----------------------------------------------------------------------------
// rau_bank_choice_formal.sv
// Proof harness of the row bank choice and write buffer
// ----------------------------------------------------------------------------

module rau_bank_choice_formal
  import rau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // C1
  input  logic                      row_take,
  input  logic [ROW_W-2:0]          write_address,
  input  logic [RECORD_USED_W-1:0]  write_record,
  input  logic [CONTEXT_USED_W-1:0] write_context,

  // Walk
  input  logic                      read_request,
  input  logic [ROW_W-1:0]          read_row,
  input  logic                      row_free_valid,
  input  logic [ROW_W-1:0]          row_free_row
);

  localparam int BUFFER = 8;

  logic [1:0]           row_available;
  logic [2*ROW_W-1:0]   row_next;
  logic                 row_bank;
  logic [1:0][3:0]      bank_pending;
  logic                 write_valid;
  logic [ROW_W-1:0]     write_row;
  logic [RECORD_W-1:0]  read_record;
  logic [CONTEXT_W-1:0] read_context;

  logic rows_rst;

  rau_rows u_rows (
    .clk            (clk),
    .rst            (rows_rst),
    .row_available  (row_available),
    .row_next       (row_next),
    .row_bank       (row_bank),
    .row_take       (row_take),
    .bank_pending   (bank_pending),
    .row_free_valid (row_free_valid),
    .row_free_row   (row_free_row)
  );

  rau_record_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_record  (write_record),
    .write_context (write_context),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_record   (read_record),
    .read_context  (read_context),
    .bank_pending  (bank_pending)
  );

  // ==========================================================================
  // C1 to C3
  // ==========================================================================

  // A pass taken in C1 reaches the store three cycles later, on the bank
  // chosen at the take. Its address within the bank is any value.
  logic [2:0] pass_valid;
  logic [2:0] pass_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= '0;
    end else begin
      pass_valid <= {pass_valid[1:0], row_take};
    end
    pass_bank <= {pass_bank[1:0], row_bank};
  end

  assign write_valid = pass_valid[2];
  assign write_row   = {write_address, pass_bank[2]};

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started      = 1'b0;
  logic reset_before = 1'b1;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    reset_before <= rst;
  end

  // The allocator is left out of the first reset, so it starts idle with any
  // set of rows in use, as after a long run whose rows are not yet freed. A
  // bank can then run out of rows within a few cycles, where a full reset
  // would need 256 passes on that bank first. Its count of rows in use starts
  // at any value, which covers every bank choice between two offered banks.
  assign rows_rst = rst && started;

  // A freed row must be in use, neither free nor held ready
  logic [ROW_W-2:0] free_index;
  logic             free_ready;

  always_comb begin
    free_index = row_free_row[ROW_W-1:1];
    free_ready = u_rows.slot_valid[row_free_row[0]] && u_rows.slot_row[row_free_row[0]] == free_index;
  end

  // C1 takes only an offered row
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_rows.flight_valid == '0 && u_rows.slot_valid == 2'b00);
    end
    if (row_take) begin
      assume (row_available[row_bank]);
    end
    if (row_free_valid) begin
      assume (!u_rows.free_map[{row_free_row[0], free_index}] && !free_ready);
    end
  end

`ifdef BOTH_READY
  // Both banks keep a ready row, except in the cycle after a reset. The
  // bank choice can still fill the bank that the walk reads up to the load
  // limit.
  always_comb begin
    if (!reset_before) begin
      assume (u_rows.slot_valid == 2'b11);
    end
  end
`endif

  // ==========================================================================
  // Invariants
  // ==========================================================================

  logic [1:0][3:0] entry_count;
  logic [1:0][4:0] load;

  always_comb begin
    entry_count = '0;
    for (int i = 0; i < BUFFER; i++) begin
      if (u_store.entry_valid[i]) begin
        entry_count[u_store.entry_bank[i]] = entry_count[u_store.entry_bank[i]] + 1'b1;
      end
    end
  end

  // Writes buffered or taken in the last three cycles
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      load[b] = 5'(bank_pending[b]);
      for (int stage = 0; stage < 3; stage++) begin
        load[b] = load[b] + 5'(pass_valid[stage] && pass_bank[stage] == b[0]);
      end
    end
  end

  // Passes in flight as the allocator counts them
  always_comb begin
    if (started) begin
      flight: assert (u_rows.flight_valid == pass_valid);
      flight_bank: assert (((u_rows.flight_bank ^ pass_bank) & pass_valid) == '0);
    end
  end

  // Age order is a total order on the valid entries
  logic [BUFFER-1:0] valid;
  logic [BUFFER-1:0] older [BUFFER];

  always_comb begin
    valid = u_store.entry_valid;
    for (int i = 0; i < BUFFER; i++) begin
      older[i] = u_store.entry_older[i];
    end
  end

  for (genvar i = 0; i < BUFFER; i++) begin : g_first
    for (genvar j = 0; j < BUFFER; j++) begin : g_second
      if (i != j) begin : g_pair
        always_comb begin
          if (started && valid[i] && valid[j]) begin
            age_order: assert (older[i][j] != older[j][i]);
          end
        end

        for (genvar k = 0; k < BUFFER; k++) begin : g_third
          if (k != i && k != j) begin : g_chain
            always_comb begin
              if (started && valid[i] && valid[j] && valid[k] && older[i][j] && older[j][k]) begin
                age_chain: assert (older[i][k]);
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Every write is given an entry
  always_comb begin
    if (started && !rst && write_valid && u_store.full) begin
      no_overflow: assert (u_store.drain_bank != 2'b00);
    end
  end

  // Neither bank holds or expects more than seven writes
  always_comb begin
    if (started) begin
      pending_limit: assert (bank_pending[0] <= 4'd7 && bank_pending[1] <= 4'd7
                             && load[0] <= 5'd7 && load[1] <= 5'd7);
    end
  end

  // Occupancy counts match the buffer
  always_comb begin
    if (started) begin
      pending_count: assert (bank_pending == entry_count);
    end
  end

  // A pass never waits in C1 while both banks have a ready row
  always_comb begin
    if (started && u_rows.slot_valid == 2'b11) begin
      both_offered: assert (row_available[row_bank]);
    end
  end

`ifdef COVER
  // Reachable cases
  always_comb begin
    if (started) begin
      write_held: cover (write_valid && read_request && read_row[0] == write_row[0]);
`ifdef BOTH_READY
      bank_seven: cover (bank_pending[0] == 4'd7);
`else
      spread_fewer: cover (row_take && row_available == 2'b11 && row_bank == u_rows.last_bank
                           && (u_rows.use_surplus == 10'sd8 ? row_bank
                               : u_rows.use_surplus == -10'sd8 && !row_bank));
      turn_fuller: cover (row_take && row_available == 2'b11 && row_bank != u_rows.last_bank
                          && (u_rows.use_surplus == 10'sd7 ? !row_bank
                              : u_rows.use_surplus == -10'sd7 && row_bank));
      full_write: cover (!rst && write_valid && u_store.full);
      bank_limit: cover (bank_pending[0] == 4'd7 && read_request && !read_row[0]);
      offer_held: cover (u_rows.slot_valid[0] && !row_available[0] && row_take);
      last_row: cover (u_rows.take[1] && !u_rows.search_found[1]);
`endif
    end
  end
`endif

endmodule
