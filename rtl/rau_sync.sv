// ----------------------------------------------------------------------------
// rau_sync.sv
// Two-flop level synchronizer
// ----------------------------------------------------------------------------

module rau_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta     <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      meta     <= data_in;
      data_out <= meta;
    end
  end

endmodule
