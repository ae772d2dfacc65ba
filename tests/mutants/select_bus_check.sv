// ============================================================================
// select_bus_check.sv
// Search units with the summary bus free while the engine does not drive it
// ============================================================================

// These wrappers give each search unit the summary bus on a rebuild and
// spare ports everywhere else, reset included, so that a proof that the
// spare ports reach no output shows that the unit reads the bus nowhere
// else. The real-time search also loads the bus on a promotion, into fields
// that it must not read before the next rebuild.
// The scan enable is held at 0, as in function mode. A result goes out
// only with its valid bit, since a search holds a stale result while the
// bit is low; that the engine ignores such a result is not shown here
// (tests/mutants/core_index_check.sv takes both sides together).

module rt_bus_check
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  phase,
  input  logic        build_valid,
  input  logic [5:0]  build_agg,
  input  rt_summary_t build_rt,
  input  logic        promote,
  input  logic [31:0] now_next,
  input  logic [5:0]  free_agg,
  input  rt_summary_t free_rt,
  output logic        rt_valid,
  output logic [5:0]  rt_agg,
  output logic [1:0]  rt_leaf,
  output logic        refresh_valid,
  output logic [5:0]  refresh_agg
);

  logic [5:0] unit_rt_agg;
  logic [1:0] unit_rt_leaf;
  logic [5:0] unit_refresh_agg;

  assign rt_agg      = rt_valid ? unit_rt_agg : '0;
  assign rt_leaf     = rt_valid ? unit_rt_leaf : '0;
  assign refresh_agg = refresh_valid ? unit_refresh_agg : '0;

  sch_rt_select #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_rt_select (
    .build_agg (build_valid ? build_agg : free_agg),
    .build_rt  (build_valid ? build_rt : free_rt),
    .scan_en   (1'b0),
    .rt_agg      (unit_rt_agg),
    .rt_leaf     (unit_rt_leaf),
    .refresh_agg (unit_refresh_agg),
    .*
  );

endmodule

module ls_bus_check
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  phase,
  input  logic        build_valid,
  input  logic [5:0]  build_agg,
  input  ls_summary_t build_ls,
  input  logic [5:0]  free_agg,
  input  ls_summary_t free_ls,
  output logic        ls_valid,
  output logic [5:0]  ls_agg,
  output logic [1:0]  ls_leaf,
  output logic [31:0] ls_vt
);

  logic [5:0]  unit_ls_agg;
  logic [1:0]  unit_ls_leaf;
  logic [31:0] unit_ls_vt;

  assign ls_agg  = ls_valid ? unit_ls_agg : '0;
  assign ls_leaf = ls_valid ? unit_ls_leaf : '0;
  assign ls_vt   = ls_valid ? unit_ls_vt : '0;

  sch_ls_select #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_ls_select (
    .build_agg (build_valid ? build_agg : free_agg),
    .build_ls  (build_valid ? build_ls : free_ls),
    .scan_en   (1'b0),
    .ls_agg    (unit_ls_agg),
    .ls_leaf   (unit_ls_leaf),
    .ls_vt     (unit_ls_vt),
    .*
  );

endmodule
