// ----------------------------------------------------------------------------
// rau_rows_formal.sv
// Proof harness of the count of rows in use
// ----------------------------------------------------------------------------

module rau_rows_formal
  import rau_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // C1
  input  logic             row_take,
  input  logic [1:0][3:0]  bank_pending,

  // Walk
  input  logic             row_free_valid,
  input  logic [ROW_W-1:0] row_free_row
);

  localparam int BANK_ROWS = ROWS / 2;
  localparam int BANK_W    = ROW_W - 1;
  localparam int GROUP_W   = 2;

  logic [1:0]         row_available;
  logic [2*ROW_W-1:0] row_next;
  logic               row_bank;

  rau_rows u_rows (
    .clk            (clk),
    .rst            (rst),
    .row_available  (row_available),
    .row_next       (row_next),
    .row_bank       (row_bank),
    .row_take       (row_take),
    .bank_pending   (bank_pending),
    .row_free_valid (row_free_valid),
    .row_free_row   (row_free_row)
  );

  logic [1:0][BANK_ROWS-1:0] free_map;
  logic [1:0]                slot_valid;
  logic signed [9:0]         surplus;

  always_comb begin
    free_map   = u_rows.free_map;
    slot_valid = u_rows.slot_valid;
    surplus    = u_rows.use_surplus;
  end

  // ==========================================================================
  // Free rows
  // ==========================================================================

  // The free rows of each bank are counted by a tree of registers that the
  // release and the refill update, and each node is checked against the four
  // rows or the two nodes below it. The root is then the number of free rows
  // in every cycle. A plain sum of the 256 bits is not closed by induction in
  // useful time, because the solver cannot relate the sums before and after
  // a change at an unknown row.
  logic [1:0]           tree_held;
  logic [1:0][BANK_W:0] free_rows;

  for (genvar b = 0; b < 2; b++) begin : g_tree
    logic                  freed;
    logic                  taken;
    logic [BANK_W-1:0]     freed_row;
    logic [BANK_W-1:0]     taken_row;
    logic [BANK_W:GROUP_W] level_held;

    assign freed     = row_free_valid && row_free_row[0] == b[0];
    assign freed_row = row_free_row[ROW_W-1:1];
    assign taken     = u_rows.refill[b];
    assign taken_row = u_rows.search_row[b];

    for (genvar level = GROUP_W; level <= BANK_W; level++) begin : g_level
      localparam int NODES = BANK_ROWS >> level;

      logic [NODES-1:0][level:0] count;
      logic [NODES-1:0]          held;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [level:0] sum;

        if (level == GROUP_W) begin : g_rows
          always_comb begin
            sum = '0;
            for (int row = 0; row < (1 << GROUP_W); row++) begin
              sum = sum + (level + 1)'(free_map[b][(node << GROUP_W) + row]);
            end
          end
        end else begin : g_pair
          assign sum = g_level[level-1].count[2*node] + g_level[level-1].count[2*node+1];
        end

        always_ff @(posedge clk) begin
          if (rst) begin
            count[node] <= (level + 1)'(1 << level);
          end else begin
            count[node] <= count[node]
                           + (level + 1)'(freed && (freed_row >> level) == node)
                           - (level + 1)'(taken && (taken_row >> level) == node);
          end
        end

        assign held[node] = count[node] == sum;
      end

      assign level_held[level] = &held;
    end

    assign tree_held[b] = &level_held;
    assign free_rows[b] = g_level[BANK_W].count[0];
  end

  // Rows in use, a ready row counted as free
  logic signed [9:0] in_use [2];
  logic signed [9:0] use_difference;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_use[b] = 10'sd256 - $signed(10'(free_rows[b])) - $signed(10'(slot_valid[b]));
    end
    use_difference = in_use[0] - in_use[1];
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The allocator starts with any rows in use and any ready rows, as after a
  // long run, and its count agrees with the free map as the reset leaves it.
  // The load of each bank is any value in every cycle.
  logic [BANK_W-1:0] free_index;
  logic              free_ready;

  always_comb begin
    free_index = row_free_row[ROW_W-1:1];
    free_ready = slot_valid[row_free_row[0]] && u_rows.slot_row[row_free_row[0]] == free_index;
  end

  always_comb begin
    if (!started) begin
      assume (!rst);
      assume (tree_held == 2'b11 && surplus == use_difference);
      for (int b = 0; b < 2; b++) begin
        assume (!slot_valid[b] || !free_map[b][u_rows.slot_row[b]]);
      end
    end
    if (row_take) begin
      assume (row_available[row_bank]);
    end
    if (row_free_valid) begin
      assume (!free_map[row_free_row[0]][free_index] && !free_ready);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Every node of the tree matches the rows below it
  always_comb begin
    if (started) begin
      free_count: assert (tree_held == 2'b11);
    end
  end

  // The count is the rows in use of bank 0 less those of bank 1
  always_comb begin
    if (started) begin
      use_count: assert (surplus == use_difference);
      use_range: assert (surplus >= -10'sd257 && surplus <= 10'sd257);
    end
  end

  // A pass is never refused while either bank is offered
  always_comb begin
    if (started && row_available != 2'b00) begin
      offer_taken: assert (row_available[row_bank]);
    end
  end

  // Bank of the last pass. The allocator starts as after a pass on the bank
  // that it holds as the last, and after a reset the first pass may take
  // either bank.
  logic previous_valid = 1'b1;
  logic previous_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (row_take) begin
      previous_valid <= 1'b1;
      previous_bank  <= row_bank;
    end
  end

  always_comb begin
    if (!started) begin
      assume (previous_bank == u_rows.last_bank);
    end
    if (started && previous_valid) begin
      last_pass: assert (previous_bank == u_rows.last_bank);
    end
  end

  // A pass offered both banks while their rows in use differ by eight or more
  // takes the one with fewer, so the pass moves the count one step towards
  // zero from where the release of its cycle leaves it, and the count never
  // grows past its value before the cycle. Closer than eight, the pass takes
  // the bank opposite the last pass.
  localparam int SPREAD = 8;

  function automatic logic [9:0] magnitude(logic signed [9:0] value);
    return value < 0 ? 10'(-value) : 10'(value);
  endfunction

  logic              spread;
  logic              balance_check = 1'b0;
  logic              balance_spread;
  logic              balance_fewer;
  logic              balance_opposite;
  logic signed [9:0] balance_before;
  logic signed [9:0] balance_expected;

  assign spread = magnitude(surplus) >= 10'(SPREAD);

  always_ff @(posedge clk) begin
    balance_check    <= started && !rst && row_take && row_available == 2'b11;
    balance_spread   <= spread;
    balance_fewer    <= in_use[row_bank] < in_use[!row_bank];
    balance_opposite <= !previous_valid || row_bank != previous_bank;
    balance_before   <= surplus;
    balance_expected <= surplus
                        + (row_bank ? -10'sd1 : 10'sd1)
                        + (!row_free_valid ? 10'sd0 : row_free_row[0] ? 10'sd1 : -10'sd1);
  end

  always_comb begin
    if (started && balance_check) begin
      balance_step: assert (balance_spread ? balance_fewer && surplus == balance_expected
                                             && magnitude(surplus) <= magnitude(balance_before)
                                           : balance_opposite);
    end
  end

  // Passes in two following cycles, each offered both banks at a difference
  // below eight, take different banks
  logic turn_check = 1'b0;
  logic turn_bank;
  logic turn_now;

  always_ff @(posedge clk) begin
    turn_check <= started && turn_now;
    turn_bank  <= row_bank;
  end

  always_comb begin
    turn_now = !rst && row_take && row_available == 2'b11 && !spread;
    if (started && turn_check && turn_now) begin
      use_turns: assert (row_bank != turn_bank);
    end
  end

`ifdef COVER
  // Reachable cases
  always_comb begin
    if (started) begin
      balance_spread_taken: cover (balance_check && balance_spread);
      balance_turn_taken: cover (balance_check && !balance_spread);
      turns_taken: cover (turn_check && turn_now);
      spread_released: cover (balance_check && balance_spread
                              && magnitude(balance_before) == 10'(SPREAD) && surplus == balance_before);
    end
  end
`endif

endmodule
