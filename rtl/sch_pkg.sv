// ============================================================================
// sch_pkg.sv
// Shared types, row layouts and arithmetic of the slice
// ============================================================================

package sch_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int MAX_AGGREGATES = 64;
  localparam int LEAVES_PER_AGG = 4;
  localparam int MAX_CLASSES    = MAX_AGGREGATES * LEAVES_PER_AGG;
  localparam int FIFO_DEPTH     = 16;
  localparam int COUNT_MAX      = 1023;

  localparam logic [31:0] SLICE_ID       = 32'h5343_4801;
  localparam logic [31:0] INTERVAL_TICKS = 32'd128;
  localparam logic [31:0] SWEEP_BOUND    = 32'h4000_0000;

  // --------------------------------------------------------------------------
  // Event and decision words
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    KIND_ENQUEUE  = 2'd0,
    KIND_HEAD     = 2'd1,
    KIND_FLUSH    = 2'd2,
    KIND_RESERVED = 2'd3
  } event_kind_t;

  typedef struct packed {
    logic [7:0]  reserved;
    event_kind_t kind;
    logic [7:0]  class_id;
    logic [13:0] length;
  } event_word_t;

  typedef struct packed {
    logic [7:0]  zero;
    logic        generation;
    logic        link_sharing;
    logic [7:0]  class_id;
    logic [13:0] length;
  } decision_word_t;

  // One event operation: one or two events of one class
  typedef struct packed {
    logic [7:0]  class_id;
    logic        two;
    event_kind_t first_kind;
    logic [13:0] first_length;
    event_kind_t second_kind;
    logic [13:0] second_length;
  } event_op_t;

  // --------------------------------------------------------------------------
  // Class rows (256 x 128 macros)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] unused;
    logic [23:0] factor;
    logic [23:0] first_length;
    logic [23:0] slope2;
    logic [23:0] slope1;
  } rt_curve_row_t;

  typedef struct packed {
    logic [101:0] unused;
    logic         rt_enable;
    logic         enable;
    logic [23:0]  slope;
  } ls_curve_row_t;

  typedef struct packed {
    logic [71:0] unused;
    logic [31:0] rt_bytes;
    logic [23:0] bytes_left;
  } rt_state_row_t;

  typedef struct packed {
    logic [31:0] unused;
    logic [15:0] ignored;
    logic [15:0] rejected;
    logic [31:0] bytes;
    logic [31:0] decisions;
  } ls_state_row_t;

  // --------------------------------------------------------------------------
  // Aggregate rows (64 x 256 macros)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] deadline;
    logic [31:0] eligible;
  } et_dl_leaf_t;

  typedef struct packed {
    et_dl_leaf_t [3:0] leaf;
  } et_dl_row_t;

  typedef struct packed {
    logic [23:0] slope;
    logic [31:0] vt;
  } vt_leaf_t;

  typedef struct packed {
    logic [31:0]    unused;
    vt_leaf_t [3:0] leaf;
  } vt_row_t;

  typedef struct packed {
    logic        generation;
    logic [9:0]  backlog;
    logic [9:0]  occupancy;
    logic [13:0] next_length;
    logic [13:0] head_length;
  } agg_leaf_t;

  typedef struct packed {
    logic [3:0]      rt_enable;
    agg_leaf_t [3:0] leaf;
    logic [31:0]     vt;
    logic [23:0]     slope;
  } agg_row_t;

  // --------------------------------------------------------------------------
  // Summaries
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        best_valid;
    logic [31:0] best_deadline;
    logic [1:0]  best_leaf;
    logic        next_valid;
    logic [31:0] next_eligible;
    logic [31:0] next_deadline;
    logic [1:0]  next_leaf;
    logic [1:0]  pending;
  } rt_summary_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] vt;
    logic [1:0]  leaf;
  } ls_summary_t;

  // --------------------------------------------------------------------------
  // Configuration commands between sch_cfg and sch_decide
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CMD_LEAF_READ  = 3'd0,
    CMD_LEAF_WRITE = 3'd1,
    CMD_AGG_READ   = 3'd2,
    CMD_AGG_WRITE  = 3'd3,
    CMD_TIME_WRITE = 3'd4
  } command_t;

  typedef struct packed {
    logic        rt_enable;
    logic        enable;
    logic [23:0] ls_slope;
    logic [23:0] factor;
    logic [23:0] first_length;
    logic [23:0] slope2;
    logic [23:0] slope1;
  } stage_t;

  typedef struct packed {
    logic [31:0] result9;
    logic [31:0] result8;
    logic [31:0] result7;
    logic [31:0] result6;
    logic [31:0] result5;
    logic [31:0] result4;
    logic [31:0] result3;
    logic [31:0] result2;
    logic [31:0] result1;
    logic [31:0] result0;
  } results_t;

  // --------------------------------------------------------------------------
  // Modulo time order
  // --------------------------------------------------------------------------

  function automatic logic time_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference >= 32'h8000_0000;
  endfunction

  function automatic logic [31:0] time_later_of(input logic [31:0] a, input logic [31:0] b);
    return time_before(a, b) ? b : a;
  endfunction

endpackage
