// ----------------------------------------------------------------------------
// rau_regs.sv
// Register file, configuration and counter crossings
// ----------------------------------------------------------------------------

module rau_regs
  import rau_pkg::*;
(
  // Register domain
  input  logic              reg_clk,
  input  logic              reg_rst,         // register logic reset
  input  logic              reg_rst_hs,      // reset of reg_ack
  input  logic              reg_req,         // four-phase request
  input  logic              reg_we,          // write enable
  input  logic [9:0]        reg_addr,        // word address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,       // write data, CONTROL uses [7:0]
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              reg_ack,         // four-phase acknowledge
  output logic [31:0]       reg_rdata,       // read data while reg_ack is high

  // Core domain
  input  logic              clk,
  input  logic              rst,             // core logic reset
  input  logic              scan_en,
  input  logic              beat_event,      // beat accepted
  input  logic              op_event,        // remote op sent
  input  logic              response_event,  // response accepted
  input  logic              retire_event,    // op retired by link reset
  input  logic              drop_event,      // response dropped
  output logic [AGE_W-1:0]  age_limit        // entry age limit in use
);

  localparam logic [9:0]  ADDR_ID      = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL = 10'h001;
  localparam logic [9:0]  ADDR_STATUS  = 10'h002;
  localparam logic [9:0]  ADDR_BEATS   = 10'h004;
  localparam logic [9:0]  ADDR_DROPPED = 10'h008;
  localparam logic [31:0] ID_VALUE     = 32'h5241_5501;
  localparam int          COUNTERS     = 5;

  // Core domain
  logic                core_running;
  logic                seen_down_core;
  logic                config_request_core;
  logic                config_ack;
  logic [AGE_W-1:0]    config_hold;
  logic                snap_request_core;
  logic                snap_ack;
  logic [2:0]          snap_select;
  logic [31:0]         snap_data;
  logic                snap_clk;
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  // Register domain
  logic                core_up;
  logic                core_up_before;
  logic                seen_down;
  logic                config_request;
  logic                config_ack_reg;
  logic                config_pending;
  logic                snap_request;
  logic                snap_ack_reg;
  logic                snap_wait;
  logic                snap_done;
  logic [AGE_W-1:0]    control;
  logic                accept;
  logic                counter_read;
  logic                control_write;
  logic [31:0]         read_value;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Out-of-reset level
  // After a core reset the level stays low until the register domain has
  // seen it low, so a reset shorter than a reg_clk period is never missed.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_running <= 1'b0;
    end else if (seen_down_core) begin
      core_running <= 1'b1;
    end
  end

  // Event counters
  always_comb begin
    counter_event = {drop_event, retire_event, response_event, op_event, beat_event};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= counter[k] + 32'(counter_event[k]);
      end
    end
  end

  // Configuration, receiving side
  rau_sync u_config_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (config_request),
    .data_out (config_request_core)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      age_limit  <= AGE_W'(AGE_DEFAULT);
    end else begin
      config_ack <= config_request_core;
      if (config_request_core && !config_ack) begin
        age_limit <= config_hold;
      end
    end
  end

  // Counter snapshot, sending side
  // The handshake's core side has no core reset. A snapshot taken before a
  // core reset stays acknowledged, and snap_data unchanged, until the register
  // domain has loaded it and dropped its request.
  rau_sync u_snap_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (snap_request),
    .data_out (snap_request_core)
  );

  always_ff @(posedge clk) begin
    snap_ack <= snap_request_core;
  end

  rau_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_request_core && !snap_ack),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data <= counter[snap_select];
  end

  // Snapshot stability
  // reg_rdata can sample snap_data at any reg_clk edge while the register
  // domain holds the acknowledge, so no new snapshot may load then.
  always_ff @(posedge clk) begin
    assert ((snap_request_core && !snap_ack && snap_ack_reg) !== 1'b1)
      else $error("rau_regs: snapshot loaded while the register domain holds its acknowledge");
  end

  // ==========================================================================
  // Register domain
  // ==========================================================================

  // No register reset, so that core_up still shows a running core in the
  // first cycle after a register reset.
  rau_sync u_core_up_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .data_in  (core_running),
    .data_out (core_up)
  );

  // Reset value 1 because a register reset starts a transfer by itself
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      seen_down      <= 1'b1;
      core_up_before <= 1'b0;
    end else begin
      seen_down      <= !core_up;
      core_up_before <= core_up;
    end
  end

  rau_sync #(.RESET_VALUE(1'b0)) u_seen_down_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (seen_down),
    .data_out (seen_down_core)
  );

  rau_sync u_config_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .data_in  (config_ack),
    .data_out (config_ack_reg)
  );

  rau_sync u_snap_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .data_in  (snap_ack),
    .data_out (snap_ack_reg)
  );

  // Request decode
  always_comb begin
    accept        = reg_req && !reg_ack && !snap_wait;
    counter_read  = !reg_we && reg_addr >= ADDR_BEATS && reg_addr <= ADDR_DROPPED;
    control_write = accept && reg_we && reg_addr == ADDR_CONTROL;
    case (reg_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CONTROL: read_value = 32'(control);
      ADDR_STATUS:  read_value = {30'b0, config_pending || config_request || config_ack_reg || (core_up && !core_up_before), core_up};
      default:      read_value = '0;
    endcase
  end

  // Control register
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      control <= AGE_W'(AGE_DEFAULT);
    end else if (control_write) begin
      control <= (reg_wdata[AGE_W-1:0] < AGE_W'(AGE_MIN)) ? AGE_W'(AGE_MIN) : reg_wdata[AGE_W-1:0];
    end
  end

  // Configuration, sending side
  // A transfer starts only once the previous one has returned to idle.
  // config_hold is held stable from the start until the next start.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_pending && !config_request && !config_ack_reg) begin
        config_request <= 1'b1;
      end else if (config_request && config_ack_reg) begin
        config_request <= 1'b0;
      end
      if (control_write || (core_up && !core_up_before)) begin
        config_pending <= 1'b1;
      end else if (!config_request && !config_ack_reg) begin
        config_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (config_pending && !config_request && !config_ack_reg) begin
      config_hold <= control;
    end
  end

  // Register port and counter snapshot
  // A counter read waits for the snapshot, or ends with zero once the core is
  // seen in reset. snap_select is held stable while snap_request is high.
  always_comb begin
    snap_done = snap_wait && ((snap_request && snap_ack_reg) || !core_up);
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_hs) begin
      reg_ack <= 1'b0;
    end else if (snap_done || (accept && !(counter_read && core_up))) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata    <= '0;
      snap_wait    <= 1'b0;
      snap_request <= 1'b0;
      snap_select  <= '0;
    end else if (snap_done) begin
      reg_rdata    <= (snap_request && snap_ack_reg) ? snap_data : '0;
      snap_wait    <= 1'b0;
      snap_request <= 1'b0;
    end else if (snap_wait && !snap_request && !snap_ack_reg) begin
      snap_request <= 1'b1;
    end else if (accept && counter_read && core_up) begin
      snap_wait   <= 1'b1;
      snap_select <= 3'(reg_addr - ADDR_BEATS);
    end else if (accept) begin
      reg_rdata <= reg_we ? '0 : read_value;
    end
  end

endmodule
