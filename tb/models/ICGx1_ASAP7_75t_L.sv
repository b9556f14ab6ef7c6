// ============================================================================
// ICGx1_ASAP7_75t_L.sv : clock gate cell model for own simulations
// ============================================================================

// The sign-off bench supplies the kit's own cell models, so this file is
// only listed by the project's own simulation targets.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
