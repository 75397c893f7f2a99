// ----------------------------------------------------------------------------
// fakeram7_64x256.sv
// Response buffer macro abstraction for the formal proofs
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Only the word at tracked_address is stored. The harness ties it to the
  // slot it follows, and every other read returns a free value.
  logic [255:0] tracked_value;
  logic [5:0]   tracked_address;
  logic [255:0] any_data;
  logic [255:0] tracked_word;
  logic         read_before;
  logic [5:0]   address_before;
  logic [255:0] word_before;
  logic [255:0] data_before;

  formal_anyconst u_address (
    .value (tracked_value)
  );

  formal_anyseq u_data (
    .value (any_data)
  );

  assign tracked_address = tracked_value[5:0];
  assign rd_out          = any_data;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == tracked_address) begin
      tracked_word <= wd_in;
    end
    read_before    <= ce_in && !we_in;
    address_before <= addr_in;
    word_before    <= tracked_word;
    data_before    <= rd_out;
  end

  // Read data holds over writes and idle cycles
  always_comb begin
    if (!read_before) begin
      assume (rd_out == data_before);
    end
  end

  // Read of the tracked word
  always_comb begin
    if (read_before && address_before == tracked_address) begin
      assume (rd_out == word_before);
    end
  end

endmodule
