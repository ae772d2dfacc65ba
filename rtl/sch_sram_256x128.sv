// ============================================================================
// sch_sram_256x128.sv
// Wrapper of the 256 x 128 class-row macro
// ============================================================================

module sch_sram_256x128
  import sch_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // --------------------------------------------------------------------------
  // Row widths
  // --------------------------------------------------------------------------

  // The macro has no write mask, so every class row must fill it exactly.
  if ($bits(rt_curve_row_t) != 128) begin : gen_rt_curve_width
    $error("rt_curve_row_t is %0d bits, the macro 128", $bits(rt_curve_row_t));
  end
  if ($bits(ls_curve_row_t) != 128) begin : gen_ls_curve_width
    $error("ls_curve_row_t is %0d bits, the macro 128", $bits(ls_curve_row_t));
  end
  if ($bits(rt_state_row_t) != 128) begin : gen_rt_state_width
    $error("rt_state_row_t is %0d bits, the macro 128", $bits(rt_state_row_t));
  end
  if ($bits(ls_state_row_t) != 128) begin : gen_ls_state_width
    $error("ls_state_row_t is %0d bits, the macro 128", $bits(ls_state_row_t));
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
