// ----------------------------------------------------------------------------
// rau_ingress.sv
// Request pin registers, sort-side copy and skid
// ----------------------------------------------------------------------------

module rau_ingress
  import rau_pkg::*;
(
  input  logic                          clk,            // core clock
  input  logic                          rst,            // synchronous reset of the logic
  input  logic                          rst_hs,         // synchronous reset of req_ready
  input  logic                          scan_en,        // clock gate test enable

  // West request port
  input  logic                          req_valid,      // beat offered
  output logic                          req_ready,      // beat taken at this edge
  input  logic [OP_W-1:0]               req_op,         // opcode
  input  logic [TAG_W-1:0]              req_tag,        // warp instruction tag
  input  logic [BEAT_W-1:0]             req_beat,       // beat number
  input  logic [LANES-1:0]              req_mask,       // active lanes
  input  logic [LANES*ADDR_W-1:0]       req_addr,       // byte address per lane
  input  logic [LANES*DATA_W-1:0]       req_data,       // operand per lane

  // Beat to the sort
  output logic                          ingress_valid,  // beat offered to the sort
  input  logic                          ingress_ready,  // sort takes the beat
  output logic [OP_W-1:0]               ingress_op,     // opcode
  output logic [TAG_W-1:0]              ingress_tag,    // warp instruction tag
  output logic [BEAT_W-1:0]             ingress_beat,   // beat number
  output logic [LANES-1:0]              ingress_mask,   // active lanes
  output logic [LANES*WORD_ADDR_W-1:0]  ingress_addr,   // word address per lane
  output logic [LANES*DATA_W-1:0]       ingress_data,   // operand per lane

  // Statistics
  output logic                          beat_accepted   // one pulse per accepted beat
);

  localparam int BEAT_BITS = OP_W + TAG_W + BEAT_W + LANES + LANES*WORD_ADDR_W + LANES*DATA_W;

  logic [LANES*WORD_ADDR_W-1:0] word_addr;

  logic                 pin_valid;
  logic                 ready_seen;
  logic                 pin_held;
  logic                 pin_full;
  logic                 pin_load;
  logic                 pin_clk;
  logic [BEAT_BITS-1:0] pin_beat;

  logic                 copy_full;
  logic                 copy_clk;
  logic [BEAT_BITS-1:0] copy_beat;

  logic                 skid_full;
  logic                 skid_clk;
  logic [BEAT_BITS-1:0] skid_beat;

  logic                 skid_drain;
  logic                 copy_drain;
  logic                 skid_free;
  logic                 copy_to_skid;
  logic                 copy_free;
  logic                 pin_to_copy;
  logic                 skid_full_next;
  logic                 copy_full_next;
  logic                 pin_held_next;

  // Word addresses
  // Byte offset bits [1:0] of each lane are ignored, so they are not registered.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_addr[lane*WORD_ADDR_W +: WORD_ADDR_W] = req_addr[lane*ADDR_W + 2 +: WORD_ADDR_W];
    end
  end

  // ==========================================================================
  // Q0 pin registers
  // ==========================================================================

  // Only the clock gate enable sits between the request pins and these flops.
  // The valid pin is captured raw and qualified afterwards with the registered
  // ready, so that req_valid drives a flop and nothing else.
  assign pin_load = req_valid & req_ready;

  rau_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= {req_op, req_tag, req_beat, req_mask, word_addr, req_data};
  end

  always_ff @(posedge clk) begin
    pin_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= req_ready;
    end
  end

  assign pin_full = (pin_valid & ready_seen) | pin_held;

  // ==========================================================================
  // Q1 copy and skid
  // ==========================================================================

  // Moves, oldest beat first
  assign skid_drain     = skid_full & ingress_ready;
  assign copy_drain     = ~skid_full & copy_full & ingress_ready;
  assign skid_free      = ~skid_full | skid_drain;
  assign copy_to_skid   = copy_full & ~copy_drain & pin_full & skid_free;
  assign copy_free      = ~copy_full | copy_drain | copy_to_skid;
  assign pin_to_copy    = pin_full & copy_free;

  assign skid_full_next = (skid_full & ~skid_drain) | copy_to_skid;
  assign copy_full_next = (copy_full & ~copy_drain & ~copy_to_skid) | pin_to_copy;
  assign pin_held_next  = pin_full & ~pin_to_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full     <= 1'b0;
      copy_full     <= 1'b0;
      pin_held      <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      skid_full     <= skid_full_next;
      copy_full     <= copy_full_next;
      pin_held      <= pin_held_next;
      beat_accepted <= pin_valid & ready_seen;
    end
  end

  // Ready for the next edge
  // Computed without req_valid by assuming a beat arrives whenever req_ready is
  // high. A beat is then always taken from the pins before the next one lands.
  always_ff @(posedge clk) begin
    if (rst_hs) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~(skid_full_next & copy_full_next & (pin_held_next | req_ready));
    end
  end

  // Q1 is a plain copy of the pin registers
  rau_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (pin_to_copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_beat <= pin_beat;
  end

  rau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (copy_to_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= copy_beat;
  end

  // Beat to the sort
  assign ingress_valid = skid_full | copy_full;

  always_comb begin
    if (skid_full) begin
      {ingress_op, ingress_tag, ingress_beat, ingress_mask, ingress_addr, ingress_data} = skid_beat;
    end else begin
      {ingress_op, ingress_tag, ingress_beat, ingress_mask, ingress_addr, ingress_data} = copy_beat;
    end
  end

endmodule
