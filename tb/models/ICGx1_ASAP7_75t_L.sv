// ============================================================================
// ICGx1_ASAP7_75t_L.sv : behavioural model of the ASAP7 clock gate
// ============================================================================
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  // Enable latch, transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
