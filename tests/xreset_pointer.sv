// ============================================================================
// xreset_pointer.sv
// Refresh pointer at its reset value after reset
// ============================================================================

`timescale 1ns/1ps

module xreset_pointer;

  logic [5:0] pointer;
  int         samples;
  int         unknown;
  logic [5:0] first;
  int         reset_value;
  bit         given;

  // NUM_AGGREGATES - 1 of the netlist, from +pointer
  initial given = $value$plusargs("pointer=%d", reset_value);

  // The scan flops have only an inverted output
  assign pointer = ~{xreset_tb.dut.\u_rt_select.refresh_pointer[5]$_DFFE_PP_ .QN,
                     xreset_tb.dut.\u_rt_select.refresh_pointer[4]$_DFFE_PP_ .QN,
                     xreset_tb.dut.\u_rt_select.refresh_pointer[3]$_DFFE_PP_ .QN,
                     xreset_tb.dut.\u_rt_select.refresh_pointer[2]$_DFFE_PP_ .QN,
                     xreset_tb.dut.\u_rt_select.refresh_pointer[1]$_DFFE_PP_ .QN,
                     xreset_tb.dut.\u_rt_select.refresh_pointer[0]$_DFFE_PP_ .QN};

  always @(negedge xreset_tb.clk_core) begin
    if (xreset_tb.core_checked && samples < xreset_tb.cycles) begin
      if (samples == 0) begin
        first = pointer;
      end
      samples++;
      if ($isunknown(pointer)) begin
        unknown++;
      end
    end
  end

  final begin
    if (!given) begin
      $display("xreset: refresh_pointer has no +pointer reset value");
    end
    $display("xreset: refresh_pointer %0d samples %0d unknown, first %0d, expected %0d", samples, unknown, first,
             reset_value);
    if (!given || samples == 0 || unknown != 0 || first !== reset_value) begin
      $display("XRESET POINTER FAIL");
    end else begin
      $display("XRESET POINTER PASS");
    end
  end

endmodule

bind xreset_tb xreset_pointer u_pointer ();
