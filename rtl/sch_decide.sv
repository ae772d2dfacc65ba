// ============================================================================
// sch_decide.sv
// Interval sequencer, row pipeline and decision engine
// ============================================================================

module sch_decide
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 64
)
(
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

  localparam int NUM_CLASSES = LEAVES_PER_AGG * NUM_AGGREGATES;

  // ==========================================================================
  // Types and helpers
  // ==========================================================================

  typedef enum logic [3:0] {
    OP_NONE,
    OP_EVENT,
    OP_DECISION,
    OP_SWEEP,
    OP_REFRESH,
    OP_LEAF_READ,
    OP_LEAF_WRITE,
    OP_AGG_READ,
    OP_AGG_WRITE,
    OP_TIME_WRITE
  } op_kind_t;

  // Used fields of the two class state rows
  typedef struct packed {
    logic [31:0] rt_bytes;
    logic [23:0] bytes_left;
    logic [15:0] ignored;
    logic [15:0] rejected;
    logic [31:0] bytes;
    logic [31:0] decisions;
  } class_rows_t;

  typedef struct packed {
    class_rows_t     class_rows;
    et_dl_row_t      et_dl;
    vt_leaf_t [3:0]  vt;
    agg_row_t        agg;
  } rows_t;

  typedef struct packed {
    logic [7:0]  class_id;
    logic [5:0]  agg;
    logic        state_valid;
    logic        agg_state_valid;
    logic [3:0]  active_group;
    agg_leaf_t   leaf_after;
    logic [1:0]  rejected_add;
    logic [1:0]  ignored_add;
    logic        activate;
    logic        follow;
    logic        head_recorded;
    logic        agg_activate;
    logic        active_after;
    logic        selectable_after;
    logic        real_time;
    logic        two_recorded;
    logic [13:0] head_length;
    logic [3:0]  sweep_mask;
    logic        sweep_agg;
  } control_t;

  // Class state after the events of one operation
  typedef struct packed {
    agg_leaf_t  leaf;
    logic [1:0] rejected;
    logic [1:0] ignored;
    logic       flushed;
    logic       from_second;
  } book_t;

  // Recorded lengths: n = max(0, min(q, 2) - (q - u))
  function automatic logic [1:0] recorded(input logic [9:0] occupancy, input logic [9:0] backlog);
    logic [9:0] decided;
    logic [1:0] known;
    decided = occupancy - backlog;
    known   = occupancy >= 10'd2 ? 2'd2 : occupancy[1:0];
    if (decided >= 10'(known)) begin
      return 2'd0;
    end
    return known - decided[1:0];
  endfunction

  function automatic book_t apply_event(input book_t       state,
                                        input event_kind_t kind,
                                        input logic [13:0] length,
                                        input logic        enable,
                                        input logic        second);
    book_t      result;
    logic [1:0] position;
    result   = state;
    position = recorded(state.leaf.occupancy, state.leaf.backlog);
    case (kind)
      KIND_ENQUEUE: begin
        if (!enable || state.leaf.occupancy == 10'(COUNT_MAX)) begin
          result.rejected = state.rejected + 2'd1;
        end else begin
          if (state.leaf.occupancy < 10'd2) begin
            if (position == 2'd0) begin
              result.leaf.head_length = length;
              result.from_second      = second;
            end else begin
              result.leaf.next_length = length;
            end
          end
          result.leaf.occupancy = state.leaf.occupancy + 10'd1;
          result.leaf.backlog   = state.leaf.backlog + 10'd1;
        end
      end
      KIND_HEAD: begin
        if (state.leaf.occupancy <= state.leaf.backlog) begin
          result.ignored = state.ignored + 2'd1;
        end else begin
          if (state.leaf.occupancy >= 10'd3) begin
            if (position == 2'd0) begin
              result.leaf.head_length = length;
              result.from_second      = second;
            end else begin
              result.leaf.next_length = length;
            end
          end
          result.leaf.occupancy = state.leaf.occupancy - 10'd1;
        end
      end
      KIND_FLUSH: begin
        result.leaf.occupancy   = '0;
        result.leaf.backlog     = '0;
        result.leaf.head_length = '0;
        result.leaf.next_length = '0;
        result.leaf.generation  = !state.leaf.generation;
        result.flushed          = 1'b1;
        result.from_second      = 1'b0;
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  function automatic logic holds_flush(input event_kind_t first_kind, input logic two,
                                       input event_kind_t second_kind);
    return first_kind == KIND_FLUSH || (two && second_kind == KIND_FLUSH);
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [1:0] add);
    logic [16:0] sum;
    sum = 17'(count) + 17'(add);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Raise a virtual time to at least the least active one
  function automatic logic [31:0] raise(input logic [31:0] value, input logic valid,
                                        input logic [31:0] least, input logic present);
    if (!valid) begin
      return present ? least : '0;
    end
    if (present && time_before(value, least)) begin
      return least;
    end
    return value;
  endfunction

  // Sweep bounds, with differences taken as signed values
  function automatic logic beyond_bound(input logic [31:0] difference);
    return difference[31:30] == 2'b01 && difference[29:0] != '0;
  endfunction

  function automatic logic [31:0] bound_lag(input logic [31:0] reference, input logic [31:0] value);
    return beyond_bound(reference - value) ? reference - SWEEP_BOUND : value;
  endfunction

  function automatic logic [31:0] bound_both(input logic [31:0] reference, input logic [31:0] value);
    if (beyond_bound(reference - value)) begin
      return reference - SWEEP_BOUND;
    end
    if (beyond_bound(value - reference)) begin
      return reference + SWEEP_BOUND;
    end
    return value;
  endfunction

  function automatic logic writes_class_rows(input op_kind_t kind);
    return kind == OP_EVENT || kind == OP_DECISION;
  endfunction

  function automatic logic writes_et_dl(input op_kind_t kind);
    return kind == OP_EVENT || kind == OP_DECISION || kind == OP_SWEEP;
  endfunction

  function automatic logic writes_leaf_vt(input op_kind_t kind);
    return writes_et_dl(kind) || kind == OP_LEAF_WRITE;
  endfunction

  function automatic logic writes_agg(input op_kind_t kind);
    return writes_leaf_vt(kind) || kind == OP_AGG_WRITE;
  endfunction

  function automatic logic rebuilds(input op_kind_t kind);
    return writes_agg(kind) || kind == OP_REFRESH || kind == OP_LEAF_READ || kind == OP_AGG_READ;
  endfunction

  function automatic logic is_command(input op_kind_t kind);
    return kind == OP_LEAF_READ || kind == OP_LEAF_WRITE || kind == OP_AGG_READ
        || kind == OP_AGG_WRITE || kind == OP_TIME_WRITE;
  endfunction

  // Newest copy of a row: the one being written, when it is the same row
  function automatic rows_t merge(input rows_t older, input logic [7:0] owner_class,
                                  input logic [5:0] owner_agg, input rows_t written,
                                  input op_kind_t writer_kind, input logic [7:0] writer_class,
                                  input logic [5:0] writer_agg);
    rows_t result;
    result = older;
    if (writes_class_rows(writer_kind) && writer_class == owner_class) begin
      result.class_rows = written.class_rows;
    end
    if (writer_agg == owner_agg) begin
      if (writes_et_dl(writer_kind)) begin
        result.et_dl = written.et_dl;
      end
      if (writes_leaf_vt(writer_kind)) begin
        result.vt = written.vt;
      end
      if (writes_agg(writer_kind)) begin
        result.agg = written.agg;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Interval sequencer and time base
  // ==========================================================================

  logic [1:0]  quarter;
  logic [5:0]  sweep_aggregate;
  logic        time_loaded;
  logic [31:0] time_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= '0;
      quarter         <= '0;
      sweep_aggregate <= '0;
      now             <= '0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        quarter <= quarter + 2'd1;
        now     <= now_next;
        if (quarter == 2'd3) begin
          sweep_aggregate <= sweep_aggregate == 6'(NUM_AGGREGATES - 1) ? '0 : sweep_aggregate + 6'd1;
        end
      end
    end
  end

  assign now_next = time_loaded ? time_value : now + INTERVAL_TICKS;
  assign promote  = !rst && phase == 3'd7;

  // ==========================================================================
  // Issue of the four operations
  // ==========================================================================

  event_op_t  first_op;
  logic       first_valid;
  event_op_t  second_op;
  logic       second_valid;
  op_kind_t   aux_issue_kind;
  logic [7:0] aux_issue_class;
  logic [5:0] aux_issue_agg;
  op_kind_t   aux_kind;
  logic [5:0] aux_agg;
  logic       decision_room;
  logic [1:0] decision_count;
  logic [7:0] winner;
  logic       winner_real_time;
  logic       decision_go;
  logic       decision_issued;
  logic [7:0] decision_class;
  logic       decision_real_time;

  always_comb begin
    aux_kind = OP_NONE;
    aux_agg  = refresh_agg;
    if (quarter == 2'd0) begin
      aux_kind = OP_SWEEP;
      aux_agg  = sweep_aggregate;
    end else if (cmd_valid) begin
      case (cmd_op)
        CMD_LEAF_READ:  aux_kind = OP_LEAF_READ;
        CMD_LEAF_WRITE: aux_kind = OP_LEAF_WRITE;
        CMD_AGG_READ:   aux_kind = OP_AGG_READ;
        CMD_AGG_WRITE:  aux_kind = OP_AGG_WRITE;
        default:        aux_kind = OP_TIME_WRITE;
      endcase
      aux_agg = (cmd_op == CMD_AGG_READ || cmd_op == CMD_AGG_WRITE) ? cmd_index[5:0] : cmd_index[7:2];
    end else if (refresh_valid) begin
      aux_kind = OP_REFRESH;
    end
  end

  // Winner of the searches and flush suppression
  assign winner_real_time = rt_valid;
  assign winner           = rt_valid ? {rt_agg, rt_leaf} : {ls_agg, ls_leaf};
  assign decision_go      = decision_room && (rt_valid || ls_valid)
                         && !(first_valid && holds_flush(first_op.first_kind, first_op.two, first_op.second_kind) && first_op.class_id == winner)
                         && !(second_valid && holds_flush(second_op.first_kind, second_op.two, second_op.second_kind) && second_op.class_id == winner);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid     <= 1'b0;
      second_valid    <= 1'b0;
      aux_issue_kind  <= OP_NONE;
      decision_room   <= 1'b0;
      decision_issued <= 1'b0;
      time_loaded     <= 1'b0;
    end else begin
      case (phase)
        3'd0: begin
          first_valid   <= op_first_valid;
          decision_room <= decision_count <= 2'd1;
        end
        3'd1: second_valid <= op_second_valid;
        3'd2: begin
          aux_issue_kind <= aux_kind;
          time_loaded    <= aux_kind == OP_TIME_WRITE;
        end
        3'd3: decision_issued <= decision_go;
        3'd7: time_loaded <= 1'b0;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      3'd0: first_op <= op_first;
      3'd1: second_op <= op_second;
      3'd2: begin
        aux_issue_class <= cmd_index;
        aux_issue_agg   <= aux_agg;
        time_value         <= cmd_time;
      end
      3'd3: begin
        decision_class     <= winner;
        decision_real_time <= winner_real_time;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // State flags
  // ==========================================================================

  logic [NUM_CLASSES-1:0]    class_valid;
  logic [NUM_CLASSES-1:0]    class_active;
  logic [NUM_CLASSES-1:0]    class_selectable;
  logic [NUM_AGGREGATES-1:0] agg_valid;

  // ==========================================================================
  // Row pipeline
  // ==========================================================================

  // Operations enter in D1 (EVT1), D2 (EVT2), D3 (AUX) and D4 (DEC) and
  // write three cycles later. Each stage takes the row being written when it
  // holds the same row, so every write lands on the newest copy.
  op_kind_t read_kind;
  op_kind_t kind_p2;
  op_kind_t kind_p3;
  op_kind_t kind_w;
  control_t read_control;
  control_t control_p2;
  control_t control_p3;
  // The write stage reads only the index, flag and class fields
  /* verilator lint_off UNUSEDSIGNAL */
  control_t control_w;
  /* verilator lint_on UNUSEDSIGNAL */
  rows_t    read_rows;
  rows_t    rows_p2;
  rows_t    rows_p3;
  rows_t    rows_w;
  rows_t    rows_w_next;

  // Unused row bits are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  rt_curve_row_t rt_curve_in;
  ls_curve_row_t ls_curve_in;
  rt_state_row_t rt_state_in;
  ls_state_row_t ls_state_in;
  vt_row_t       vt_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rt_curve_in = rt_curve_row_t'(leaf_rt_curve_rdata);
  assign ls_curve_in = ls_curve_row_t'(leaf_ls_curve_rdata);
  assign rt_state_in = rt_state_row_t'(leaf_rt_state_rdata);
  assign ls_state_in = ls_state_row_t'(leaf_ls_state_rdata);
  assign vt_in       = vt_row_t'(leaf_vt_rdata);

  always_comb begin
    read_rows.class_rows.rt_bytes   = rt_state_in.rt_bytes;
    read_rows.class_rows.bytes_left = rt_state_in.bytes_left;
    read_rows.class_rows.ignored    = ls_state_in.ignored;
    read_rows.class_rows.rejected   = ls_state_in.rejected;
    read_rows.class_rows.bytes      = ls_state_in.bytes;
    read_rows.class_rows.decisions  = ls_state_in.decisions;
    read_rows.et_dl                 = et_dl_row_t'(et_dl_rdata);
    read_rows.vt                    = vt_in.leaf;
    read_rows.agg                   = agg_row_t'(agg_rdata);
  end

  // --------------------------------------------------------------------------
  // Operand stage: the cycle after the read
  // --------------------------------------------------------------------------

  event_op_t   read_op;
  logic        read_op_valid;
  logic [1:0]  read_leaf;
  logic        read_state_valid;
  logic        read_agg_valid;
  logic        read_active;
  logic        read_selectable;
  logic [3:0]  read_active_group;
  agg_leaf_t   stored_leaf;
  et_dl_leaf_t stored_times;
  vt_leaf_t    stored_vt;
  class_rows_t stored_class;
  logic [31:0] stored_agg_vt;
  book_t       book_start;
  book_t       book_first;
  book_t       book_final;
  logic [1:0]  final_recorded;
  agg_leaf_t   decided_leaf;
  logic [1:0]  decided_recorded;
  logic [1:0]  after_recorded;
  logic [9:0]  backlog_after;
  logic [3:0]  first_in_agg;
  logic [3:0]  second_in_agg;
  decision_word_t decision_word;

  assign read_op       = phase == 3'd1 ? first_op : second_op;
  assign read_op_valid = (phase == 3'd1 && first_valid) || (phase == 3'd2 && second_valid);

  always_comb begin
    read_kind             = OP_NONE;
    read_control          = '0;
    read_control.class_id = read_op.class_id;
    read_control.agg      = read_op.class_id[7:2];
    case (phase)
      3'd1, 3'd2: begin
        if (read_op_valid) begin
          read_kind = OP_EVENT;
        end
      end
      3'd3: begin
        read_kind             = aux_issue_kind;
        read_control.class_id = aux_issue_class;
        read_control.agg      = aux_issue_agg;
      end
      3'd4: begin
        if (decision_issued) begin
          read_kind = OP_DECISION;
        end
        read_control.class_id = decision_class;
        read_control.agg      = decision_class[7:2];
      end
      default: begin
      end
    endcase
  end

  // Flags widened to the full index range, so that no read falls past the
  // end of a vector when NUM_AGGREGATES is below 64
  logic [MAX_CLASSES-1:0]    class_valid_wide;
  logic [MAX_CLASSES-1:0]    class_active_wide;
  logic [MAX_CLASSES-1:0]    class_selectable_wide;
  logic [MAX_AGGREGATES-1:0] agg_valid_wide;

  assign class_valid_wide      = MAX_CLASSES'(class_valid);
  assign class_active_wide     = MAX_CLASSES'(class_active);
  assign class_selectable_wide = MAX_CLASSES'(class_selectable);
  assign agg_valid_wide        = MAX_AGGREGATES'(agg_valid);

  assign read_leaf         = read_control.class_id[1:0];
  assign read_state_valid  = class_valid_wide[read_control.class_id];
  assign read_active       = class_active_wide[read_control.class_id];
  assign read_selectable   = class_selectable_wide[read_control.class_id];
  assign read_agg_valid    = agg_valid_wide[read_control.agg];
  assign read_active_group = class_active_wide[{read_control.agg, 2'b00} +: 4];

  // Runtime fields of an invalid class read as 0
  always_comb begin
    stored_leaf   = read_state_valid ? read_rows.agg.leaf[read_leaf] : '0;
    stored_times  = read_state_valid ? read_rows.et_dl.leaf[read_leaf] : '0;
    stored_vt     = read_rows.vt[read_leaf];
    stored_class  = read_state_valid ? read_rows.class_rows : '0;
    stored_agg_vt = read_agg_valid ? read_rows.agg.vt : '0;
    if (!read_state_valid) begin
      stored_vt.vt = '0;
    end
  end

  // Event bookkeeping
  always_comb begin
    book_start      = '0;
    book_start.leaf = stored_leaf;
    book_first      = apply_event(book_start, read_op.first_kind, read_op.first_length,
                                  ls_curve_in.enable, 1'b0);
    book_final      = read_op.two ? apply_event(book_first, read_op.second_kind, read_op.second_length,
                                                ls_curve_in.enable, 1'b1)
                                  : book_first;
    final_recorded  = recorded(book_final.leaf.occupancy, book_final.leaf.backlog);
  end

  // Class fields for the decision, after EVT1 and EVT2 of the group
  always_comb begin
    decided_leaf = stored_leaf;
    if (kind_w == OP_EVENT && control_w.class_id == decision_class) begin
      decided_leaf = control_w.leaf_after;
    end
    if (kind_p3 == OP_EVENT && control_p3.class_id == decision_class) begin
      decided_leaf = control_p3.leaf_after;
    end
    decided_recorded = recorded(decided_leaf.occupancy, decided_leaf.backlog);
    backlog_after    = decided_leaf.backlog - 10'd1;
    after_recorded   = recorded(decided_leaf.occupancy, backlog_after);
  end

  always_comb begin
    decision_word              = '0;
    decision_word.generation   = decided_leaf.generation;
    decision_word.link_sharing = !decision_real_time;
    decision_word.class_id     = decision_class;
    decision_word.length       = decided_leaf.head_length;
  end

  // Classes and aggregate that EVT1 and EVT2 act on, kept from the sweep
  always_comb begin
    first_in_agg  = '0;
    second_in_agg = '0;
    if (first_valid && first_op.class_id[7:2] == aux_issue_agg) begin
      first_in_agg[first_op.class_id[1:0]] = 1'b1;
    end
    if (second_valid && second_op.class_id[7:2] == aux_issue_agg) begin
      second_in_agg[second_op.class_id[1:0]] = 1'b1;
    end
  end

  control_t operand_control;

  always_comb begin
    operand_control                 = read_control;
    operand_control.state_valid     = read_state_valid;
    operand_control.agg_state_valid = read_agg_valid;
    operand_control.active_group    = read_active_group;
    case (read_kind)
      OP_EVENT: begin
        operand_control.leaf_after       = book_final.leaf;
        operand_control.rejected_add     = book_final.rejected;
        operand_control.ignored_add      = book_final.ignored;
        operand_control.active_after     = book_final.leaf.backlog != '0;
        operand_control.selectable_after = book_final.leaf.backlog != '0 && final_recorded != 2'd0;
        operand_control.head_recorded    = final_recorded != 2'd0;
        operand_control.activate         = (!read_active || book_final.flushed) && book_final.leaf.backlog != '0;
        operand_control.follow           = !operand_control.activate && !read_selectable
                                         && operand_control.selectable_after;
        operand_control.agg_activate     = operand_control.activate && read_active_group == '0;
      end
      OP_DECISION: begin
        operand_control.real_time                = decision_real_time;
        operand_control.head_length              = decided_leaf.head_length;
        operand_control.two_recorded             = decided_recorded == 2'd2;
        operand_control.leaf_after               = decided_leaf;
        operand_control.leaf_after.backlog       = backlog_after;
        operand_control.leaf_after.head_length   = decided_leaf.next_length;
        operand_control.leaf_after.next_length   = '0;
        operand_control.active_after             = backlog_after != '0;
        operand_control.selectable_after         = backlog_after != '0 && after_recorded != 2'd0;
      end
      OP_SWEEP: begin
        operand_control.sweep_mask = class_valid_wide[{read_control.agg, 2'b00} +: 4] & ~first_in_agg & ~second_in_agg;
        operand_control.sweep_agg  = read_agg_valid && first_in_agg == '0 && second_in_agg == '0 && ls_valid;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  logic [31:0] activated_eligible;
  logic [23:0] activated_bytes;
  logic [31:0] activated_deadline;
  logic [31:0] follow_deadline;
  logic [23:0] decided_bytes;
  logic [31:0] decided_leaf_vt;
  logic [31:0] decided_agg_vt;

  sch_curve_update u_curve_update (
    .clk                (clk),
    .decision           (read_kind == OP_DECISION),
    .state_valid        (read_state_valid),
    .length_first       (read_op.first_length),
    .length_second      (read_op.second_length),
    .use_second         (book_final.from_second),
    .head_length        (decided_leaf.head_length),
    .next_length        (decided_leaf.next_length),
    .real_time          (decision_real_time),
    .slope1             (rt_curve_in.slope1),
    .slope2             (rt_curve_in.slope2),
    .first_length       (rt_curve_in.first_length),
    .factor             (rt_curve_in.factor),
    .bytes_left         (stored_class.bytes_left),
    .leaf_slope         (stored_vt.slope),
    .agg_slope          (read_rows.agg.slope),
    .now_time           (now),
    .eligible           (stored_times.eligible),
    .deadline           (stored_times.deadline),
    .leaf_vt            (stored_vt.vt),
    .agg_vt             (stored_agg_vt),
    .activated_eligible (activated_eligible),
    .activated_bytes    (activated_bytes),
    .activated_deadline (activated_deadline),
    .follow_deadline    (follow_deadline),
    .decided_bytes      (decided_bytes),
    .decided_leaf_vt    (decided_leaf_vt),
    .decided_agg_vt     (decided_agg_vt)
  );

  // --------------------------------------------------------------------------
  // Second stage: least active virtual time of the aggregate
  // --------------------------------------------------------------------------

  logic [3:0]  least_mask;
  logic        least_low_pick;
  logic        least_high_pick;
  logic [31:0] least_low;
  logic [31:0] least_high;
  logic        least_present;
  logic [31:0] least_vt;
  logic        least_present_p3;
  logic [31:0] least_vt_p3;

  // Tree over the classes as in the summaries: (0, 1), (2, 3), then winners
  always_comb begin
    least_mask = control_p2.active_group;
    if (kind_p2 == OP_EVENT) begin
      least_mask[control_p2.class_id[1:0]] = 1'b0;
    end
    least_low_pick  = least_mask[1] && (!least_mask[0] || time_before(rows_p2.vt[1].vt, rows_p2.vt[0].vt));
    least_high_pick = least_mask[3] && (!least_mask[2] || time_before(rows_p2.vt[3].vt, rows_p2.vt[2].vt));
    least_low       = least_low_pick ? rows_p2.vt[1].vt : rows_p2.vt[0].vt;
    least_high      = least_high_pick ? rows_p2.vt[3].vt : rows_p2.vt[2].vt;
    least_present   = least_mask != '0;
    if ((least_mask[3:2] != '0) && (least_mask[1:0] == '0 || time_before(least_high, least_low))) begin
      least_vt = least_high;
    end else begin
      least_vt = least_low;
    end
  end

  always_ff @(posedge clk) begin
    least_present_p3 <= least_present;
    least_vt_p3      <= least_vt;
  end

  // --------------------------------------------------------------------------
  // Third stage: own fields over the newest copy
  // --------------------------------------------------------------------------

  rows_t       base_p3;
  logic [1:0]  leaf_p3;
  et_dl_leaf_t times_p3;
  logic [31:0] vt_p3;
  logic [31:0] agg_vt_p3;

  assign leaf_p3 = control_p3.class_id[1:0];

  always_comb begin
    base_p3     = merge(rows_p3, control_p3.class_id, control_p3.agg, rows_w,
                        kind_w, control_w.class_id, control_w.agg);
    rows_w_next = base_p3;
    times_p3    = control_p3.state_valid ? rows_p3.et_dl.leaf[leaf_p3] : '0;
    vt_p3       = control_p3.state_valid ? rows_p3.vt[leaf_p3].vt : '0;
    agg_vt_p3   = control_p3.agg_state_valid ? rows_p3.agg.vt : '0;

    case (kind_p3)
      OP_EVENT: begin
        rows_w_next.class_rows.rt_bytes   = control_p3.state_valid ? rows_p3.class_rows.rt_bytes : '0;
        rows_w_next.class_rows.bytes      = control_p3.state_valid ? rows_p3.class_rows.bytes : '0;
        rows_w_next.class_rows.decisions  = control_p3.state_valid ? rows_p3.class_rows.decisions : '0;
        rows_w_next.class_rows.rejected   = saturate_add(control_p3.state_valid ? rows_p3.class_rows.rejected : '0,
                                                         control_p3.rejected_add);
        rows_w_next.class_rows.ignored    = saturate_add(control_p3.state_valid ? rows_p3.class_rows.ignored : '0,
                                                         control_p3.ignored_add);
        rows_w_next.class_rows.bytes_left = control_p3.state_valid ? rows_p3.class_rows.bytes_left : '0;
        rows_w_next.et_dl.leaf[leaf_p3]   = times_p3;
        rows_w_next.vt[leaf_p3].vt        = vt_p3;
        rows_w_next.agg.leaf[leaf_p3]     = control_p3.leaf_after;
        if (control_p3.activate) begin
          rows_w_next.class_rows.bytes_left         = activated_bytes;
          rows_w_next.et_dl.leaf[leaf_p3].eligible  = activated_eligible;
          if (control_p3.head_recorded) begin
            rows_w_next.et_dl.leaf[leaf_p3].deadline = activated_deadline;
          end
          rows_w_next.vt[leaf_p3].vt = raise(vt_p3, control_p3.state_valid, least_vt_p3, least_present_p3);
        end else if (control_p3.follow) begin
          rows_w_next.et_dl.leaf[leaf_p3].deadline = follow_deadline;
        end
        if (control_p3.agg_activate) begin
          rows_w_next.agg.vt = raise(agg_vt_p3, control_p3.agg_state_valid, ls_vt, ls_valid);
        end
      end
      OP_DECISION: begin
        rows_w_next.class_rows.bytes_left = decided_bytes;
        rows_w_next.class_rows.rt_bytes   = rows_p3.class_rows.rt_bytes
                                          + (control_p3.real_time ? 32'(control_p3.head_length) : '0);
        rows_w_next.class_rows.decisions  = rows_p3.class_rows.decisions + 32'd1;
        rows_w_next.class_rows.bytes      = rows_p3.class_rows.bytes + 32'(control_p3.head_length);
        if (control_p3.real_time) begin
          rows_w_next.et_dl.leaf[leaf_p3].eligible = times_p3.deadline;
        end else begin
          rows_w_next.et_dl.leaf[leaf_p3].eligible = times_p3.eligible;
        end
        rows_w_next.et_dl.leaf[leaf_p3].deadline = control_p3.two_recorded ? follow_deadline : times_p3.deadline;
        rows_w_next.vt[leaf_p3].vt    = decided_leaf_vt;
        rows_w_next.agg.vt            = decided_agg_vt;
        rows_w_next.agg.leaf[leaf_p3] = control_p3.leaf_after;
      end
      OP_SWEEP: begin
        for (int leaf = 0; leaf < LEAVES_PER_AGG; leaf++) begin
          if (control_p3.sweep_mask[leaf]) begin
            rows_w_next.et_dl.leaf[leaf].eligible = bound_lag(now, rows_p3.et_dl.leaf[leaf].eligible);
            rows_w_next.et_dl.leaf[leaf].deadline = bound_lag(now, rows_p3.et_dl.leaf[leaf].deadline);
            if (least_present_p3) begin
              rows_w_next.vt[leaf].vt = bound_both(least_vt_p3, rows_p3.vt[leaf].vt);
            end
          end
        end
        if (control_p3.sweep_agg) begin
          rows_w_next.agg.vt = bound_both(ls_vt, rows_p3.agg.vt);
        end
      end
      OP_LEAF_WRITE: begin
        rows_w_next.vt[leaf_p3].slope      = cmd_stage.ls_slope;
        rows_w_next.agg.rt_enable[leaf_p3] = cmd_stage.rt_enable;
      end
      OP_AGG_WRITE: begin
        rows_w_next.agg.slope = cmd_stage.ls_slope;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_p2 <= OP_NONE;
      kind_p3 <= OP_NONE;
      kind_w  <= OP_NONE;
    end else begin
      kind_p2 <= read_kind;
      kind_p3 <= kind_p2;
      kind_w  <= kind_p3;
    end
  end

  always_ff @(posedge clk) begin
    control_p2 <= operand_control;
    control_p3 <= control_p2;
    control_w  <= control_p3;
    rows_p2    <= merge(read_rows, read_control.class_id, read_control.agg, rows_w,
                        kind_w, control_w.class_id, control_w.agg);
    rows_p3    <= merge(rows_p2, control_p2.class_id, control_p2.agg, rows_w,
                        kind_w, control_w.class_id, control_w.agg);
    rows_w     <= rows_w_next;
  end

  // ==========================================================================
  // Flag updates and summary rebuild
  // ==========================================================================

  logic [1:0] leaf_w;
  logic [3:0] selectable_w;

  assign leaf_w = control_w.class_id[1:0];

  always_comb begin
    selectable_w = class_selectable_wide[{control_w.agg, 2'b00} +: 4];
    if (kind_w == OP_EVENT || kind_w == OP_DECISION) begin
      selectable_w[leaf_w] = control_w.selectable_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid      <= '0;
      class_active     <= '0;
      class_selectable <= '0;
      agg_valid        <= '0;
    end else begin
      if (kind_w == OP_EVENT || kind_w == OP_DECISION) begin
        class_valid[control_w.class_id]      <= 1'b1;
        class_active[control_w.class_id]     <= control_w.active_after;
        class_selectable[control_w.class_id] <= control_w.selectable_after;
      end
      if (kind_w == OP_EVENT && control_w.agg_activate) begin
        agg_valid[control_w.agg] <= 1'b1;
      end
    end
  end

  sch_summary_build u_summary_build (
    .et_dl      (rows_w.et_dl),
    .vt_row     ({32'b0, rows_w.vt}),
    .agg_row    (rows_w.agg),
    .selectable (selectable_w),
    .now_next   (now_next),
    .rt_summary (build_rt),
    .ls_summary (build_ls)
  );

  assign build_valid = !rst && rebuilds(kind_w);
  assign build_agg   = control_w.agg;

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  logic       read_class_rows;
  logic       read_curves;
  logic       read_et_dl_vt;
  logic       read_agg;
  logic [7:0] read_class;
  logic [5:0] read_agg_index;

  // Read slots D0 to D3, write slots D4 to D7
  always_comb begin
    read_class_rows = 1'b0;
    read_curves     = 1'b0;
    read_et_dl_vt   = 1'b0;
    read_agg        = 1'b0;
    read_class      = op_first.class_id;
    read_agg_index  = op_first.class_id[7:2];
    case (phase)
      3'd0: begin
        read_class_rows = op_first_valid;
        read_curves     = op_first_valid;
        read_et_dl_vt   = op_first_valid;
        read_agg        = op_first_valid;
      end
      3'd1: begin
        read_class      = op_second.class_id;
        read_agg_index  = op_second.class_id[7:2];
        read_class_rows = op_second_valid;
        read_curves     = op_second_valid;
        read_et_dl_vt   = op_second_valid;
        read_agg        = op_second_valid;
      end
      3'd2: begin
        read_class      = cmd_index;
        read_agg_index  = aux_agg;
        read_class_rows = aux_kind == OP_LEAF_READ;
        read_curves     = aux_kind == OP_LEAF_READ;
        read_et_dl_vt   = aux_kind != OP_NONE && aux_kind != OP_TIME_WRITE;
        read_agg        = read_et_dl_vt;
      end
      3'd3: begin
        read_class      = winner;
        read_agg_index  = winner[7:2];
        read_class_rows = decision_go;
        read_curves     = decision_go;
        read_et_dl_vt   = decision_go;
        read_agg        = decision_go;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (phase[2]) begin
      leaf_rt_curve_ce    = !rst && kind_w == OP_LEAF_WRITE;
      leaf_ls_curve_ce    = leaf_rt_curve_ce;
      leaf_rt_state_ce    = !rst && writes_class_rows(kind_w);
      leaf_ls_state_ce    = leaf_rt_state_ce;
      et_dl_ce            = !rst && writes_et_dl(kind_w);
      leaf_vt_ce          = !rst && writes_leaf_vt(kind_w);
      agg_ce              = !rst && writes_agg(kind_w);
      leaf_rt_curve_addr  = control_w.class_id;
      leaf_ls_curve_addr  = control_w.class_id;
      leaf_rt_state_addr  = control_w.class_id;
      leaf_ls_state_addr  = control_w.class_id;
      et_dl_addr          = control_w.agg;
      leaf_vt_addr        = control_w.agg;
      agg_addr            = control_w.agg;
    end else begin
      leaf_rt_curve_ce    = !rst && read_curves;
      leaf_ls_curve_ce    = leaf_rt_curve_ce;
      leaf_rt_state_ce    = !rst && read_class_rows;
      leaf_ls_state_ce    = leaf_rt_state_ce;
      et_dl_ce            = !rst && read_et_dl_vt;
      leaf_vt_ce          = et_dl_ce;
      agg_ce              = !rst && read_agg;
      leaf_rt_curve_addr  = read_class;
      leaf_ls_curve_addr  = read_class;
      leaf_rt_state_addr  = read_class;
      leaf_ls_state_addr  = read_class;
      et_dl_addr          = read_agg_index;
      leaf_vt_addr        = read_agg_index;
      agg_addr            = read_agg_index;
    end
    leaf_rt_curve_we = phase[2];
    leaf_ls_curve_we = phase[2];
    leaf_rt_state_we = phase[2];
    leaf_ls_state_we = phase[2];
    et_dl_we         = phase[2];
    leaf_vt_we       = phase[2];
    agg_we           = phase[2];
  end

  // Write data, with unused bits at 0
  always_comb begin
    leaf_rt_curve_wdata = 128'(rt_curve_row_t'{unused: '0,
                                                factor: cmd_stage.factor,
                                                first_length: cmd_stage.first_length,
                                                slope2: cmd_stage.slope2,
                                                slope1: cmd_stage.slope1});
    leaf_ls_curve_wdata = 128'(ls_curve_row_t'{unused: '0,
                                                rt_enable: cmd_stage.rt_enable,
                                                enable: cmd_stage.enable,
                                                slope: cmd_stage.ls_slope});
    leaf_rt_state_wdata = 128'(rt_state_row_t'{unused: '0,
                                                rt_bytes: rows_w.class_rows.rt_bytes,
                                                bytes_left: rows_w.class_rows.bytes_left});
    leaf_ls_state_wdata = 128'(ls_state_row_t'{unused: '0,
                                                ignored: rows_w.class_rows.ignored,
                                                rejected: rows_w.class_rows.rejected,
                                                bytes: rows_w.class_rows.bytes,
                                                decisions: rows_w.class_rows.decisions});
    et_dl_wdata         = 256'(rows_w.et_dl);
    leaf_vt_wdata       = {32'b0, rows_w.vt};
    agg_wdata           = 256'(rows_w.agg);
  end

  // ==========================================================================
  // Configuration commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= phase == 3'd6 && is_command(kind_w);
    end
  end

  // Results of a read, from S(k), loaded in D3
  always_ff @(posedge clk) begin
    if (phase == 3'd3 && aux_issue_kind == OP_LEAF_READ) begin
      cmd_stage_read.rt_enable    <= ls_curve_in.rt_enable;
      cmd_stage_read.enable       <= ls_curve_in.enable;
      cmd_stage_read.ls_slope     <= ls_curve_in.slope;
      cmd_stage_read.factor       <= rt_curve_in.factor;
      cmd_stage_read.first_length <= rt_curve_in.first_length;
      cmd_stage_read.slope2       <= rt_curve_in.slope2;
      cmd_stage_read.slope1       <= rt_curve_in.slope1;
      cmd_results.result0         <= stored_times.eligible;
      cmd_results.result1         <= stored_times.deadline;
      cmd_results.result2         <= stored_vt.vt;
      cmd_results.result3         <= {9'b0, read_selectable, read_state_valid, stored_leaf.generation,
                                      stored_leaf.backlog, stored_leaf.occupancy};
      cmd_results.result4         <= {4'b0, stored_leaf.next_length, stored_leaf.head_length};
      cmd_results.result5         <= {8'b0, stored_class.bytes_left};
      cmd_results.result6         <= stored_class.rt_bytes;
      cmd_results.result7         <= stored_class.decisions;
      cmd_results.result8         <= stored_class.bytes;
      cmd_results.result9         <= {stored_class.ignored, stored_class.rejected};
    end else if (phase == 3'd3 && aux_issue_kind == OP_AGG_READ) begin
      cmd_stage_read          <= '0;
      cmd_stage_read.ls_slope <= read_rows.agg.slope;
      cmd_results             <= '0;
      cmd_results.result0     <= stored_agg_vt;
      cmd_results.result1     <= {31'b0, read_agg_valid};
    end
  end

  // ==========================================================================
  // Decision buffer
  // ==========================================================================

  decision_word_t decision_entry [2];
  logic           decision_push;
  logic           decision_pop;
  logic [1:0]     decision_slot;

  assign decision_push = phase == 3'd4 && decision_issued;
  assign decision_pop  = dec_valid && dec_ready;
  assign decision_slot = decision_count - 2'(decision_pop);
  assign dec_valid     = !rst && decision_count != 2'd0;
  assign dec_data      = dec_valid ? 32'(decision_entry[0]) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_count <= '0;
      decision_made  <= 1'b0;
    end else begin
      decision_count <= decision_slot + 2'(decision_push);
      decision_made  <= decision_push;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_pop) begin
      decision_entry[0] <= decision_entry[1];
    end
    if (decision_push) begin
      decision_entry[decision_slot[0]] <= decision_word;
    end
  end

endmodule
