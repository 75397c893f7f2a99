// ----------------------------------------------------------------------------
// formal_anyconst.v
// Free value fixed for the whole trace
// ----------------------------------------------------------------------------

module formal_anyconst (
  output [255:0] value
);

  assign value = $anyconst;

endmodule
