// ----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.sv
// Simulation model of the kit clock gate cell
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
