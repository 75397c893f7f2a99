// ----------------------------------------------------------------------------
// rau.sv
// Remote atomic combining unit, top level
// ----------------------------------------------------------------------------

module rau
  import rau_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  // Clocks and resets
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,

  // West, lane requests
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [OP_W-1:0]           req_op,
  input  logic [TAG_W-1:0]          req_tag,
  input  logic [BEAT_W-1:0]         req_beat,
  input  logic [LANES-1:0]          req_mask,
  input  logic [LANES*ADDR_W-1:0]   req_addr,
  input  logic [LANES*DATA_W-1:0]   req_data,

  // West, results
  output logic                      res_valid,
  output logic [TAG_W-1:0]          res_tag,
  output logic [BEAT_W-1:0]         res_beat,
  output logic [LANES-1:0]          res_mask,
  output logic [LANES*DATA_W-1:0]   res_data,
  output logic                      res_error,
  output logic                      res_active,

  // East, remote-op egress
  output logic                      rop_valid,
  output logic [ROW_W-1:0]          rop_id,
  output logic [OP_W-1:0]           rop_op,
  output logic [SECTOR_W-1:0]       rop_addr,
  output logic [WORDS-1:0]          rop_mask,
  output logic [WORDS*DATA_W-1:0]   rop_data,
  output logic                      rop_active,
  input  logic                      rop_credit,

  // East, response ingress
  input  logic                      rsp_valid,
  input  logic [ROW_W-1:0]          rsp_id,
  input  logic [WORDS*DATA_W-1:0]   rsp_data,
  input  logic                      rsp_active,
  output logic                      rsp_credit,

  // South, register port
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [9:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // North, scan
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               scan_in,   // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int CORE_COPIES = 9;
  localparam int REG_COPIES  = 1;

  localparam int R_INGRESS = 0;
  localparam int R_SORT    = 1;
  localparam int R_SPLIT   = 2;
  localparam int R_COMBINE = 3;
  localparam int R_ROWS    = 4;
  localparam int R_ISSUE   = 5;
  localparam int R_RETURN  = 6;
  localparam int R_CREDIT  = 7;
  localparam int R_REGS    = 8;

  logic                   core_reset;
  logic [CORE_COPIES-1:0] core_rst;
  logic [CORE_COPIES-1:0] core_rst_hs;
  logic                   register_reset;
  logic [REG_COPIES-1:0]  reg_rst;
  logic [REG_COPIES-1:0]  reg_rst_hs;

  rau_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_reset)
  );

  rau_reset_tree #(
    .COPIES (CORE_COPIES)
  ) u_core_reset_tree (
    .clk    (clk),
    .rst_in (core_reset),
    .rst    (core_rst),
    .rst_hs (core_rst_hs)
  );

  rau_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (register_reset)
  );

  rau_reset_tree #(
    .COPIES (REG_COPIES)
  ) u_reg_reset_tree (
    .clk    (reg_clk),
    .rst_in (register_reset),
    .rst    (reg_rst),
    .rst_hs (reg_rst_hs)
  );

  // ==========================================================================
  // Ingress, sort and split
  // ==========================================================================

  logic                         ingress_valid;
  logic                         ingress_ready;
  logic [OP_W-1:0]              ingress_op;
  logic [TAG_W-1:0]             ingress_tag;
  logic [BEAT_W-1:0]            ingress_beat;
  logic [LANES-1:0]             ingress_mask;
  logic [LANES*WORD_ADDR_W-1:0] ingress_addr;
  logic [LANES*DATA_W-1:0]      ingress_data;
  logic                         beat_accepted;

  rau_ingress u_ingress (
    .clk           (clk),
    .rst           (core_rst[R_INGRESS]),
    .rst_hs        (core_rst_hs[R_INGRESS]),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_tag       (req_tag),
    .req_beat      (req_beat),
    .req_mask      (req_mask),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_op    (ingress_op),
    .ingress_tag   (ingress_tag),
    .ingress_beat  (ingress_beat),
    .ingress_mask  (ingress_mask),
    .ingress_addr  (ingress_addr),
    .ingress_data  (ingress_data),
    .beat_accepted (beat_accepted)
  );

  logic                         sorted_valid;
  logic                         sorted_ready;
  logic [OP_W-1:0]              sorted_op;
  logic [TAG_W-1:0]             sorted_tag;
  logic [BEAT_W-1:0]            sorted_beat;
  logic [LANES-1:0]             sorted_active;
  logic [LANES*WORD_ADDR_W-1:0] sorted_addr;
  logic [LANES*DATA_W-1:0]      sorted_data;
  logic [LANES*3-1:0]           sorted_lane;

  rau_sort u_sort (
    .clk           (clk),
    .rst           (core_rst[R_SORT]),
    .scan_en       (scan_en),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_op    (ingress_op),
    .ingress_tag   (ingress_tag),
    .ingress_beat  (ingress_beat),
    .ingress_mask  (ingress_mask),
    .ingress_addr  (ingress_addr),
    .ingress_data  (ingress_data),
    .sorted_valid  (sorted_valid),
    .sorted_ready  (sorted_ready),
    .sorted_op     (sorted_op),
    .sorted_tag    (sorted_tag),
    .sorted_beat   (sorted_beat),
    .sorted_active (sorted_active),
    .sorted_addr   (sorted_addr),
    .sorted_data   (sorted_data),
    .sorted_lane   (sorted_lane)
  );

  logic                      pass_valid;
  logic                      pass_ready;
  logic [OP_W-1:0]           pass_op;
  logic [TAG_W-1:0]          pass_tag;
  logic [BEAT_W-1:0]         pass_beat;
  logic [SECTOR_W-1:0]       pass_sector;
  logic [LANES-1:0]          pass_lane_mask;
  logic [LANES*3-1:0]        pass_lane_word;
  logic [LANES*DATA_W-1:0]   pass_lane_prefix;
  logic [WORDS-1:0]          pass_word_mask;
  logic [WORDS*DATA_W-1:0]   pass_word_total;

  rau_split u_split (
    .clk              (clk),
    .rst              (core_rst[R_SPLIT]),
    .scan_en          (scan_en),
    .sorted_valid     (sorted_valid),
    .sorted_ready     (sorted_ready),
    .sorted_op        (sorted_op),
    .sorted_tag       (sorted_tag),
    .sorted_beat      (sorted_beat),
    .sorted_active    (sorted_active),
    .sorted_addr      (sorted_addr),
    .sorted_data      (sorted_data),
    .sorted_lane      (sorted_lane),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_op          (pass_op),
    .pass_tag         (pass_tag),
    .pass_beat        (pass_beat),
    .pass_sector      (pass_sector),
    .pass_lane_mask   (pass_lane_mask),
    .pass_lane_word   (pass_lane_word),
    .pass_lane_prefix (pass_lane_prefix),
    .pass_word_mask   (pass_word_mask),
    .pass_word_total  (pass_word_total)
  );

  // ==========================================================================
  // Combine, rows and issue
  // ==========================================================================

  localparam int ENTRY_W = $clog2(ENTRIES);

  logic [1:0]                row_available;
  logic [2*ROW_W-1:0]        row_next;
  logic                      row_bank;
  logic                      row_take;
  logic [1:0][3:0]           bank_pending;
  logic                      row_free_valid;
  logic [ROW_W-1:0]          row_free_row;
  logic                      record_write_valid;
  logic [ROW_W-1:0]          record_write_row;
  logic [RECORD_USED_W-1:0]  record_write_record;
  logic [CONTEXT_USED_W-1:0] record_write_context;
  logic [ENTRIES-1:0]        entry_closed;
  logic [ENTRIES-1:0]        entry_oldest;
  logic [ENTRIES-1:0]        entry_hit;
  logic                      entries_low;
  logic [ENTRIES-1:0]        pick;
  logic                      issue_read_valid;
  logic [ENTRY_W-1:0]        issue_read_entry;
  logic                      issue_read_grant;
  logic [SECTOR_W-1:0]       issue_sector;
  logic [OP_W-1:0]           issue_op;
  logic [WORDS-1:0]          issue_word_mask;
  logic [ROW_W-1:0]          issue_last_row;
  logic [WORDS*DATA_W-1:0]   issue_read_data;
  logic [AGE_W-1:0]          age_limit;

  rau_combine #(
    .ENTRIES (ENTRIES)
  ) u_combine (
    .clk                  (clk),
    .rst                  (core_rst[R_COMBINE]),
    .scan_en              (scan_en),
    .age_limit            (age_limit),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_op              (pass_op),
    .pass_tag             (pass_tag),
    .pass_beat            (pass_beat),
    .pass_sector          (pass_sector),
    .pass_lane_mask       (pass_lane_mask),
    .pass_lane_word       (pass_lane_word),
    .pass_lane_prefix     (pass_lane_prefix),
    .pass_word_mask       (pass_word_mask),
    .pass_word_total      (pass_word_total),
    .row_available        (row_available),
    .row_next             (row_next),
    .row_bank             (row_bank),
    .row_take             (row_take),
    .record_write_valid   (record_write_valid),
    .record_write_row     (record_write_row),
    .record_write_record  (record_write_record),
    .record_write_context (record_write_context),
    .entry_closed         (entry_closed),
    .entry_oldest         (entry_oldest),
    .entry_hit            (entry_hit),
    .entries_low          (entries_low),
    .pick                 (pick),
    .issue_read_valid     (issue_read_valid),
    .issue_read_entry     (issue_read_entry),
    .issue_read_grant     (issue_read_grant),
    .issue_sector         (issue_sector),
    .issue_op             (issue_op),
    .issue_word_mask      (issue_word_mask),
    .issue_last_row       (issue_last_row),
    .issue_read_data      (issue_read_data)
  );

  rau_rows u_rows (
    .clk            (clk),
    .rst            (core_rst[R_ROWS]),
    .row_available  (row_available),
    .row_next       (row_next),
    .row_bank       (row_bank),
    .row_take       (row_take),
    .bank_pending   (bank_pending),
    .row_free_valid (row_free_valid),
    .row_free_row   (row_free_row)
  );

  logic             credit_available;
  logic             credit_take;
  logic             sent_valid;
  logic [ROW_W-1:0] sent_id;
  logic             op_sent;

  rau_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk              (clk),
    .rst              (core_rst[R_ISSUE]),
    .rst_hs           (core_rst_hs[R_ISSUE]),
    .scan_en          (scan_en),
    .entry_closed     (entry_closed),
    .entry_oldest     (entry_oldest),
    .entry_hit        (entry_hit),
    .entries_low      (entries_low),
    .pick             (pick),
    .issue_read_valid (issue_read_valid),
    .issue_read_entry (issue_read_entry),
    .issue_read_grant (issue_read_grant),
    .issue_sector     (issue_sector),
    .issue_op         (issue_op),
    .issue_word_mask  (issue_word_mask),
    .issue_last_row   (issue_last_row),
    .issue_read_data  (issue_read_data),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .rop_valid        (rop_valid),
    .rop_id           (rop_id),
    .rop_op           (rop_op),
    .rop_addr         (rop_addr),
    .rop_mask         (rop_mask),
    .rop_data         (rop_data),
    .sent_valid       (sent_valid),
    .sent_id          (sent_id),
    .op_sent          (op_sent)
  );

  // ==========================================================================
  // Return and credits
  // ==========================================================================

  logic rsp_active_seen;
  logic retire_busy;
  logic response_accepted;
  logic response_dropped;
  logic slot_freed;
  logic op_retired;

  rau_return u_return (
    .clk                  (clk),
    .rst                  (core_rst[R_RETURN]),
    .rst_hs               (core_rst_hs[R_RETURN]),
    .scan_en              (scan_en),
    .rsp_valid            (rsp_valid),
    .rsp_id               (rsp_id),
    .rsp_data             (rsp_data),
    .rop_active           (rop_active),
    .rsp_active_seen      (rsp_active_seen),
    .retire_busy          (retire_busy),
    .sent_valid           (sent_valid),
    .sent_id              (sent_id),
    .record_write_valid   (record_write_valid),
    .record_write_row     (record_write_row),
    .record_write_record  (record_write_record),
    .record_write_context (record_write_context),
    .bank_pending         (bank_pending),
    .row_free_valid       (row_free_valid),
    .row_free_row         (row_free_row),
    .response_accepted    (response_accepted),
    .response_dropped     (response_dropped),
    .slot_freed           (slot_freed),
    .op_retired           (op_retired),
    .res_valid            (res_valid),
    .res_tag              (res_tag),
    .res_beat             (res_beat),
    .res_mask             (res_mask),
    .res_data             (res_data),
    .res_error            (res_error)
  );

  rau_credit u_credit (
    .clk               (clk),
    .rst               (core_rst[R_CREDIT]),
    .rst_hs            (core_rst_hs[R_CREDIT]),
    .rop_credit        (rop_credit),
    .rsp_active        (rsp_active),
    .rop_active        (rop_active),
    .rsp_credit        (rsp_credit),
    .res_active        (res_active),
    .rsp_active_seen   (rsp_active_seen),
    .retire_busy       (retire_busy),
    .credit_available  (credit_available),
    .credit_take       (credit_take),
    .response_accepted (response_accepted),
    .response_dropped  (response_dropped),
    .slot_freed        (slot_freed)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  rau_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst[0]),
    .reg_rst_hs     (reg_rst_hs[0]),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst            (core_rst[R_REGS]),
    .scan_en        (scan_en),
    .beat_event     (beat_accepted),
    .op_event       (op_sent),
    .response_event (response_accepted),
    .retire_event   (op_retired),
    .drop_event     (response_dropped),
    .age_limit      (age_limit)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
