// ----------------------------------------------------------------------------
// fakeram7_256x32.sv
// Record store macro with free read data, for the formal proofs
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [255:0] any_data;

  formal_anyseq u_data (
    .value (any_data)
  );

  assign rd_out = any_data[31:0];

endmodule
