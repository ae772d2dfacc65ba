// ============================================================================
// sch_apb.sv
// APB3 slave and APB side of the crossing
// ============================================================================

module sch_apb
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_pin,
  input  logic        core_in_reset,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the core
  output logic        request_toggle,
  output logic [15:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;

  logic        busy;
  logic        accept;
  logic        local_select;
  logic [31:0] local_rdata;

  // A transfer is taken in its setup phase, or in its access phase when the
  // setup fell in the last cycles of an APB reset.
  assign accept       = psel && (!penable || !busy);
  assign local_select = paddr == ADDR_ID || paddr == ADDR_STATUS;
  assign local_rdata  = paddr == ADDR_ID ? SLICE_ID : {31'b0, core_in_reset};

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  logic ack_synced;
  logic waiting;
  logic core_start;
  logic core_answer;

  sch_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  assign core_start  = accept && !local_select && !core_in_reset;
  assign core_answer = waiting && ack_synced == request_toggle;

  // Both resets clear the toggle, so that neither side sees a request or an
  // answer that the other never sent. The core clears its own side as well.
  always_ff @(posedge clk) begin
    if (rst || core_in_reset) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
    end else if (core_start) begin
      request_toggle <= ~request_toggle;
      waiting        <= 1'b1;
    end else if (core_answer) begin
      waiting        <= 1'b0;
    end
  end

  // Held until the core answers
  always_ff @(posedge clk) begin
    if (core_start) begin
      request_addr  <= paddr;
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic        ready_reg;
  logic        error_reg;
  logic [31:0] rdata_reg;

  // Transfer taken and not yet answered
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (ready_reg) begin
      busy <= 1'b0;
    end
  end

  // A core reset ends an access at once with an error. It takes priority
  // over the answer, because the core clears its ack toggle when it enters
  // reset and that change can reach this side on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      rdata_reg <= '0;
    end else begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      rdata_reg <= '0;
      if (accept && local_select) begin
        ready_reg <= 1'b1;
        error_reg <= pwrite;
        rdata_reg <= pwrite ? '0 : local_rdata;
      end else if (accept && core_in_reset) begin
        ready_reg <= 1'b1;
        error_reg <= 1'b1;
      end else if (waiting && core_in_reset) begin
        ready_reg <= 1'b1;
        error_reg <= 1'b1;
      end else if (core_answer) begin
        ready_reg <= 1'b1;
        error_reg <= response_error;
        rdata_reg <= request_write || response_error ? '0 : response_rdata;
      end
    end
  end

  // The pin clears the outputs at once. The synchronized reset acts two
  // edges later, and no access may complete while the pin is low.
  assign pready  = ready_reg && rst_n_pin;
  assign pslverr = error_reg && rst_n_pin;
  assign prdata  = rst_n_pin ? rdata_reg : '0;

endmodule
