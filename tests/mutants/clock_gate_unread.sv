// ============================================================================
// clock_gate_unread.sv
// The clock gate's ports alone, for models whose registers take the gate's
// enable themselves (tests/cases/select_gate_enable.sed)
// ============================================================================

module sch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Nothing reads the gated clock in such a model; a model that still did
  // would see a clock that never rises.
  assign gated_clk = 1'b0;

endmodule
