// ============================================================================
// sch_ls_select.sv
// Link-sharing summaries and least-virtual-time search
// ============================================================================

module sch_ls_select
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
  input  ls_summary_t build_ls,

  output logic        ls_valid,
  output logic [5:0]  ls_agg,
  output logic [1:0]  ls_leaf,
  output logic [31:0] ls_vt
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

  ls_summary_t summary [NUM_AGGREGATES];

  for (genvar a = 0; a < NUM_AGGREGATES; a++) begin : g_aggregate
    ls_summary_t summary_q;
    logic        rebuild;
    logic        enable;
    logic        gated_clk;

    assign summary[a] = summary_q;

    assign rebuild = build_valid && build_agg == 6'(a);
    assign enable  = rst || rebuild;

    sch_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      summary_q <= build_ls;
      if (rst)
        summary_q.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Least-virtual-time search
  // ==========================================================================

  // Levels 1 and 2 in D0
  entry_t level0 [64];
  entry_t level1 [32];
  entry_t level2 [16];

  for (genvar a = 0; a < 64; a++) begin : g_level0
    if (a < NUM_AGGREGATES) begin : g_used
      assign level0[a] = '{valid: summary[a].valid, key: summary[a].vt,
                           index: 6'(a), leaf: summary[a].leaf};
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
  entry_t level6;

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
      ls_agg  <= level6.index;
      ls_leaf <= level6.leaf;
      ls_vt   <= level6.key;
    end
    if (rst)
      ls_valid <= 1'b0;
    else if (phase == 3'd2)
      ls_valid <= level6.valid;
  end

endmodule
