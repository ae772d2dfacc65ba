// ============================================================================
// sch_intake.sv
// Event FIFO, decode and issue of event operations
// ============================================================================

module sch_intake
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 64
)
(
  input  logic        clk,
  input  logic        rst,

  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [31:0] evt_data,

  input  logic [2:0]  phase,

  output logic        op_first_valid,
  output event_op_t   op_first,
  output logic        op_second_valid,
  output event_op_t   op_second,

  output logic        event_accepted,
  output logic        event_dropped
);

  localparam int NUM_CLASSES = LEAVES_PER_AGG * NUM_AGGREGATES;

  typedef struct packed {
    event_kind_t kind;
    logic [7:0]  class_id;
    logic [13:0] length;
  } entry_t;

  // ==========================================================================
  // Accept and decode
  // ==========================================================================

  // Bits 31:24 of the event word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  event_word_t word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accept;
  logic        drop;
  logic        push;
  logic [4:0]  occupancy;

  assign word      = event_word_t'(evt_data);
  assign evt_ready = !rst && !occupancy[4];
  assign accept    = evt_valid && evt_ready;
  assign drop      = word.kind == KIND_RESERVED || 9'(word.class_id) >= 9'(NUM_CLASSES);
  assign push      = accept && !drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_accepted <= 1'b0;
      event_dropped  <= 1'b0;
    end else begin
      event_accepted <= accept;
      event_dropped  <= accept && drop;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  entry_t      entries [FIFO_DEPTH];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= '{kind: word.kind, class_id: word.class_id, length: word.length};
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  entry_t     oldest;
  entry_t     second;
  logic       second_present;
  logic       pair;
  logic [7:0] first_class;
  logic       first_taken;
  logic       second_allowed;
  logic [1:0] pop_count;

  assign oldest         = entries[read_pointer];
  assign second         = entries[read_pointer + 4'd1];
  assign second_present = occupancy >= 5'd2;
  assign pair           = second_present && second.class_id == oldest.class_id;

  // EVT2 leaves an event of EVT1's class waiting, which keeps every class in order
  assign second_allowed = !first_taken || oldest.class_id != first_class;

  assign op_first_valid  = !rst && phase == 3'd0 && occupancy != 5'd0;
  assign op_second_valid = !rst && phase == 3'd1 && occupancy != 5'd0 && second_allowed;

  always_comb begin
    op_first.class_id      = oldest.class_id;
    op_first.two           = pair;
    op_first.first_kind    = oldest.kind;
    op_first.first_length  = oldest.length;
    op_first.second_kind   = second.kind;
    op_first.second_length = second.length;
  end

  assign op_second = op_first;

  always_comb begin
    pop_count = 2'd0;
    if (op_first_valid || op_second_valid) begin
      pop_count = pair ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_taken <= 1'b0;
      first_class <= '0;
    end else if (phase == 3'd0) begin
      first_taken <= op_first_valid;
      first_class <= oldest.class_id;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      occupancy     <= '0;
    end else begin
      read_pointer  <= read_pointer + 4'(pop_count);
      write_pointer <= write_pointer + 4'(push);
      occupancy     <= occupancy + 5'(push) - 5'(pop_count);
    end
  end

endmodule
