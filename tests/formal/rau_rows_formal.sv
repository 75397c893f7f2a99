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

  // A pass offered both banks takes the one with fewer rows in use, so the
  // pass moves the count one step towards zero from where the release of its
  // cycle leaves it. The choice reads the count before that release, so a
  // count of one that the release brings to zero ends at one on the other
  // side, and the count never grows past its value before the cycle.
  logic              balance_check = 1'b0;
  logic              balance_fewer;
  logic signed [9:0] balance_before;
  logic signed [9:0] balance_expected;

  function automatic logic [9:0] magnitude(logic signed [9:0] value);
    return value < 0 ? 10'(-value) : 10'(value);
  endfunction

  always_ff @(posedge clk) begin
    balance_check    <= started && !rst && row_take && row_available == 2'b11 && surplus != '0;
    balance_fewer    <= in_use[row_bank] < in_use[!row_bank];
    balance_before   <= surplus;
    balance_expected <= surplus
                        + (row_bank ? -10'sd1 : 10'sd1)
                        + (!row_free_valid ? 10'sd0 : row_free_row[0] ? 10'sd1 : -10'sd1);
  end

  always_comb begin
    if (started && balance_check) begin
      balance_step: assert (balance_fewer && surplus == balance_expected
                            && magnitude(surplus) <= magnitude(balance_before));
    end
  end

`ifdef COVER
  // Reachable cases
  always_comb begin
    if (started) begin
      balance_taken: cover (balance_check);
      balance_crossed: cover (balance_check && magnitude(balance_before) == 10'd1
                              && surplus == -balance_before);
    end
  end
`endif

endmodule
