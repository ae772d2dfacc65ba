// ============================================================================
// decide_index_check.sv
// Engine with the command index where it counts
// ============================================================================

module decide_index_check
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

  // Searches and summaries
  input  logic         rt_valid,
  input  logic [5:0]   rt_agg,
  input  logic [1:0]   rt_leaf,
  input  logic         refresh_valid,
  input  logic [5:0]   refresh_agg,
  input  logic         ls_valid,
  input  logic [5:0]   ls_agg,
  input  logic [1:0]   ls_leaf,
  input  logic [31:0]  ls_vt,
  output logic         build_valid,
  output logic [5:0]   build_agg,
  output rt_summary_t  build_rt,
  output ls_summary_t  build_ls,
  output logic         promote,
  output logic [31:0]  now_next,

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
  // Engine
  // ==========================================================================

  logic [5:0]   engine_build_agg;
  rt_summary_t  engine_build_rt;
  ls_summary_t  engine_build_ls;
  logic         engine_leaf_rt_curve_we;
  logic [7:0]   engine_leaf_rt_curve_addr;
  logic [127:0] engine_leaf_rt_curve_wdata;
  logic         engine_leaf_ls_curve_we;
  logic [7:0]   engine_leaf_ls_curve_addr;
  logic [127:0] engine_leaf_ls_curve_wdata;
  logic         engine_leaf_rt_state_we;
  logic [7:0]   engine_leaf_rt_state_addr;
  logic [127:0] engine_leaf_rt_state_wdata;
  logic         engine_leaf_ls_state_we;
  logic [7:0]   engine_leaf_ls_state_addr;
  logic [127:0] engine_leaf_ls_state_wdata;
  logic         engine_et_dl_we;
  logic [5:0]   engine_et_dl_addr;
  logic [255:0] engine_et_dl_wdata;
  logic         engine_leaf_vt_we;
  logic [5:0]   engine_leaf_vt_addr;
  logic [255:0] engine_leaf_vt_wdata;
  logic         engine_agg_we;
  logic [5:0]   engine_agg_addr;
  logic [255:0] engine_agg_wdata;

  sch_decide #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_decide (
    .build_agg           (engine_build_agg),
    .build_rt            (engine_build_rt),
    .build_ls            (engine_build_ls),
    .leaf_rt_curve_we    (engine_leaf_rt_curve_we),
    .leaf_rt_curve_addr  (engine_leaf_rt_curve_addr),
    .leaf_rt_curve_wdata (engine_leaf_rt_curve_wdata),
    .leaf_ls_curve_we    (engine_leaf_ls_curve_we),
    .leaf_ls_curve_addr  (engine_leaf_ls_curve_addr),
    .leaf_ls_curve_wdata (engine_leaf_ls_curve_wdata),
    .leaf_rt_state_we    (engine_leaf_rt_state_we),
    .leaf_rt_state_addr  (engine_leaf_rt_state_addr),
    .leaf_rt_state_wdata (engine_leaf_rt_state_wdata),
    .leaf_ls_state_we    (engine_leaf_ls_state_we),
    .leaf_ls_state_addr  (engine_leaf_ls_state_addr),
    .leaf_ls_state_wdata (engine_leaf_ls_state_wdata),
    .et_dl_we            (engine_et_dl_we),
    .et_dl_addr          (engine_et_dl_addr),
    .et_dl_wdata         (engine_et_dl_wdata),
    .leaf_vt_we          (engine_leaf_vt_we),
    .leaf_vt_addr        (engine_leaf_vt_addr),
    .leaf_vt_wdata       (engine_leaf_vt_wdata),
    .agg_we              (engine_agg_we),
    .agg_addr            (engine_agg_addr),
    .agg_wdata           (engine_agg_wdata),
    .cmd_index           (cmd_index),
    .*
  );

  // ==========================================================================
  // Summary build
  // ==========================================================================

  // The summary registers take the bus on a rebuild, the real-time ones also
  // on a promotion, and both in reset, which clears their valid bits. The
  // engine leaves the TIME write's aggregate on the bus in its write slot,
  // with build_valid low.
  assign build_agg = build_valid ? engine_build_agg : '0;
  assign build_ls  = build_valid ? engine_build_ls : '0;
  assign build_rt  = build_valid || promote ? engine_build_rt : '0;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Held at 0 while the macro does not take them, as at the block's ports.
  // Data goes only with a write: after a reset in mid-operation the write
  // stage can hold a TIME write's row while the engine reads.
  assign leaf_rt_curve_we    = leaf_rt_curve_ce && engine_leaf_rt_curve_we;
  assign leaf_rt_curve_addr  = leaf_rt_curve_ce ? engine_leaf_rt_curve_addr : '0;
  assign leaf_rt_curve_wdata = leaf_rt_curve_we ? engine_leaf_rt_curve_wdata : '0;

  assign leaf_ls_curve_we    = leaf_ls_curve_ce && engine_leaf_ls_curve_we;
  assign leaf_ls_curve_addr  = leaf_ls_curve_ce ? engine_leaf_ls_curve_addr : '0;
  assign leaf_ls_curve_wdata = leaf_ls_curve_we ? engine_leaf_ls_curve_wdata : '0;

  assign leaf_rt_state_we    = leaf_rt_state_ce && engine_leaf_rt_state_we;
  assign leaf_rt_state_addr  = leaf_rt_state_ce ? engine_leaf_rt_state_addr : '0;
  assign leaf_rt_state_wdata = leaf_rt_state_we ? engine_leaf_rt_state_wdata : '0;

  assign leaf_ls_state_we    = leaf_ls_state_ce && engine_leaf_ls_state_we;
  assign leaf_ls_state_addr  = leaf_ls_state_ce ? engine_leaf_ls_state_addr : '0;
  assign leaf_ls_state_wdata = leaf_ls_state_we ? engine_leaf_ls_state_wdata : '0;

  assign et_dl_we            = et_dl_ce && engine_et_dl_we;
  assign et_dl_addr          = et_dl_ce ? engine_et_dl_addr : '0;
  assign et_dl_wdata         = et_dl_we ? engine_et_dl_wdata : '0;

  assign leaf_vt_we          = leaf_vt_ce && engine_leaf_vt_we;
  assign leaf_vt_addr        = leaf_vt_ce ? engine_leaf_vt_addr : '0;
  assign leaf_vt_wdata       = leaf_vt_we ? engine_leaf_vt_wdata : '0;

  assign agg_we              = agg_ce && engine_agg_we;
  assign agg_addr            = agg_ce ? engine_agg_addr : '0;
  assign agg_wdata           = agg_we ? engine_agg_wdata : '0;

endmodule
