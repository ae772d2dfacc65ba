// ============================================================================
// sch_sram_64x256.sv
// Wrapper of the 64 x 256 aggregate-row macro
// ============================================================================

module sch_sram_64x256
  import sch_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // --------------------------------------------------------------------------
  // Row widths
  // --------------------------------------------------------------------------

  // The macro has no write mask, so every aggregate row must fill it exactly.
  if ($bits(et_dl_row_t) != 256) begin : gen_et_dl_width
    $error("et_dl_row_t is %0d bits, the macro 256", $bits(et_dl_row_t));
  end
  if ($bits(vt_row_t) != 256) begin : gen_vt_width
    $error("vt_row_t is %0d bits, the macro 256", $bits(vt_row_t));
  end
  if ($bits(agg_row_t) != 256) begin : gen_agg_width
    $error("agg_row_t is %0d bits, the macro 256", $bits(agg_row_t));
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
