// ============================================================================
// core_index_check.sv
// Engine and searches with the command index where it counts
// ============================================================================

// The engine's index wrapper (decide_index_check.sv, with its summary bus
// left unmasked by tests/cases/decide_bus_raw.sed) and the two search units
// that it feeds, so that a proof at these ports needs no contract between
// them. The ports are the engine wrapper's, less the searches' results and
// the summary bus, which stay inside. The scan enable is held at 0, as in
// function mode; the search units' clock gates are read as register
// enables (tests/cases/select_gate_enable.sed).

module core_index_check
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 48
) (
  input  logic         clk,
  input  logic         rst,
  output logic [2:0]   phase,

  // Event operations
  input  logic         op_first_valid,
  input  event_op_t    op_first,
  input  logic         op_second_valid,
  input  event_op_t    op_second,

  // Memories
  output logic         leaf_rt_curve_ce,
  output logic         leaf_rt_curve_we,
  output logic [7:0]   leaf_rt_curve_addr,
  output logic [127:0] leaf_rt_curve_wdata,
  input  logic [127:0] leaf_rt_curve_rdata,
  output logic         leaf_ls_curve_ce,
  output logic         leaf_ls_curve_we,
  output logic [7:0]   leaf_ls_curve_addr,
  output logic [127:0] leaf_ls_curve_wdata,
  input  logic [127:0] leaf_ls_curve_rdata,
  output logic         leaf_rt_state_ce,
  output logic         leaf_rt_state_we,
  output logic [7:0]   leaf_rt_state_addr,
  output logic [127:0] leaf_rt_state_wdata,
  input  logic [127:0] leaf_rt_state_rdata,
  output logic         leaf_ls_state_ce,
  output logic         leaf_ls_state_we,
  output logic [7:0]   leaf_ls_state_addr,
  output logic [127:0] leaf_ls_state_wdata,
  input  logic [127:0] leaf_ls_state_rdata,
  output logic         et_dl_ce,
  output logic         et_dl_we,
  output logic [5:0]   et_dl_addr,
  output logic [255:0] et_dl_wdata,
  input  logic [255:0] et_dl_rdata,
  output logic         leaf_vt_ce,
  output logic         leaf_vt_we,
  output logic [5:0]   leaf_vt_addr,
  output logic [255:0] leaf_vt_wdata,
  input  logic [255:0] leaf_vt_rdata,
  output logic         agg_ce,
  output logic         agg_we,
  output logic [5:0]   agg_addr,
  output logic [255:0] agg_wdata,
  input  logic [255:0] agg_rdata,

  // Configuration
  input  logic         cmd_valid,
  input  command_t     cmd_op,
  input  logic [7:0]   cmd_index,
  input  logic [7:0]   free_index,
  input  stage_t       cmd_stage,
  input  logic [31:0]  cmd_time,
  output logic         cmd_done,
  output stage_t       cmd_stage_read,
  output results_t     cmd_results,
  output logic [31:0]  now,

  // Decisions
  output logic         decision_made,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data
);

  // ==========================================================================
  // Between the units
  // ==========================================================================

  logic         rt_valid;
  logic [5:0]   rt_agg;
  logic [1:0]   rt_leaf;
  logic         refresh_valid;
  logic [5:0]   refresh_agg;
  logic         ls_valid;
  logic [5:0]   ls_agg;
  logic [1:0]   ls_leaf;
  logic [31:0]  ls_vt;
  logic         build_valid;
  logic [5:0]   build_agg;
  rt_summary_t  build_rt;
  ls_summary_t  build_ls;
  logic         promote;
  logic [31:0]  now_next;
  // Release 1.1's refresh strobe; unread in 1.0
  logic         refresh_taken;

  decide_index_check #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_engine (.*);

  sch_rt_select #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_rt_select (
    .scan_en (1'b0),
    .*
  );

  sch_ls_select #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_ls_select (
    .scan_en (1'b0),
    .*
  );

endmodule
