// ============================================================================
// sweep_bound_check.sv
// Sweep bound functions of the engine as ports
// ============================================================================

module sweep_bound_check
  import sch_pkg::*;
(
  input  logic [31:0] reference,
  input  logic [31:0] value,
  output logic [31:0] lag,
  output logic [31:0] both
);

  // Cut from sch_decide.sv at build time, so that the proof reads the
  // functions as released
`include "sweep_bound.svh"

  assign lag  = bound_lag(reference, value);
  assign both = bound_both(reference, value);

endmodule
