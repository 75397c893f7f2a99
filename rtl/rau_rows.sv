// ----------------------------------------------------------------------------
// rau_rows.sv
// Record row allocator, two banks
// ----------------------------------------------------------------------------

module rau_rows
  import rau_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Allocation to combine
  output logic [1:0]         row_available,  // a row is offered in each bank
  output logic [2*ROW_W-1:0] row_next,       // row of each bank, bank b at [b*ROW_W +: ROW_W]
  output logic               row_bank,       // bank for the next pass
  input  logic               row_take,       // a row is used

  // Write buffer occupancy
  input  logic [1:0][3:0]    bank_pending,   // buffered writes of each bank

  // Release from return
  input  logic               row_free_valid, // row is free again
  input  logic [ROW_W-1:0]   row_free_row    // row released
);

  localparam int BANK_ROWS = ROWS / 2;
  localparam int BANK_W    = ROW_W - 1;

  logic [2*BANK_ROWS-1:0]    free_map;       // bank b at [b*BANK_ROWS +: BANK_ROWS]
  logic [1:0]                slot_valid;
  logic [1:0][BANK_W-1:0]    slot_row;
  logic                      last_bank;

  logic [1:0]                search_found;
  logic [1:0][BANK_W-1:0]    search_row;
  logic [1:0]                take;
  logic [1:0]                refill;
  logic [1:0]                release_row;

  // Next free row of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_search
    rau_find_first #(
      .WIDTH (BANK_ROWS)
    ) u_search (
      .request (free_map[bank*BANK_ROWS +: BANK_ROWS]),
      .found   (search_found[bank]),
      .index   (search_row[bank])
    );
  end

  // Bank choice
  // Passes take the two banks in turn, so that writes and, with responses in
  // op order, the walk's reads spread evenly over them. Once the banks' rows
  // in use differ by USE_SPREAD or more, every pass takes the bank with fewer
  // until they are closer. Steering every pass by rows in use instead lets
  // the banks swing apart when the emptier bank sits at the load limit, and
  // steering by load alone lets them drift. Records of one op may share a
  // bank, since the walk reads one record a cycle from either bank. A bank's
  // ready row is offered only while its load is below seven, so the write
  // buffer never holds eight writes for the bank that the walk reads; a pass
  // then takes the other bank. When one bank is out of rows and the walk
  // keeps reading the other, the pass waits in C1 and the walk never does.
  localparam int LOAD_LIMIT = 7;
  localparam int USE_SPREAD = 8;

  logic [2:0]      flight_valid;
  logic [2:0]      flight_bank;
  logic [1:0][4:0] bank_load;
  logic [1:0]      offer;

  // Rows in use in bank 0 less those in bank 1: taken by a pass and not yet
  // released by the return or retire walk. A ready row counts as free.
  localparam int USE_W = ROW_W + 1;

  logic signed [USE_W-1:0] use_surplus;
  logic signed [USE_W-1:0] use_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], row_take};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[1:0], row_bank};
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_load[bank] = 5'(bank_pending[bank]);
      for (int stage = 0; stage < 3; stage++) begin
        bank_load[bank] = bank_load[bank] + 5'(flight_valid[stage] && flight_bank[stage] == bank[0]);
      end
      offer[bank] = slot_valid[bank] && bank_load[bank] < 5'(LOAD_LIMIT);
    end
    if (offer != 2'b11) begin
      row_bank = offer[1];
    end else if (use_surplus >= USE_W'(USE_SPREAD) || use_surplus <= -USE_W'(USE_SPREAD)) begin
      row_bank = !use_surplus[USE_W-1];
    end else begin
      row_bank = !last_bank;
    end
  end

  assign row_available = offer;
  assign row_next      = {slot_row[1], 1'b1, slot_row[0], 1'b0};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      take[bank]        = row_take && (row_bank == bank[0]);
      refill[bank]      = (!slot_valid[bank] || take[bank]) && search_found[bank];
      release_row[bank] = row_free_valid && (row_free_row[0] == bank[0]);
    end
  end

  // The release is known at the start of the cycle and the pass late in C1,
  // so the pass only selects between precomputed counts
  always_comb begin
    use_released = use_surplus;
    if (release_row[0]) begin
      use_released = use_released - USE_W'(1);
    end else if (release_row[1]) begin
      use_released = use_released + USE_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      use_surplus <= '0;
    end else if (take[0]) begin
      use_surplus <= use_released + USE_W'(1);
    end else if (take[1]) begin
      use_surplus <= use_released - USE_W'(1);
    end else begin
      use_surplus <= use_released;
    end
  end

  // Prefetched rows
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (refill[bank]) begin
          slot_valid[bank] <= 1'b1;
        end else if (take[bank]) begin
          slot_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (refill[bank]) begin
        slot_row[bank] <= search_row[bank];
      end
    end
  end

  // Free map
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < BANK_ROWS; row++) begin
          if (release_row[bank] && row_free_row[ROW_W-1:1] == BANK_W'(row)) begin
            free_map[bank*BANK_ROWS + row] <= 1'b1;
          end else if (refill[bank] && search_row[bank] == BANK_W'(row)) begin
            free_map[bank*BANK_ROWS + row] <= 1'b0;
          end
        end
      end
    end
  end

  // Bank of the last row taken
  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank <= 1'b0;
    end else if (row_take) begin
      last_bank <= row_bank;
    end
  end

endmodule
