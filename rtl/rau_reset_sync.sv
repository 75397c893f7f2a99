// ----------------------------------------------------------------------------
// rau_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module rau_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      rst  <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst  <= meta;
    end
  end

endmodule
