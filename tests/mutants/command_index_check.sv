// ============================================================================
// command_index_check.sv
// Core registers with the command index where it counts
// ============================================================================

module command_index_check
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_apb,

  // Crossing from the APB slave
  input  logic        request_toggle,
  input  logic [15:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        ack_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Status pulses
  input  logic        event_accepted,
  input  logic        event_dropped,
  input  logic        decision_made,

  // Table commands
  output logic        cmd_valid,
  output command_t    cmd_op,
  output logic [7:0]  command_index,
  output stage_t      cmd_stage,
  output logic [31:0] cmd_time,
  input  logic        cmd_done,
  input  stage_t      cmd_stage_read,
  input  results_t    cmd_results,
  input  logic [31:0] now
);

  logic [7:0] cmd_index;

  sch_cfg #(
    .NUM_AGGREGATES (NUM_AGGREGATES)
  ) u_cfg (.*);

  // The index as the engine sees it, while the last command was not TIME
  assign command_index = cmd_op == CMD_TIME_WRITE ? '0 : cmd_index;

endmodule
