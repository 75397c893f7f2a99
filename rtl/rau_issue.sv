// ----------------------------------------------------------------------------
// rau_issue.sv
// Issue stages I1 to I3, remote-op egress
// ----------------------------------------------------------------------------

module rau_issue
  import rau_pkg::*;
#(
  parameter  int ENTRIES = 32,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_hs,           // handshake reset for rop_valid
  input  logic                    scan_en,          // clock gate test enable

  // Entry state from combine
  input  logic [ENTRIES-1:0]      entry_closed,     // closed, not picked, no pass in C2 or C3
  input  logic [ENTRIES-1:0]      entry_oldest,     // oldest open entry, no pass in C2 or C3
  input  logic [ENTRIES-1:0]      entry_hit,        // key match of the pass in C1
  input  logic                    entries_low,      // fewer than three entries free
  output logic [ENTRIES-1:0]      pick,             // entry taken by I1

  // Operand read through combine
  output logic                    issue_read_valid, // I2 read request
  output logic [ENTRY_W-1:0]      issue_read_entry, // entry to read
  input  logic                    issue_read_grant, // read done, entry freed
  input  logic [SECTOR_W-1:0]     issue_sector,     // fields of issue_read_entry
  input  logic [OP_W-1:0]         issue_op,
  input  logic [WORDS-1:0]        issue_word_mask,
  input  logic [ROW_W-1:0]        issue_last_row,
  input  logic [WORDS*DATA_W-1:0] issue_read_data,  // vector, cycle after the grant

  // Egress credit
  input  logic                    credit_available, // at least one credit held
  output logic                    credit_take,      // one credit used, rop_valid next cycle

  // Remote op at the east pins
  output logic                    rop_valid,        // flop, one cycle per op
  output logic [ROW_W-1:0]        rop_id,           // last record row of the op
  output logic [OP_W-1:0]         rop_op,           // opcode
  output logic [SECTOR_W-1:0]     rop_addr,         // sector address
  output logic [WORDS-1:0]        rop_mask,         // words to update
  output logic [WORDS*DATA_W-1:0] rop_data,         // operand vector, zero outside rop_mask

  // Op sent, to return and counters
  output logic                    sent_valid,       // op leaves this cycle
  output logic [ROW_W-1:0]        sent_id,          // its rop_id
  output logic                    op_sent           // counter event
);

  // ==========================================================================
  // I1, pick
  // ==========================================================================

  logic [ENTRIES-1:0] rotate_mask;
  logic [ENTRIES-1:0] closed_upper;
  logic               upper_found;
  logic [ENTRY_W-1:0] upper_entry;
  logic               closed_found;
  logic [ENTRY_W-1:0] closed_entry;
  logic               forced;
  logic [ENTRY_W-1:0] oldest_entry;
  logic               i2_valid;
  logic               i2_advance;
  logic               i2_open;
  logic               pick_valid;
  logic [ENTRY_W-1:0] pick_entry;

  // Closed entries in rotation, starting above the last one taken
  assign closed_upper = entry_closed & rotate_mask;

  rau_find_first #(
    .WIDTH (ENTRIES)
  ) u_upper_search (
    .request (closed_upper),
    .found   (upper_found),
    .index   (upper_entry)
  );

  rau_find_first #(
    .WIDTH (ENTRIES)
  ) u_closed_search (
    .request (entry_closed),
    .found   (closed_found),
    .index   (closed_entry)
  );

  // The oldest open entry goes only when C1 does not hit it in this cycle
  assign forced = entries_low && |(entry_oldest & ~entry_hit);

  always_comb begin
    oldest_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_entry = oldest_entry | (entry_oldest[e] ? ENTRY_W'(e) : '0);
    end
  end

  assign i2_open    = !i2_valid || i2_advance;
  assign pick_valid = i2_open && (closed_found || forced);

  always_comb begin
    if (upper_found) begin
      pick_entry = upper_entry;
    end else if (closed_found) begin
      pick_entry = closed_entry;
    end else begin
      pick_entry = oldest_entry;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pick[e] = pick_valid && (pick_entry == ENTRY_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_mask <= '1;
    end else if (pick_valid && closed_found) begin
      for (int e = 0; e < ENTRIES; e++) begin
        rotate_mask[e] <= (ENTRY_W'(e) > pick_entry);
      end
    end
  end

  // ==========================================================================
  // I2, operand read
  // ==========================================================================

  logic                    held;
  logic                    flight_valid;
  logic [ROW_W-1:0]        flight_id;
  logic [OP_W-1:0]         flight_op;
  logic [SECTOR_W-1:0]     flight_addr;
  logic [WORDS-1:0]        flight_mask;
  logic                    capture_ok;
  logic                    send;

  // Read only if the pin registers can take the data in the next cycle,
  // because a later read by C2 replaces the macro's output.
  assign capture_ok       = !((held || flight_valid) && !credit_available);
  assign issue_read_valid = i2_valid && capture_ok;
  assign i2_advance       = issue_read_valid && issue_read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      i2_valid <= 1'b0;
    end else if (pick_valid) begin
      i2_valid <= 1'b1;
    end else if (i2_advance) begin
      i2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      issue_read_entry <= pick_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= i2_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (i2_advance) begin
      flight_id   <= issue_last_row;
      flight_op   <= issue_op;
      flight_addr <= issue_sector;
      flight_mask <= issue_word_mask;
    end
  end

  // ==========================================================================
  // I3, east pins
  // ==========================================================================

  logic rop_clk;

  assign send        = (held || flight_valid) && credit_available;
  assign credit_take = send;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= (held || flight_valid) && !credit_available;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      rop_valid <= 1'b0;
    end else begin
      rop_valid <= send;
    end
  end

  rau_clock_gate u_rop_gate (
    .clk         (clk),
    .enable      (flight_valid),
    .test_enable (scan_en),
    .gated_clk   (rop_clk)
  );

  // Header fields are reset and ungated, so that no control output is unknown
  // after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      rop_id   <= '0;
      rop_op   <= '0;
      rop_mask <= '0;
    end else if (flight_valid) begin
      rop_id   <= flight_id;
      rop_op   <= flight_op;
      rop_mask <= flight_mask;
    end
  end

  always_ff @(posedge rop_clk) begin
    rop_addr <= flight_addr;
    for (int w = 0; w < WORDS; w++) begin
      rop_data[w*DATA_W +: DATA_W] <= flight_mask[w] ? issue_read_data[w*DATA_W +: DATA_W] : '0;
    end
  end

  assign sent_valid = rop_valid;
  assign sent_id    = rop_id;
  assign op_sent    = rop_valid;

endmodule
