// ============================================================================
// sch_clock_gate.sv
// Integrated clock gate of the kit
// ============================================================================

module sch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated so that synthesis keeps a glitch-free latch
  // gate and timing sees a clock-gating check at its enable.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
