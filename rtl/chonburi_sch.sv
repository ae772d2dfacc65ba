// ============================================================================
// chonburi_sch.sv
// Scheduler slice top level
// ============================================================================

module chonburi_sch
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 48
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         rst_apb_n,

  // Events
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [31:0]  evt_data,

  // Decisions
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,

  // Pass-through bus
  input  logic [575:0] fab_in_data,
  output logic [575:0] fab_out_data,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after synthesis, so the RTL reads no scan input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic rst_core;
  logic rst_apb_core;
  logic rst_apb;
  logic core_in_reset;
  logic rst_fabric;

  sch_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  // The APB reset clears the core side of the crossing
  sch_reset_sync u_apb_core_reset_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_apb_n),
    .scan_mode (scan_mode),
    .rst       (rst_apb_core)
  );

  sch_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_n_pin (rst_apb_n),
    .scan_mode (scan_mode),
    .rst       (rst_apb)
  );

  // The core reset clears the APB side of the crossing and is STATUS bit 0
  sch_reset_sync u_core_apb_reset_sync (
    .clk       (clk_apb),
    .rst_n_pin (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_in_reset)
  );

  sch_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_n_pin (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst       (rst_fabric)
  );

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  logic [2:0] phase;
  logic       op_first_valid;
  event_op_t  op_first;
  logic       op_second_valid;
  event_op_t  op_second;
  logic       event_accepted;
  logic       event_dropped;

  sch_intake #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_intake (
    .clk             (clk_core),
    .rst             (rst_core),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .phase           (phase),
    .op_first_valid  (op_first_valid),
    .op_first        (op_first),
    .op_second_valid (op_second_valid),
    .op_second       (op_second),
    .event_accepted  (event_accepted),
    .event_dropped   (event_dropped)
  );

  // --------------------------------------------------------------------------
  // Summaries and searches
  // --------------------------------------------------------------------------

  logic        build_valid;
  logic [5:0]  build_agg;
  rt_summary_t build_rt;
  ls_summary_t build_ls;
  logic        promote;
  logic [31:0] now_next;
  logic        rt_valid;
  logic [5:0]  rt_agg;
  logic [1:0]  rt_leaf;
  logic        refresh_valid;
  logic [5:0]  refresh_agg;
  logic        ls_valid;
  logic [5:0]  ls_agg;
  logic [1:0]  ls_leaf;
  logic [31:0] ls_vt;

  sch_rt_select #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_rt_select (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .phase         (phase),
    .build_valid   (build_valid),
    .build_agg     (build_agg),
    .build_rt      (build_rt),
    .promote       (promote),
    .now_next      (now_next),
    .rt_valid      (rt_valid),
    .rt_agg        (rt_agg),
    .rt_leaf       (rt_leaf),
    .refresh_valid (refresh_valid),
    .refresh_agg   (refresh_agg)
  );

  sch_ls_select #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_ls_select (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .phase       (phase),
    .build_valid (build_valid),
    .build_agg   (build_agg),
    .build_ls    (build_ls),
    .ls_valid    (ls_valid),
    .ls_agg      (ls_agg),
    .ls_leaf     (ls_leaf),
    .ls_vt       (ls_vt)
  );

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic         leaf_rt_curve_ce;
  logic         leaf_rt_curve_we;
  logic [7:0]   leaf_rt_curve_addr;
  logic [127:0] leaf_rt_curve_wdata;
  logic [127:0] leaf_rt_curve_rdata;
  logic         leaf_ls_curve_ce;
  logic         leaf_ls_curve_we;
  logic [7:0]   leaf_ls_curve_addr;
  logic [127:0] leaf_ls_curve_wdata;
  logic [127:0] leaf_ls_curve_rdata;
  logic         leaf_rt_state_ce;
  logic         leaf_rt_state_we;
  logic [7:0]   leaf_rt_state_addr;
  logic [127:0] leaf_rt_state_wdata;
  logic [127:0] leaf_rt_state_rdata;
  logic         leaf_ls_state_ce;
  logic         leaf_ls_state_we;
  logic [7:0]   leaf_ls_state_addr;
  logic [127:0] leaf_ls_state_wdata;
  logic [127:0] leaf_ls_state_rdata;
  logic         et_dl_ce;
  logic         et_dl_we;
  logic [5:0]   et_dl_addr;
  logic [255:0] et_dl_wdata;
  logic [255:0] et_dl_rdata;
  logic         leaf_vt_ce;
  logic         leaf_vt_we;
  logic [5:0]   leaf_vt_addr;
  logic [255:0] leaf_vt_wdata;
  logic [255:0] leaf_vt_rdata;
  logic         agg_ce;
  logic         agg_we;
  logic [5:0]   agg_addr;
  logic [255:0] agg_wdata;
  logic [255:0] agg_rdata;

  logic        cmd_valid;
  command_t    cmd_op;
  logic [7:0]  cmd_index;
  stage_t      cmd_stage;
  logic [31:0] cmd_time;
  logic        cmd_done;
  stage_t      cmd_stage_read;
  results_t    cmd_results;
  logic [31:0] now;
  logic        decision_made;

  sch_decide #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_decide (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .phase               (phase),
    .op_first_valid      (op_first_valid),
    .op_first            (op_first),
    .op_second_valid     (op_second_valid),
    .op_second           (op_second),
    .rt_valid            (rt_valid),
    .rt_agg              (rt_agg),
    .rt_leaf             (rt_leaf),
    .refresh_valid       (refresh_valid),
    .refresh_agg         (refresh_agg),
    .ls_valid            (ls_valid),
    .ls_agg              (ls_agg),
    .ls_leaf             (ls_leaf),
    .ls_vt               (ls_vt),
    .build_valid         (build_valid),
    .build_agg           (build_agg),
    .build_rt            (build_rt),
    .build_ls            (build_ls),
    .promote             (promote),
    .now_next            (now_next),
    .leaf_rt_curve_ce    (leaf_rt_curve_ce),
    .leaf_rt_curve_we    (leaf_rt_curve_we),
    .leaf_rt_curve_addr  (leaf_rt_curve_addr),
    .leaf_rt_curve_wdata (leaf_rt_curve_wdata),
    .leaf_rt_curve_rdata (leaf_rt_curve_rdata),
    .leaf_ls_curve_ce    (leaf_ls_curve_ce),
    .leaf_ls_curve_we    (leaf_ls_curve_we),
    .leaf_ls_curve_addr  (leaf_ls_curve_addr),
    .leaf_ls_curve_wdata (leaf_ls_curve_wdata),
    .leaf_ls_curve_rdata (leaf_ls_curve_rdata),
    .leaf_rt_state_ce    (leaf_rt_state_ce),
    .leaf_rt_state_we    (leaf_rt_state_we),
    .leaf_rt_state_addr  (leaf_rt_state_addr),
    .leaf_rt_state_wdata (leaf_rt_state_wdata),
    .leaf_rt_state_rdata (leaf_rt_state_rdata),
    .leaf_ls_state_ce    (leaf_ls_state_ce),
    .leaf_ls_state_we    (leaf_ls_state_we),
    .leaf_ls_state_addr  (leaf_ls_state_addr),
    .leaf_ls_state_wdata (leaf_ls_state_wdata),
    .leaf_ls_state_rdata (leaf_ls_state_rdata),
    .et_dl_ce            (et_dl_ce),
    .et_dl_we            (et_dl_we),
    .et_dl_addr          (et_dl_addr),
    .et_dl_wdata         (et_dl_wdata),
    .et_dl_rdata         (et_dl_rdata),
    .leaf_vt_ce          (leaf_vt_ce),
    .leaf_vt_we          (leaf_vt_we),
    .leaf_vt_addr        (leaf_vt_addr),
    .leaf_vt_wdata       (leaf_vt_wdata),
    .leaf_vt_rdata       (leaf_vt_rdata),
    .agg_ce              (agg_ce),
    .agg_we              (agg_we),
    .agg_addr            (agg_addr),
    .agg_wdata           (agg_wdata),
    .agg_rdata           (agg_rdata),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_index           (cmd_index),
    .cmd_stage           (cmd_stage),
    .cmd_time            (cmd_time),
    .cmd_done            (cmd_done),
    .cmd_stage_read      (cmd_stage_read),
    .cmd_results         (cmd_results),
    .now                 (now),
    .decision_made       (decision_made),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_data            (dec_data)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  sch_sram_256x128 u_leaf_rt_curve (
    .clk   (clk_core),
    .ce    (leaf_rt_curve_ce),
    .we    (leaf_rt_curve_we),
    .addr  (leaf_rt_curve_addr),
    .wdata (leaf_rt_curve_wdata),
    .rdata (leaf_rt_curve_rdata)
  );

  sch_sram_256x128 u_leaf_ls_curve (
    .clk   (clk_core),
    .ce    (leaf_ls_curve_ce),
    .we    (leaf_ls_curve_we),
    .addr  (leaf_ls_curve_addr),
    .wdata (leaf_ls_curve_wdata),
    .rdata (leaf_ls_curve_rdata)
  );

  sch_sram_256x128 u_leaf_rt_state (
    .clk   (clk_core),
    .ce    (leaf_rt_state_ce),
    .we    (leaf_rt_state_we),
    .addr  (leaf_rt_state_addr),
    .wdata (leaf_rt_state_wdata),
    .rdata (leaf_rt_state_rdata)
  );

  sch_sram_256x128 u_leaf_ls_state (
    .clk   (clk_core),
    .ce    (leaf_ls_state_ce),
    .we    (leaf_ls_state_we),
    .addr  (leaf_ls_state_addr),
    .wdata (leaf_ls_state_wdata),
    .rdata (leaf_ls_state_rdata)
  );

  sch_sram_64x256 u_et_dl (
    .clk   (clk_core),
    .ce    (et_dl_ce),
    .we    (et_dl_we),
    .addr  (et_dl_addr),
    .wdata (et_dl_wdata),
    .rdata (et_dl_rdata)
  );

  sch_sram_64x256 u_leaf_vt (
    .clk   (clk_core),
    .ce    (leaf_vt_ce),
    .we    (leaf_vt_we),
    .addr  (leaf_vt_addr),
    .wdata (leaf_vt_wdata),
    .rdata (leaf_vt_rdata)
  );

  sch_sram_64x256 u_agg (
    .clk   (clk_core),
    .ce    (agg_ce),
    .we    (agg_we),
    .addr  (agg_addr),
    .wdata (agg_wdata),
    .rdata (agg_rdata)
  );

  // --------------------------------------------------------------------------
  // Configuration crossing
  // --------------------------------------------------------------------------

  logic        request_toggle;
  logic [15:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  sch_apb u_apb (
    .clk            (clk_apb),
    .rst            (rst_apb),
    .rst_n_pin      (rst_apb_n),
    .core_in_reset  (core_in_reset),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  sch_cfg #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_cfg (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_apb        (rst_apb_core),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .event_accepted (event_accepted),
    .event_dropped  (event_dropped),
    .decision_made  (decision_made),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_index      (cmd_index),
    .cmd_stage      (cmd_stage),
    .cmd_time       (cmd_time),
    .cmd_done       (cmd_done),
    .cmd_stage_read (cmd_stage_read),
    .cmd_results    (cmd_results),
    .now            (now)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  sch_fabric_pipe u_fabric_pipe (
    .clk      (clk_fabric),
    .rst      (rst_fabric),
    .in_data  (fab_in_data),
    .out_data (fab_out_data)
  );

  assign scan_out = '0;

endmodule
