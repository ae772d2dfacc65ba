// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit's integrated clock gate
// ============================================================================

// Behaviour of the Liberty state table: the enable latch is open while CLK is
// low. For lint and the simulator only; synthesis must take the kit cell.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
