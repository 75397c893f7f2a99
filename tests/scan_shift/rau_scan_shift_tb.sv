// ----------------------------------------------------------------------------
// rau_scan_shift_tb.sv
// Scan shift of every chain in the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rau_scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  parameter int          CYCLES         = 1024;
  parameter int          RESET_CYCLES   = 4;
  parameter logic [31:0] REG_CLK_CHAINS = 32'h8000_0000;

  localparam int CHAINS = 32;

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
  // Clocks and static inputs
  // ==========================================================================

  // Both clocks at the 10 ns shift period, the register clock 3 ns later
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3;
    forever begin
      #5 reg_clk = 1'b1;
      #5 reg_clk = 1'b0;
    end
  end

  initial begin
    scan_en    = 1'b1;
    scan_in    = 'x;

    req_valid  = 1'b0;
    req_op     = '0;
    req_tag    = '0;
    req_beat   = '0;
    req_mask   = '0;
    req_addr   = '0;
    req_data   = '0;
    rop_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_id     = '0;
    rsp_data   = '0;
    rsp_active = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #2 rst_n = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #2 reg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] captured [CYCLES];
  logic              core_done;
  logic              register_done;

  string pattern_file;
  string capture_file;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("ERROR no +pattern file");
      $finish;
    end
    if (!$value$plusargs("capture=%s", capture_file)) begin
      $display("ERROR no +capture file");
      $finish;
    end
    $readmemh(pattern_file, pattern);
  end

  // Inputs change 2 ns after the chain's clock edge, outputs are sampled 8 ns after
  initial begin : core_shift
    core_done = 1'b0;
    repeat (RESET_CYCLES + 1) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!REG_CLK_CHAINS[chain]) begin
          scan_in[chain] = pattern[cycle][chain];
        end
      end
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!REG_CLK_CHAINS[chain]) begin
          captured[cycle][chain] = scan_out[chain];
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin : register_shift
    register_done = 1'b0;
    repeat (RESET_CYCLES + 1) @(posedge reg_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge reg_clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (REG_CLK_CHAINS[chain]) begin
          scan_in[chain] = pattern[cycle][chain];
        end
      end
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (REG_CLK_CHAINS[chain]) begin
          captured[cycle][chain] = scan_out[chain];
        end
      end
    end
    register_done = 1'b1;
  end

  // ==========================================================================
  // Capture file
  // ==========================================================================

  initial begin
    int handle;

    wait (core_done && register_done);
    handle = $fopen(capture_file, "w");
    if (handle == 0) begin
      $display("ERROR cannot write %s", capture_file);
      $finish;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(handle, "%b", captured[cycle]);
    end
    $fclose(handle);
    $display("SHIFTED %0d cycles", CYCLES);
    $finish;
  end

endmodule
