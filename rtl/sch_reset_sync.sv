// ============================================================================
// sch_reset_sync.sv
// Reset synchronizer for both edges of a reset pin
// ============================================================================

module sch_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion passes the flops too, so that every register of the domain
  // sees the reset on the same edge. The flops have no clear of their own.
  always_ff @(posedge clk) begin
    first_stage  <= ~rst_n_pin;
    second_stage <= first_stage;
  end

  // Scan mode holds the reset inactive, so that the chains control every
  // register.
  assign rst = scan_mode ? 1'b0 : second_stage;

endmodule
