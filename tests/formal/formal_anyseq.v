// ----------------------------------------------------------------------------
// formal_anyseq.v
// Free value in every cycle, for the solver
// ----------------------------------------------------------------------------

module formal_anyseq (
  output [255:0] value
);

  assign value = $anyseq;

endmodule
