// ----------------------------------------------------------------------------
// rau_return.sv
// Response ingress, record walk and lane results
// ----------------------------------------------------------------------------

module rau_return
  import rau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_hs,
  input  logic                      scan_en,

  // East response pins
  input  logic                      rsp_valid,         // response offered
  input  logic [ROW_W-1:0]          rsp_id,            // op id answered
  input  logic [WORDS*32-1:0]       rsp_data,          // old sector contents

  // Link state
  input  logic                      rop_active,        // core side of the link up
  input  logic                      rsp_active_seen,   // registered rsp_active
  output logic                      retire_busy,       // retire walk running, hold issue

  // Op sent
  input  logic                      sent_valid,        // remote op on the east pins
  input  logic [ROW_W-1:0]          sent_id,           // its op id

  // Record and context writes
  input  logic                      record_write_valid,   // one pass leaves C3
  input  logic [ROW_W-1:0]          record_write_row,     // row of the pass
  input  logic [RECORD_USED_W-1:0]  record_write_record,  // contributor record, zero bits left out
  input  logic [CONTEXT_USED_W-1:0] record_write_context, // lane fields, zero bits left out

  // Row release
  output logic [1:0][3:0]           bank_pending,      // buffered record writes of each bank
  output logic                      row_free_valid,    // row read, may be reused
  output logic [ROW_W-1:0]          row_free_row,      // that row

  // Events
  output logic                      response_accepted, // response took a slot
  output logic                      response_dropped,  // response id not outstanding
  output logic                      slot_freed,        // response slot popped
  output logic                      op_retired,        // op retired by link reset

  // West result pins
  output logic                      res_valid,         // one result per pass
  output logic [TAG_W-1:0]          res_tag,           // tag of the pass
  output logic [BEAT_W-1:0]         res_beat,          // beat of the pass
  output logic [LANES-1:0]          res_mask,          // lanes answered
  output logic [LANES*32-1:0]       res_data,          // lane results, zero outside mask
  output logic                      res_error          // op lost by a link reset
);

  // Record fields
  localparam int REC_TAG   = 0;
  localparam int REC_BEAT  = 7;
  localparam int REC_MASK  = 9;
  localparam int REC_PREV  = 17;
  localparam int REC_FIRST = 26;
  localparam int REC_OP    = 27;

  // ==========================================================================
  // E0, east pin registers
  // ==========================================================================

  logic                response_valid;
  logic [ROW_W-1:0]    response_id;
  logic [WORDS*32-1:0] response_data;
  logic                rsp_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  rau_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    response_id   <= rsp_id;
    response_data <= rsp_data;
  end

  // ==========================================================================
  // Outstanding ops
  // ==========================================================================

  logic [ROWS-1:0]  outstanding;
  logic             accept;
  logic             retire_take;
  logic [ROW_W-1:0] retire_id;
  logic [ROW_W-1:0] clear_id;
  logic [ROWS-1:0]  set_select;
  logic [ROWS-1:0]  clear_select;

  // Two-level decode of a row number
  function automatic logic [ROWS-1:0] row_select(input logic [ROW_W-1:0] row);
    logic [ROWS/8-1:0] high;
    logic [7:0]        low;
    logic [ROWS-1:0]   select;
    for (int j = 0; j < ROWS / 8; j++) begin
      high[j] = row[ROW_W-1:3] == (ROW_W - 3)'(j);
    end
    for (int j = 0; j < 8; j++) begin
      low[j] = row[2:0] == 3'(j);
    end
    for (int i = 0; i < ROWS; i++) begin
      select[i] = high[i / 8] && low[i % 8];
    end
    return select;
  endfunction

  // The retire walk takes no id while a response sits in E0, so the two
  // clears never meet.
  always_comb begin
    accept = response_valid && outstanding[response_id];
  end

  always_comb begin
    clear_id     = response_valid ? response_id : retire_id;
    set_select   = sent_valid ? row_select(sent_id) : '0;
    clear_select = (accept || retire_take) ? row_select(clear_id) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= set_select | (outstanding & ~clear_select);
    end
  end

  // ==========================================================================
  // Response buffer
  // ==========================================================================

  logic                head_valid;
  logic [ROW_W-1:0]    head_id;
  logic                pop_allowed;
  logic                pop;
  logic [WORDS*32-1:0] old_sector;

  rau_response_buffer u_response_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_early (response_valid),
    .write_valid (accept),
    .write_id    (response_id),
    .write_data  (response_data),
    .head_valid  (head_valid),
    .head_id     (head_id),
    .pop_allowed (pop_allowed),
    .pop         (pop),
    .read_data   (old_sector)
  );

  // ==========================================================================
  // Retire scan
  // ==========================================================================

  // The scan starts the cycle after the fall is first seen, so an op sent in
  // that cycle is already marked outstanding. Eight ids are searched a cycle.
  // The id found is registered before the walk uses it, to keep the 512-bit
  // map out of the record store's address path; the held id is masked from
  // the scan until its bit clears.
  localparam int GROUP   = 8;
  localparam int GROUP_W = ROW_W - 3;

  logic               rsp_active_before;
  logic               link_fall;
  logic [GROUP_W-1:0] retire_group;
  logic               retire_scanning;
  logic [GROUP-1:0]   group_bits;
  logic               scan_found;
  logic [2:0]         scan_index;
  logic               candidate_valid;
  logic [ROW_W-1:0]   candidate_id;
  logic               candidate_load;
  logic               retire_found;

  always_comb begin
    link_fall  = rsp_active_before && !rsp_active_seen && rop_active;
    group_bits = outstanding[retire_group*GROUP +: GROUP];
    if (candidate_valid && candidate_id[ROW_W-1:3] == retire_group) begin
      group_bits[candidate_id[2:0]] = 1'b0;
    end
    scan_found = retire_scanning && |group_bits;
    scan_index = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (group_bits[i]) begin
        scan_index = i[2:0];
      end
    end
  end

  always_comb begin
    candidate_load = scan_found && (!candidate_valid || retire_take) && !response_valid;
    retire_found   = candidate_valid && !response_valid;
    retire_id      = candidate_id;
    retire_busy    = retire_scanning || candidate_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_active_before <= 1'b0;
      retire_scanning   <= 1'b0;
      retire_group      <= '0;
      candidate_valid   <= 1'b0;
      candidate_id      <= '0;
    end else begin
      rsp_active_before <= rsp_active_seen;

      // Scan
      if (link_fall) begin
        retire_scanning <= 1'b1;
        retire_group    <= '0;
      end else if (retire_scanning && !scan_found) begin
        retire_group <= retire_group + 1'b1;
        if (&retire_group) begin
          retire_scanning <= 1'b0;
        end
      end

      // Candidate
      if (candidate_load) begin
        candidate_valid <= 1'b1;
        candidate_id    <= {retire_group, scan_index};
      end else if (retire_take) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // W1 and W2, walk control
  // ==========================================================================

  logic                 read_pending;
  logic                 read_first;
  logic                 read_error;
  logic [RECORD_W-1:0]  record;
  logic [CONTEXT_W-1:0] lane_context;

  logic                 queued_request;
  logic [ROW_W-1:0]     queued_row;
  logic                 queued_error;
  logic                 queued_new;
  logic                 queued_response;
  logic                 walk_continue;
  logic                 request;
  logic [ROW_W-1:0]     request_row;
  logic                 request_error;
  logic                 request_new;
  logic                 request_response;

  // Queued read
  always_comb begin
    queued_request  = 1'b0;
    queued_row      = head_id;
    queued_error    = 1'b0;
    queued_new      = 1'b0;
    queued_response = 1'b0;
    if (head_valid) begin
      queued_request  = pop_allowed;
      queued_new      = 1'b1;
      queued_response = 1'b1;
    end else if (retire_found) begin
      queued_request = 1'b1;
      queued_row     = retire_id;
      queued_error   = 1'b1;
      queued_new     = 1'b1;
    end
  end

  // Next read
  // A record's prev link feeds the next read address in the same cycle, so
  // one record a cycle is sustained. The record steers only the last select.
  // The record store takes every read.
  always_comb begin
    walk_continue    = read_pending && !record[REC_FIRST];
    request          = walk_continue || queued_request;
    request_row      = walk_continue ? record[REC_PREV +: ROW_W] : queued_row;
    request_error    = walk_continue ? read_error : queued_error;
    request_new      = !walk_continue && queued_new;
    request_response = !walk_continue && queued_response;
  end

  always_comb begin
    pop         = request && request_response;
    retire_take = request && request_new && !request_response;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_first   <= 1'b0;
      read_error   <= 1'b0;
    end else begin
      read_pending <= request;
      if (request) begin
        read_first <= request_new;
        read_error <= request_error;
      end
    end
  end

  rau_record_store u_record_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (record_write_valid),
    .write_row     (record_write_row),
    .write_record  (record_write_record),
    .write_context (record_write_context),
    .read_request  (request),
    .read_row      (request_row),
    .read_record   (record),
    .read_context  (lane_context),
    .bank_pending  (bank_pending)
  );

  // Events
  assign row_free_valid = read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_free_row      <= '0;
      response_accepted <= 1'b0;
      response_dropped  <= 1'b0;
      slot_freed        <= 1'b0;
      op_retired        <= 1'b0;
    end else begin
      row_free_row      <= request_row;
      response_accepted <= accept;
      response_dropped  <= response_valid && !accept;
      slot_freed        <= pop;
      op_retired        <= retire_take;
    end
  end

  // ==========================================================================
  // W2, read data registers
  // ==========================================================================

  logic                 pass_valid;
  logic                 pass_error;
  logic [TAG_W-1:0]     pass_tag;
  logic [BEAT_W-1:0]    pass_beat;
  logic [LANES-1:0]     pass_mask;
  logic [OP_W-1:0]      pass_op;
  logic [2:0]           pass_word   [LANES];
  logic [31:0]          pass_prefix [LANES];
  logic [WORDS*32-1:0]  pass_old;
  logic                 pass_clk;
  logic                 old_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= read_pending;
    end
  end

  rau_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_error   <= read_error;
    pass_tag     <= record[REC_TAG +: TAG_W];
    pass_beat    <= record[REC_BEAT +: BEAT_W];
    pass_mask    <= record[REC_MASK +: LANES];
    pass_op      <= record[REC_OP +: OP_W];
    for (int i = 0; i < LANES; i++) begin
      pass_word[i]   <= lane_context[i*SLOT_W + 32 +: 3];
      pass_prefix[i] <= lane_context[i*SLOT_W +: 32];
    end
  end

  // The old sector is read once per op, with the op's first record
  rau_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (read_pending && read_first && !read_error),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    pass_old <= old_sector;
  end

  // ==========================================================================
  // W3, lane results at the west pins
  // ==========================================================================

  logic [LANES*32-1:0] lane_result;
  logic                res_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] combined;

    rau_apply u_apply (
      .op     (pass_op),
      .a      (pass_old[pass_word[i]*32 +: 32]),
      .b      (pass_prefix[i]),
      .result (combined)
    );

    assign lane_result[i*32 +: 32] = (pass_mask[i] && !pass_error) ? combined : '0;
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pass_valid;
    end
  end

  rau_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  // Result fields are reset and ungated, so that no control output is unknown
  // after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_tag   <= '0;
      res_beat  <= '0;
      res_mask  <= '0;
      res_error <= 1'b0;
    end else if (pass_valid) begin
      res_tag   <= pass_tag;
      res_beat  <= pass_beat;
      res_mask  <= pass_mask;
      res_error <= pass_error;
    end
  end

  always_ff @(posedge res_clk) begin
    res_data <= lane_result;
  end

endmodule
