// ----------------------------------------------------------------------------
// rau_sort.sv
// Stable sort of a beat's lanes by word address
// ----------------------------------------------------------------------------

module rau_sort
  import rau_pkg::*;
(
  input  logic                          clk,            // core clock
  input  logic                          rst,            // synchronous reset
  input  logic                          scan_en,        // clock gate test enable

  // Beat from the ingress
  input  logic                          ingress_valid,  // beat offered
  output logic                          ingress_ready,  // beat taken at this edge
  input  logic [OP_W-1:0]               ingress_op,     // opcode
  input  logic [TAG_W-1:0]              ingress_tag,    // warp instruction tag
  input  logic [BEAT_W-1:0]             ingress_beat,   // beat number
  input  logic [LANES-1:0]              ingress_mask,   // active lanes
  input  logic [LANES*WORD_ADDR_W-1:0]  ingress_addr,   // word address per lane
  input  logic [LANES*DATA_W-1:0]       ingress_data,   // operand per lane

  // Sorted beat to the split
  output logic                          sorted_valid,   // sorted beat offered
  input  logic                          sorted_ready,   // split takes the beat
  output logic [OP_W-1:0]               sorted_op,      // opcode
  output logic [TAG_W-1:0]              sorted_tag,     // warp instruction tag
  output logic [BEAT_W-1:0]             sorted_beat,    // beat number
  output logic [LANES-1:0]              sorted_active,  // slot holds an active lane
  output logic [LANES*WORD_ADDR_W-1:0]  sorted_addr,    // word address per slot
  output logic [LANES*DATA_W-1:0]       sorted_data,    // operand per slot
  output logic [LANES*3-1:0]            sorted_lane     // original lane index per slot
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  typedef logic [2:0] rank_t;

  typedef struct packed {
    logic [OP_W-1:0]              op;
    logic [TAG_W-1:0]             tag;
    logic [BEAT_W-1:0]            beat;
    logic [LANES-1:0]             mask;
    logic [LANES*WORD_ADDR_W-1:0] addr;
    logic [LANES*DATA_W-1:0]      data;
    logic [LANES*3-1:0]           rank;
  } ranked_t;

  typedef struct packed {
    logic [OP_W-1:0]              op;
    logic [TAG_W-1:0]             tag;
    logic [BEAT_W-1:0]            beat;
    logic [LANES-1:0]             active;
    logic [LANES*WORD_ADDR_W-1:0] addr;
    logic [LANES*DATA_W-1:0]      data;
    logic [LANES*3-1:0]           lane;
  } sorted_t;

  logic [PAIRS-1:0] higher;
  rank_t            rank [LANES];
  ranked_t          ranked;

  logic             s1_valid;
  logic             s1_load;
  logic             s1_clk;
  ranked_t          s1;

  rank_t            s1_rank [LANES];
  sorted_t          permuted;

  // Flat copies of the struct fields that take a variable select, because
  // Icarus cannot select a struct member by a loop index.
  logic [LANES*3-1:0]           rank_lanes;
  logic [LANES-1:0]             s1_mask;
  logic [LANES*WORD_ADDR_W-1:0] s1_addr;
  logic [LANES*DATA_W-1:0]      s1_data;
  logic [LANES*3-1:0]           s1_rank_lanes;
  logic [LANES-1:0]             permuted_active;
  logic [LANES*WORD_ADDR_W-1:0] permuted_addr;
  logic [LANES*DATA_W-1:0]      permuted_data;
  logic [LANES*3-1:0]           permuted_lane;

  logic             s2_ready;
  sorted_t          s2;

  // ==========================================================================
  // S1 ranks
  // ==========================================================================

  // Pair compares, one comparator per pair i < j
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = i + 1; j < LANES; j++) begin : g_pair
      localparam int PAIR = i * LANES - i * (i + 1) / 2 + j - i - 1;
      assign higher[PAIR] = ingress_addr[i*WORD_ADDR_W +: WORD_ADDR_W] > ingress_addr[j*WORD_ADDR_W +: WORD_ADDR_W];
    end
  end

  // Rank = number of lanes ordered ahead
  // Inactive lanes go last and equal addresses keep lane order, so the ranks
  // form a permutation and the sort is stable.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic ahead;
        ahead = 1'b0;
        if (j < i) begin
          if (ingress_mask[j]) begin
            ahead = ~ingress_mask[i] | ~higher[j * LANES - j * (j + 1) / 2 + i - j - 1];
          end else begin
            ahead = ~ingress_mask[i];
          end
        end else if (j > i) begin
          if (ingress_mask[j]) begin
            ahead = ~ingress_mask[i] | higher[i * LANES - i * (i + 1) / 2 + j - i - 1];
          end
        end
        rank[i] = rank[i] + rank_t'(ahead);
      end
    end
  end

  always_comb begin
    ranked.op   = ingress_op;
    ranked.tag  = ingress_tag;
    ranked.beat = ingress_beat;
    ranked.mask = ingress_mask;
    ranked.addr = ingress_addr;
    ranked.data = ingress_data;
    for (int lane = 0; lane < LANES; lane++) begin
      rank_lanes[lane*3 +: 3] = rank[lane];
    end
    ranked.rank = rank_lanes;
  end

  // S1 advances whenever the output skid is empty
  assign ingress_ready = ~s1_valid | s2_ready;
  assign s1_load       = ingress_valid & ingress_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~s2_ready);
    end
  end

  rau_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1 <= ranked;
  end

  // ==========================================================================
  // S2 permute
  // ==========================================================================

  assign s1_mask       = s1.mask;
  assign s1_addr       = s1.addr;
  assign s1_data       = s1.data;
  assign s1_rank_lanes = s1.rank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_rank[lane] = s1_rank_lanes[lane*3 +: 3];
    end
  end

  always_comb begin
    permuted_active = '0;
    permuted_addr   = '0;
    permuted_data   = '0;
    permuted_lane   = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (s1_rank[lane] == rank_t'(slot)) begin
          permuted_active[slot]                            |= s1_mask[lane];
          permuted_addr[slot*WORD_ADDR_W +: WORD_ADDR_W]    |= s1_addr[lane*WORD_ADDR_W +: WORD_ADDR_W];
          permuted_data[slot*DATA_W +: DATA_W]              |= s1_data[lane*DATA_W +: DATA_W];
          permuted_lane[slot*3 +: 3]                       |= 3'(lane);
        end
      end
    end
  end

  always_comb begin
    permuted.op     = s1.op;
    permuted.tag    = s1.tag;
    permuted.beat   = s1.beat;
    permuted.active = permuted_active;
    permuted.addr   = permuted_addr;
    permuted.data   = permuted_data;
    permuted.lane   = permuted_lane;
  end

  // Output register and skid
  rau_skid #(
    .WIDTH ($bits(sorted_t))
  ) u_s2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (s1_valid),
    .in_ready  (s2_ready),
    .in_data   (permuted),
    .out_valid (sorted_valid),
    .out_ready (sorted_ready),
    .out_data  (s2)
  );

  // Sorted beat to the split
  assign sorted_op     = s2.op;
  assign sorted_tag    = s2.tag;
  assign sorted_beat   = s2.beat;
  assign sorted_active = s2.active;
  assign sorted_addr   = s2.addr;
  assign sorted_data   = s2.data;
  assign sorted_lane   = s2.lane;

endmodule
