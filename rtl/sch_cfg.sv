// ============================================================================
// sch_cfg.sv
// Core side of the crossing, core registers and table commands
// ============================================================================

module sch_cfg
  import sch_pkg::*;
#(
  parameter int NUM_AGGREGATES = 64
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
  output logic [7:0]  cmd_index,
  output stage_t      cmd_stage,
  output logic [31:0] cmd_time,
  input  logic        cmd_done,
  input  stage_t      cmd_stage_read,
  input  results_t    cmd_results,
  input  logic [31:0] now
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [4:0] WORD_TIME        = 5'd4;
  localparam logic [4:0] WORD_PARAMS      = 5'd5;
  localparam logic [4:0] WORD_EVT_COUNT   = 5'd6;
  localparam logic [4:0] WORD_EVT_DROPPED = 5'd7;
  localparam logic [4:0] WORD_DEC_COUNT   = 5'd8;
  localparam logic [4:0] WORD_STAGE0      = 5'd12;
  localparam logic [4:0] WORD_STAGE1      = 5'd13;
  localparam logic [4:0] WORD_STAGE2      = 5'd14;
  localparam logic [4:0] WORD_STAGE3      = 5'd15;
  localparam logic [4:0] WORD_STAGE4      = 5'd16;
  localparam logic [4:0] WORD_STAGE5      = 5'd17;
  localparam logic [4:0] WORD_LEAF_CMD    = 5'd18;
  localparam logic [4:0] WORD_AGG_CMD     = 5'd19;
  localparam logic [4:0] WORD_RESULT0     = 5'd20;
  localparam logic [4:0] WORD_RESULT9     = 5'd29;

  localparam logic [31:0] PARAMS = {16'b0, 8'(FIFO_DEPTH), 8'(NUM_AGGREGATES)};

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  logic request_synced;
  logic serving;
  logic start;

  sch_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  // A command left running by an APB reset finishes before the next request
  assign start = request_synced != ack_toggle && !serving && !cmd_valid && !rst && !rst_apb;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] event_count;
  logic [31:0] dropped_count;
  logic [31:0] decision_count;
  logic [8:0]  leaf_command;
  logic [6:0]  agg_command;
  results_t    results;

  logic [4:0]  word;
  logic        word_aligned;
  logic [31:0] read_data;
  logic        mapped;
  logic        writable;
  logic        class_in_range;
  logic        aggregate_in_range;
  logic        access_error;
  logic        command_write;
  logic        command_start;

  logic [3:0]   result_index;
  logic [511:0] result_words;

  assign word         = request_addr[6:2];
  assign word_aligned = request_addr[15:7] == '0 && request_addr[1:0] == '0;

  if (LEAVES_PER_AGG * NUM_AGGREGATES < MAX_CLASSES) begin : gen_class_check
    assign class_in_range = request_wdata[7:0] < 8'(LEAVES_PER_AGG * NUM_AGGREGATES);
  end else begin : gen_all_classes
    assign class_in_range = 1'b1;
  end

  if (NUM_AGGREGATES < MAX_AGGREGATES) begin : gen_aggregate_check
    assign aggregate_in_range = request_wdata[5:0] < 6'(NUM_AGGREGATES);
  end else begin : gen_all_aggregates
    assign aggregate_in_range = 1'b1;
  end

  // Padded to 16 words, so that no index runs past the end
  assign result_index = 4'(word - WORD_RESULT0);
  assign result_words = {192'b0, results};

  // Read data and access rights
  always_comb begin
    read_data = '0;
    mapped    = word_aligned;
    writable  = 1'b0;
    case (word)
      WORD_TIME: begin
        read_data = now;
        writable  = 1'b1;
      end
      WORD_PARAMS:      read_data = PARAMS;
      WORD_EVT_COUNT:   read_data = event_count;
      WORD_EVT_DROPPED: read_data = dropped_count;
      WORD_DEC_COUNT:   read_data = decision_count;
      WORD_STAGE0: begin
        read_data = {8'b0, cmd_stage.slope1};
        writable  = 1'b1;
      end
      WORD_STAGE1: begin
        read_data = {8'b0, cmd_stage.slope2};
        writable  = 1'b1;
      end
      WORD_STAGE2: begin
        read_data = {8'b0, cmd_stage.first_length};
        writable  = 1'b1;
      end
      WORD_STAGE3: begin
        read_data = {8'b0, cmd_stage.factor};
        writable  = 1'b1;
      end
      WORD_STAGE4: begin
        read_data = {8'b0, cmd_stage.ls_slope};
        writable  = 1'b1;
      end
      WORD_STAGE5: begin
        read_data = {30'b0, cmd_stage.rt_enable, cmd_stage.enable};
        writable  = 1'b1;
      end
      WORD_LEAF_CMD: begin
        read_data = {23'b0, leaf_command};
        writable  = 1'b1;
      end
      WORD_AGG_CMD: begin
        read_data = {23'b0, agg_command[6], 2'b0, agg_command[5:0]};
        writable  = 1'b1;
      end
      default: begin
        if (word >= WORD_RESULT0 && word <= WORD_RESULT9) begin
          read_data = result_words[32 * result_index +: 32];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign access_error = !mapped
                     || (request_write && !writable)
                     || (request_write && word == WORD_LEAF_CMD && !class_in_range)
                     || (request_write && word == WORD_AGG_CMD && !aggregate_in_range);

  assign command_write = request_write
                      && (word == WORD_TIME || word == WORD_LEAF_CMD || word == WORD_AGG_CMD);

  // A command holds the answer until the engine has run it
  assign command_start = start && command_write && !access_error;

  // --------------------------------------------------------------------------
  // Crossing state
  // --------------------------------------------------------------------------

  // Both resets clear the ack toggle and the served request, so that neither
  // side sees a request or an answer that the other never sent.
  always_ff @(posedge clk) begin
    if (rst || rst_apb) begin
      ack_toggle <= 1'b0;
      serving    <= 1'b0;
    end else if (command_start) begin
      serving    <= 1'b1;
    end else if (start) begin
      ack_toggle <= ~ack_toggle;
    end else if (serving && cmd_done) begin
      ack_toggle <= ~ack_toggle;
      serving    <= 1'b0;
    end
  end

  // The response has no reset. A core reset that arrives after the answer
  // has left must not change the data that the APB side is about to take.
  always_ff @(posedge clk) begin
    if (start && !command_start) begin
      response_rdata <= access_error || request_write ? '0 : read_data;
      response_error <= access_error;
    end else if (serving && cmd_done) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Table commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid    <= 1'b0;
      cmd_op       <= CMD_LEAF_READ;
      cmd_index    <= '0;
      leaf_command <= '0;
      agg_command  <= '0;
    end else if (command_start) begin
      cmd_valid <= 1'b1;
      case (word)
        WORD_TIME: begin
          cmd_op <= CMD_TIME_WRITE;
        end
        WORD_LEAF_CMD: begin
          cmd_op       <= request_wdata[8] ? CMD_LEAF_WRITE : CMD_LEAF_READ;
          cmd_index    <= request_wdata[7:0];
          leaf_command <= request_wdata[8:0];
        end
        default: begin
          cmd_op      <= request_wdata[8] ? CMD_AGG_WRITE : CMD_AGG_READ;
          cmd_index   <= {2'b0, request_wdata[5:0]};
          agg_command <= {request_wdata[8], request_wdata[5:0]};
        end
      endcase
    end else if (cmd_done) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start && word == WORD_TIME) begin
      cmd_time <= request_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Staging and results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_stage <= '0;
      results   <= '0;
    end else if (start && request_write && !access_error) begin
      case (word)
        WORD_STAGE0: cmd_stage.slope1       <= request_wdata[23:0];
        WORD_STAGE1: cmd_stage.slope2       <= request_wdata[23:0];
        WORD_STAGE2: cmd_stage.first_length <= request_wdata[23:0];
        WORD_STAGE3: cmd_stage.factor       <= request_wdata[23:0];
        WORD_STAGE4: cmd_stage.ls_slope     <= request_wdata[23:0];
        WORD_STAGE5: begin
          cmd_stage.rt_enable <= request_wdata[1];
          cmd_stage.enable    <= request_wdata[0];
        end
        default: ;
      endcase
    end else if (cmd_valid && cmd_done && cmd_op == CMD_LEAF_READ) begin
      cmd_stage <= cmd_stage_read;
      results   <= cmd_results;
    end else if (cmd_valid && cmd_done && cmd_op == CMD_AGG_READ) begin
      cmd_stage.ls_slope <= cmd_stage_read.ls_slope;
      results            <= cmd_results;
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      event_count    <= '0;
      dropped_count  <= '0;
      decision_count <= '0;
    end else begin
      event_count    <= event_count + 32'(event_accepted);
      dropped_count  <= dropped_count + 32'(event_dropped);
      decision_count <= decision_count + 32'(decision_made);
    end
  end

endmodule
