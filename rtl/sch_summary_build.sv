// ============================================================================
// sch_summary_build.sv
// Real-time and link-sharing summary of one aggregate
// ============================================================================

module sch_summary_build
  import sch_pkg::*;
(
  input  et_dl_row_t  et_dl,
  // Whole rows come in, and only their time fields and enables are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  vt_row_t     vt_row,
  input  agg_row_t    agg_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  selectable,
  input  logic [31:0] now_next,
  output rt_summary_t rt_summary,
  output ls_summary_t ls_summary
);

  // --------------------------------------------------------------------------
  // Least of four
  // --------------------------------------------------------------------------

  // The four cross compares of the second level are made beside the first and
  // picked by its winners, so a path holds one compare instead of two. The
  // result equals the pairwise tree's, also where the modulo order is not
  // transitive.
  function automatic logic [1:0] least_of_four(input logic [3:0]       valid,
                                               input logic [3:0][31:0] key);
    logic       low_pick;
    logic       high_pick;
    logic       low_valid;
    logic       high_valid;
    logic [3:0] crossed;
    logic       take_high;

    low_pick   = valid[1] && (!valid[0] || time_before(key[1], key[0]));
    high_pick  = valid[3] && (!valid[2] || time_before(key[3], key[2]));
    low_valid  = valid[0] || valid[1];
    high_valid = valid[2] || valid[3];

    crossed[0] = time_before(key[2], key[0]);
    crossed[1] = time_before(key[2], key[1]);
    crossed[2] = time_before(key[3], key[0]);
    crossed[3] = time_before(key[3], key[1]);

    take_high = high_valid && (!low_valid || crossed[{high_pick, low_pick}]);
    return take_high ? {1'b1, high_pick} : {1'b0, low_pick};
  endfunction

  // --------------------------------------------------------------------------
  // Per-class fields
  // --------------------------------------------------------------------------

  logic [3:0][31:0] eligible_time;
  logic [3:0][31:0] deadline;
  logic [3:0][31:0] virtual_time;
  logic [3:0]       candidate;
  logic [3:0]       eligible;
  logic [3:0]       waiting;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible_time[i] = et_dl.leaf[i].eligible;
      deadline[i]      = et_dl.leaf[i].deadline;
      virtual_time[i]  = vt_row.leaf[i].vt;
      candidate[i]     = selectable[i] && agg_row.rt_enable[i];
      eligible[i]      = candidate[i] && !time_before(now_next, eligible_time[i]);
    end
    waiting = candidate & ~eligible;
  end

  // --------------------------------------------------------------------------
  // Real-time summary
  // --------------------------------------------------------------------------

  logic [1:0] best_leaf;
  logic [1:0] next_leaf;
  logic [2:0] waiting_count;

  assign best_leaf = least_of_four(eligible, deadline);
  assign next_leaf = least_of_four(waiting, eligible_time);

  assign waiting_count = 3'(waiting[0]) + 3'(waiting[1]) + 3'(waiting[2]) + 3'(waiting[3]);

  always_comb begin
    rt_summary.best_valid    = |eligible;
    rt_summary.best_deadline = deadline[best_leaf];
    rt_summary.best_leaf     = best_leaf;
    rt_summary.next_valid    = |waiting;
    rt_summary.next_eligible = eligible_time[next_leaf];
    rt_summary.next_deadline = deadline[next_leaf];
    rt_summary.next_leaf     = next_leaf;
    rt_summary.pending       = 2'(waiting_count - 3'(rt_summary.next_valid));
  end

  // --------------------------------------------------------------------------
  // Link-sharing summary
  // --------------------------------------------------------------------------

  always_comb begin
    ls_summary.valid = |selectable;
    ls_summary.vt    = agg_row.vt;
    ls_summary.leaf  = least_of_four(selectable, virtual_time);
  end

endmodule
