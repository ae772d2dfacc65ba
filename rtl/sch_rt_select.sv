// ============================================================================
// sch_rt_select.sv
// Real-time summaries, promotion and least-deadline search
// ============================================================================

module sch_rt_select
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 64
)
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  phase,

  input  logic        build_valid,
  input  logic [5:0]  build_agg,
  input  rt_summary_t build_rt,

  input  logic        promote,
  input  logic [31:0] now_next,

  output logic        rt_valid,
  output logic [5:0]  rt_agg,
  output logic [1:0]  rt_leaf,

  output logic        refresh_valid,
  output logic [5:0]  refresh_agg
);

  localparam int GROUPS_D0 = (NUM_AGGREGATES + 3) / 4;
  localparam int GROUPS_D1 = (NUM_AGGREGATES + 15) / 16;

  typedef struct packed {
    logic        valid;
    logic [31:0] key;
    logic [5:0]  index;
    logic [1:0]  leaf;
  } entry_t;

  localparam entry_t EMPTY = '0;

  function automatic entry_t pick(input entry_t low, input entry_t high);
    if (high.valid && (!low.valid || time_before(high.key, low.key)))
      return high;
    return low;
  endfunction

  // ==========================================================================
  // Summary registers
  // ==========================================================================

  rt_summary_t                      summary [NUM_AGGREGATES];
  logic        [NUM_AGGREGATES-1:0] refresh;

  for (genvar a = 0; a < NUM_AGGREGATES; a++) begin : g_aggregate
    rt_summary_t summary_q;
    logic        refresh_q;
    logic        rebuild;
    logic        due;
    logic        next_first;
    logic        enable;
    logic        gated_clk;

    assign summary[a] = summary_q;
    assign refresh[a] = refresh_q;

    assign rebuild = build_valid && build_agg == 6'(a);
    assign due     = promote && summary_q.next_valid && !time_before(now_next, summary_q.next_eligible);
    assign enable  = rst || rebuild || due;

    // A promoted entry displaces the best one only if strictly earlier
    assign next_first = !summary_q.best_valid || time_before(summary_q.next_deadline, summary_q.best_deadline);

    sch_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // The next fields load the build bus on every gated clock, because after a
    // promotion they are unused until the following rebuild. This saves the
    // hold multiplexer on 68 bits of each aggregate.
    always_ff @(posedge gated_clk) begin
      summary_q.next_eligible <= build_rt.next_eligible;
      summary_q.next_deadline <= build_rt.next_deadline;
      summary_q.next_leaf     <= build_rt.next_leaf;
      summary_q.pending       <= build_rt.pending;

      if (rebuild) begin
        summary_q.best_valid    <= build_rt.best_valid;
        summary_q.best_deadline <= build_rt.best_deadline;
        summary_q.best_leaf     <= build_rt.best_leaf;
        summary_q.next_valid    <= build_rt.next_valid;
        refresh_q               <= 1'b0;
      end else begin
        if (next_first) begin
          summary_q.best_valid    <= 1'b1;
          summary_q.best_deadline <= summary_q.next_deadline;
          summary_q.best_leaf     <= summary_q.next_leaf;
        end
        summary_q.next_valid <= 1'b0;
        refresh_q            <= refresh_q || summary_q.pending != 2'd0;
      end

      if (rst) begin
        summary_q.best_valid <= 1'b0;
        summary_q.next_valid <= 1'b0;
        refresh_q            <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Refresh request
  // ==========================================================================

  logic       refresh_found;
  logic [5:0] refresh_index;

  always_comb begin
    refresh_found = 1'b0;
    refresh_index = '0;
    for (int a = NUM_AGGREGATES - 1; a >= 0; a--) begin
      if (refresh[a]) begin
        refresh_found = 1'b1;
        refresh_index = 6'(a);
      end
    end
  end

  // Flags change only at the ends of D4 to D7, so the request registered
  // every cycle is current from D1 to D5.
  always_ff @(posedge clk) begin
    refresh_agg <= refresh_index;
    if (rst)
      refresh_valid <= 1'b0;
    else
      refresh_valid <= refresh_found;
  end

  // ==========================================================================
  // Least-deadline search
  // ==========================================================================

  // Levels 1 and 2 in D0
  entry_t level0 [64];
  entry_t level1 [32];
  entry_t level2 [16];

  for (genvar a = 0; a < 64; a++) begin : g_level0
    if (a < NUM_AGGREGATES) begin : g_used
      assign level0[a] = '{valid: summary[a].best_valid, key: summary[a].best_deadline,
                           index: 6'(a), leaf: summary[a].best_leaf};
    end else begin : g_unused
      assign level0[a] = EMPTY;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++)
      level1[j] = pick(level0[2*j], level0[2*j+1]);
    for (int j = 0; j < 16; j++)
      level2[j] = pick(level1[2*j], level1[2*j+1]);
  end

  logic        stage0_valid [GROUPS_D0];
  logic [31:0] stage0_key   [GROUPS_D0];
  logic [1:0]  stage0_index [GROUPS_D0];
  logic [1:0]  stage0_leaf  [GROUPS_D0];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS_D0; g++) begin
      stage0_valid[g] <= level2[g].valid;
      stage0_key[g]   <= level2[g].key;
      stage0_index[g] <= level2[g].index[1:0];
      stage0_leaf[g]  <= level2[g].leaf;
    end
  end

  // Levels 3 and 4 in D1
  entry_t level2_q [16];
  entry_t level3   [8];
  entry_t level4   [4];

  for (genvar g = 0; g < 16; g++) begin : g_level2
    if (g < GROUPS_D0) begin : g_used
      assign level2_q[g] = '{valid: stage0_valid[g], key: stage0_key[g],
                             index: {4'(g), stage0_index[g]}, leaf: stage0_leaf[g]};
    end else begin : g_unused
      assign level2_q[g] = EMPTY;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++)
      level3[j] = pick(level2_q[2*j], level2_q[2*j+1]);
    for (int j = 0; j < 4; j++)
      level4[j] = pick(level3[2*j], level3[2*j+1]);
  end

  logic        stage1_valid [GROUPS_D1];
  logic [31:0] stage1_key   [GROUPS_D1];
  logic [3:0]  stage1_index [GROUPS_D1];
  logic [1:0]  stage1_leaf  [GROUPS_D1];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS_D1; g++) begin
      stage1_valid[g] <= level4[g].valid;
      stage1_key[g]   <= level4[g].key;
      stage1_index[g] <= level4[g].index[3:0];
      stage1_leaf[g]  <= level4[g].leaf;
    end
  end

  // Levels 5 and 6 in D2
  entry_t level4_q [4];
  entry_t level5   [2];
  // The winning deadline itself is not an output
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t level6;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar g = 0; g < 4; g++) begin : g_level4
    if (g < GROUPS_D1) begin : g_used
      assign level4_q[g] = '{valid: stage1_valid[g], key: stage1_key[g],
                             index: {2'(g), stage1_index[g]}, leaf: stage1_leaf[g]};
    end else begin : g_unused
      assign level4_q[g] = EMPTY;
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++)
      level5[j] = pick(level4_q[2*j], level4_q[2*j+1]);
    level6 = pick(level5[0], level5[1]);
  end

  // Result, held from D3 to the next D2
  always_ff @(posedge clk) begin
    if (phase == 3'd2) begin
      rt_agg  <= level6.index;
      rt_leaf <= level6.leaf;
    end
    if (rst)
      rt_valid <= 1'b0;
    else if (phase == 3'd2)
      rt_valid <= level6.valid;
  end

endmodule
