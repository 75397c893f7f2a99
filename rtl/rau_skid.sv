// ----------------------------------------------------------------------------
// rau_skid.sv
// Output register with a two-entry skid
// ----------------------------------------------------------------------------

module rau_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,        // core clock
  input  logic             rst,        // synchronous reset
  input  logic             scan_en,    // clock gate test enable

  // Upstream stage
  input  logic             in_valid,   // item offered
  output logic             in_ready,   // skid empty, from a flop
  input  logic [WIDTH-1:0] in_data,    // item

  // Downstream stage
  output logic             out_valid,  // output register full
  input  logic             out_ready,  // downstream takes the item
  output logic [WIDTH-1:0] out_data    // output register
);

  logic             skid_valid;
  logic             push;
  logic             out_drain;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] skid_data;

  // Valid and ready control
  // The skid takes an item pushed while the downstream holds the output
  // register, so out_ready reaches no further than these flops.
  assign in_ready  = ~skid_valid;
  assign push      = in_valid & ~skid_valid;
  assign out_drain = out_valid & out_ready;
  assign out_load  = skid_valid ? out_drain : (push & (~out_valid | out_drain));
  assign skid_load = ~skid_valid & push & out_valid & ~out_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= skid_valid | push | (out_valid & ~out_drain);
      skid_valid <= skid_valid ? ~out_drain : skid_load;
    end
  end

  // Output register
  rau_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Skid register
  rau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
