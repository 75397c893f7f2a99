// ----------------------------------------------------------------------------
// rau_reset_x_tb.sv
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rau_reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int TRAFFIC_CYCLES     = 400;
  localparam int CORE_RESET_CYCLES  = 24;
  localparam int REG_RESET_CYCLES   = 6;
  localparam int DRAIN_CYCLES       = 400;
  localparam int RESPONSE_DELAY     = 12;
  localparam int CREDIT_LIMIT       = 6;
  localparam int QUEUE_SIZE         = 512;
  localparam int SECTORS            = 6;

  localparam int CONTROLS           = 14;
  localparam int DATA_BUSES         = 4;
  localparam int PHASES             = 4;

  localparam bit [9:0]  REG_ID      = 10'h000;
  localparam bit [9:0]  REG_CONTROL = 10'h001;
  localparam bit [9:0]  REG_STATUS  = 10'h002;
  localparam bit [9:0]  REG_BEATS   = 10'h004;
  localparam bit [9:0]  REG_OPS     = 10'h005;
  localparam bit [9:0]  REG_UNUSED  = 10'h3f0;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;

  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_op;
  logic [6:0]   req_tag;
  logic [1:0]   req_beat;
  logic [7:0]   req_mask;
  logic [383:0] req_addr;
  logic [255:0] req_data;

  logic         res_valid;
  logic [6:0]   res_tag;
  logic [1:0]   res_beat;
  logic [7:0]   res_mask;
  logic [255:0] res_data;
  logic         res_error;
  logic         res_active;

  logic         rop_valid;
  logic [8:0]   rop_id;
  logic [2:0]   rop_op;
  logic [42:0]  rop_addr;
  logic [7:0]   rop_mask;
  logic [255:0] rop_data;
  logic         rop_active;
  logic         rop_credit;

  logic         rsp_valid;
  logic [8:0]   rsp_id;
  logic [255:0] rsp_data;
  logic         rsp_active;
  logic         rsp_credit;

  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  rau dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_tag    (req_tag),
    .req_beat   (req_beat),
    .req_mask   (req_mask),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_beat   (res_beat),
    .res_mask   (res_mask),
    .res_data   (res_data),
    .res_error  (res_error),
    .res_active (res_active),
    .rop_valid  (rop_valid),
    .rop_id     (rop_id),
    .rop_op     (rop_op),
    .rop_addr   (rop_addr),
    .rop_mask   (rop_mask),
    .rop_data   (rop_data),
    .rop_active (rop_active),
    .rop_credit (rop_credit),
    .rsp_valid  (rsp_valid),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .rsp_active (rsp_active),
    .rsp_credit (rsp_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core clock 1.111 ns, register clock 10 ns from an unrelated phase
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever begin
      #5 reg_clk = 1'b1;
      #5 reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Phase and check state
  // ==========================================================================

  string       phase_name [PHASES];
  int          phase;
  logic        check_core;
  logic        check_reg;
  logic        traffic_on;
  logic        reg_traffic_on;

  string       control_name [CONTROLS];
  logic        control_unknown [CONTROLS];
  int          control_samples [CONTROLS];
  int          control_errors [CONTROLS];
  realtime     control_first [CONTROLS];
  int          control_first_phase [CONTROLS];

  string       data_name [DATA_BUSES];
  string       data_valid_name [DATA_BUSES];
  logic        data_unknown [DATA_BUSES];
  logic        data_valid [DATA_BUSES];
  int          data_valid_samples [DATA_BUSES];
  int          data_valid_errors [DATA_BUSES];
  int          data_idle_samples [DATA_BUSES];
  int          data_idle_unknown [DATA_BUSES];

  int          beats_accepted [PHASES];
  int          results_seen [PHASES];
  int          ops_seen [PHASES];
  int          responses_sent [PHASES];
  int          reg_accesses [PHASES];
  int          failures;

  initial begin
    phase_name[0] = "start";
    phase_name[1] = "core reset";
    phase_name[2] = "register reset";
    phase_name[3] = "drain";

    control_name[0]  = "req_ready";
    control_name[1]  = "res_valid";
    control_name[2]  = "res_error";
    control_name[3]  = "res_active";
    control_name[4]  = "res_tag";
    control_name[5]  = "res_beat";
    control_name[6]  = "res_mask";
    control_name[7]  = "rop_valid";
    control_name[8]  = "rop_active";
    control_name[9]  = "rop_id";
    control_name[10] = "rop_op";
    control_name[11] = "rop_mask";
    control_name[12] = "rsp_credit";
    control_name[13] = "reg_ack";

    data_name[0]       = "res_data";
    data_name[1]       = "rop_data";
    data_name[2]       = "rop_addr";
    data_name[3]       = "reg_rdata";
    data_valid_name[0] = "res_valid";
    data_valid_name[1] = "rop_valid";
    data_valid_name[2] = "rop_valid";
    data_valid_name[3] = "reg_ack after a read";

    for (int i = 0; i < CONTROLS; i++) begin
      control_samples[i]     = 0;
      control_errors[i]      = 0;
      control_first[i]       = 0;
      control_first_phase[i] = 0;
    end
    for (int i = 0; i < DATA_BUSES; i++) begin
      data_valid_samples[i] = 0;
      data_valid_errors[i]  = 0;
      data_idle_samples[i]  = 0;
      data_idle_unknown[i]  = 0;
    end
    for (int p = 0; p < PHASES; p++) begin
      beats_accepted[p] = 0;
      results_seen[p]   = 0;
      ops_seen[p]       = 0;
      responses_sent[p] = 0;
      reg_accesses[p]   = 0;
    end
  end

  // Unknown flags, X or Z in any bit
  always_comb begin
    control_unknown[0]  = $isunknown(req_ready);
    control_unknown[1]  = $isunknown(res_valid);
    control_unknown[2]  = $isunknown(res_error);
    control_unknown[3]  = $isunknown(res_active);
    control_unknown[4]  = $isunknown(res_tag);
    control_unknown[5]  = $isunknown(res_beat);
    control_unknown[6]  = $isunknown(res_mask);
    control_unknown[7]  = $isunknown(rop_valid);
    control_unknown[8]  = $isunknown(rop_active);
    control_unknown[9]  = $isunknown(rop_id);
    control_unknown[10] = $isunknown(rop_op);
    control_unknown[11] = $isunknown(rop_mask);
    control_unknown[12] = $isunknown(rsp_credit);
    control_unknown[13] = $isunknown(reg_ack);
  end

  logic read_pending;

  always_comb begin
    data_unknown[0] = $isunknown(res_data);
    data_unknown[1] = $isunknown(rop_data);
    data_unknown[2] = $isunknown(rop_addr);
    data_unknown[3] = $isunknown(reg_rdata);
    data_valid[0]   = res_valid === 1'b1;
    data_valid[1]   = rop_valid === 1'b1;
    data_valid[2]   = rop_valid === 1'b1;
    data_valid[3]   = reg_ack === 1'b1 && read_pending;
  end

  // Core outputs sampled mid-cycle
  always @(negedge clk) begin
    if (check_core) begin
      for (int i = 0; i < CONTROLS - 1; i++) begin
        control_samples[i]++;
        if (control_unknown[i]) begin
          if (control_errors[i] == 0) begin
            control_first[i]       = $realtime;
            control_first_phase[i] = phase;
          end
          control_errors[i]++;
        end
      end
      for (int i = 0; i < DATA_BUSES - 1; i++) begin
        if (data_valid[i]) begin
          data_valid_samples[i]++;
          if (data_unknown[i]) begin
            data_valid_errors[i]++;
          end
        end else begin
          data_idle_samples[i]++;
          if (data_unknown[i]) begin
            data_idle_unknown[i]++;
          end
        end
      end
    end
  end

  // Register outputs sampled mid-cycle
  always @(negedge reg_clk) begin
    if (check_reg) begin
      control_samples[CONTROLS-1]++;
      if (control_unknown[CONTROLS-1]) begin
        if (control_errors[CONTROLS-1] == 0) begin
          control_first[CONTROLS-1]       = $realtime;
          control_first_phase[CONTROLS-1] = phase;
        end
        control_errors[CONTROLS-1]++;
      end
      if (data_valid[DATA_BUSES-1]) begin
        data_valid_samples[DATA_BUSES-1]++;
        if (data_unknown[DATA_BUSES-1]) begin
          data_valid_errors[DATA_BUSES-1]++;
        end
      end else begin
        data_idle_samples[DATA_BUSES-1]++;
        if (data_unknown[DATA_BUSES-1]) begin
          data_idle_unknown[DATA_BUSES-1]++;
        end
      end
    end
  end

  // ==========================================================================
  // Request traffic
  // ==========================================================================

  int unsigned beat_count;

  task automatic next_beat();
    logic [42:0] sector;
    logic [2:0]  word;

    sector   = 43'h155 + 43'($urandom_range(SECTORS - 1));
    req_op   = 3'($urandom_range(7));
    req_tag  = 7'(beat_count);
    req_beat = 2'(beat_count >> 7);
    req_mask = 8'($urandom_range(255));
    for (int lane = 0; lane < 8; lane++) begin
      word = 3'($urandom_range(7));
      req_addr[lane*48 +: 48] = {sector, word, 2'b00};
      req_data[lane*32 +: 32] = $urandom;
    end
  endtask

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      beats_accepted[phase]++;
      beat_count++;
      next_beat();
    end
    req_valid <= traffic_on;
    if (res_valid === 1'b1) begin
      results_seen[phase]++;
    end
  end

  // ==========================================================================
  // Transaction layer
  // ==========================================================================

  logic [8:0] queue_id [QUEUE_SIZE];
  longint     queue_time [QUEUE_SIZE];
  int         queue_head;
  int         queue_tail;
  int         credits_out;
  int         slots;
  longint     cycle;

  // Ops are answered in order after a fixed delay, with the old sector
  // made of the op id so that every response is known.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rop_credit <= 1'b0;
    rsp_valid  <= 1'b0;
    if (rop_active !== 1'b1 || rsp_active !== 1'b1) begin
      queue_head  <= 0;
      queue_tail  <= 0;
      credits_out <= 0;
      slots       <= 0;
    end else begin
      if (rop_valid === 1'b1) begin
        ops_seen[phase]++;
        if (!$isunknown(rop_id)) begin
          queue_id[queue_tail % QUEUE_SIZE]   <= rop_id;
          queue_time[queue_tail % QUEUE_SIZE] <= cycle;
          queue_tail                          <= queue_tail + 1;
        end
      end
      if (credits_out - (rop_valid === 1'b1 ? 1 : 0) < CREDIT_LIMIT) begin
        rop_credit  <= 1'b1;
        credits_out <= credits_out - (rop_valid === 1'b1 ? 1 : 0) + 1;
      end else begin
        credits_out <= credits_out - (rop_valid === 1'b1 ? 1 : 0);
      end
      if (queue_head != queue_tail && cycle - queue_time[queue_head % QUEUE_SIZE] >= RESPONSE_DELAY
          && slots > 0) begin
        rsp_valid  <= 1'b1;
        rsp_id     <= queue_id[queue_head % QUEUE_SIZE];
        rsp_data   <= {8{23'h0, queue_id[queue_head % QUEUE_SIZE]}};
        queue_head <= queue_head + 1;
        slots      <= slots - 1 + (rsp_credit === 1'b1 ? 1 : 0);
        responses_sent[phase]++;
      end else begin
        slots <= slots + (rsp_credit === 1'b1 ? 1 : 0);
      end
    end
  end

  // ==========================================================================
  // Register traffic
  // ==========================================================================

  int          reg_state;
  int          reg_gap;
  int unsigned reg_step;

  // Four-phase requester, idle while its own domain is in reset
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_req      <= 1'b0;
      read_pending <= 1'b0;
      reg_state    <= 0;
      reg_gap      <= 2;
    end else begin
      case (reg_state)
        0: begin
          if (reg_gap > 0) begin
            reg_gap <= reg_gap - 1;
          end else if (reg_traffic_on) begin
            reg_req  <= 1'b1;
            reg_step <= reg_step + 1;
            case (reg_step % 6)
              0: begin
                reg_we    <= 1'b1;
                reg_addr  <= REG_CONTROL;
                reg_wdata <= 32'h0000_0008 + 32'(reg_step % 5);
              end
              1: begin
                reg_we   <= 1'b0;
                reg_addr <= REG_ID;
              end
              2: begin
                reg_we   <= 1'b0;
                reg_addr <= REG_STATUS;
              end
              3: begin
                reg_we   <= 1'b0;
                reg_addr <= REG_BEATS;
              end
              4: begin
                reg_we   <= 1'b0;
                reg_addr <= REG_OPS;
              end
              default: begin
                reg_we   <= 1'b0;
                reg_addr <= REG_UNUSED;
              end
            endcase
            read_pending <= reg_step % 6 != 0;
            reg_state    <= 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            reg_req <= 1'b0;
            reg_accesses[phase]++;
            reg_state <= 2;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            read_pending <= 1'b0;
            reg_gap      <= 1;
            reg_state    <= 0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    check_core     = 1'b0;
    check_reg      = 1'b0;
    traffic_on     = 1'b0;
    reg_traffic_on = 1'b0;
    phase          = 0;
    beat_count     = 0;
    cycle          = 0;
    reg_step       = 0;
    reg_state      = 0;
    reg_gap        = 2;
    read_pending   = 1'b0;
    failures       = 0;

    req_valid  = 1'b0;
    next_beat();
    rop_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_id     = '0;
    rsp_data   = '0;
    rsp_active = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // Both domains in reset, then released
    repeat (CORE_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_reg = 1'b1;
    @(negedge clk);
    rst_n      = 1'b1;
    check_core = 1'b1;
    wait_core(16);
    rsp_active     = 1'b1;
    traffic_on     = 1'b1;
    reg_traffic_on = 1'b1;
    wait_core(TRAFFIC_CYCLES);

    // Core domain reset alone, traffic offered throughout
    phase = 1;
    @(negedge clk);
    rst_n = 1'b0;
    wait_core(CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core(TRAFFIC_CYCLES);

    // Register domain reset alone
    phase = 2;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_core(TRAFFIC_CYCLES);

    // Quiet ports
    phase          = 3;
    traffic_on     = 1'b0;
    reg_traffic_on = 1'b0;
    wait_core(DRAIN_CYCLES);

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    $display("CONTROL %-12s %8s %8s  %s", "output", "samples", "unknown", "first unknown");
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_errors[i] == 0) begin
        $display("CONTROL %-12s %8d %8d  -", control_name[i], control_samples[i], control_errors[i]);
      end else begin
        $display("CONTROL %-12s %8d %8d  %0.3f ns, %s phase", control_name[i], control_samples[i],
                 control_errors[i], control_first[i], phase_name[control_first_phase[i]]);
        failures++;
      end
      if (control_samples[i] == 0) begin
        $display("ERROR %s never sampled", control_name[i]);
        failures++;
      end
    end

    $display("Data buses may be unknown only while their valid is low.");
    $display("DATA    %-12s %-22s %8s %8s %8s %8s", "bus", "valid", "valid", "unknown", "idle", "unknown");
    for (int i = 0; i < DATA_BUSES; i++) begin
      $display("DATA    %-12s %-22s %8d %8d %8d %8d", data_name[i], data_valid_name[i], data_valid_samples[i],
               data_valid_errors[i], data_idle_samples[i], data_idle_unknown[i]);
      if (data_valid_errors[i] != 0) begin
        failures++;
      end
    end

    $display("TRAFFIC %-16s %8s %8s %8s %8s %8s", "phase", "beats", "results", "ops", "answers", "register");
    for (int p = 0; p < PHASES; p++) begin
      $display("TRAFFIC %-16s %8d %8d %8d %8d %8d", phase_name[p], beats_accepted[p], results_seen[p],
               ops_seen[p], responses_sent[p], reg_accesses[p]);
    end

    // Each traffic phase must have exercised every port
    for (int p = 0; p < PHASES - 1; p++) begin
      if (beats_accepted[p] == 0 || results_seen[p] == 0 || ops_seen[p] == 0 || responses_sent[p] == 0
          || reg_accesses[p] == 0) begin
        $display("ERROR no traffic on some port in the %s phase", phase_name[p]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL (%0d)", failures);
    end
  endtask

endmodule
