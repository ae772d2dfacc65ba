// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 16;
  localparam int MAX_BITS = 8192;
  localparam int SHOWN    = 4;

  logic         clock = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  int           length [CHAINS];
  int           invert [CHAINS];
  bit           pattern [CHAINS][MAX_BITS];
  int           checked [CHAINS];
  int           wrong [CHAINS];
  int           longest;
  int           seed;
  int           failures;

  // --------------------------------------------------------------------------
  // Netlist in shift mode
  // --------------------------------------------------------------------------

  // Every clock runs at the 10 ns shift period, in phase, and the resets
  // stay released because scan mode bypasses their synchronizers.
  always #5 clock = ~clock;

  chonburi_sch dut (
    .clk_core     (clock),
    .clk_fabric   (clock),
    .clk_apb      (clock),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .rst_apb_n    (1'b1),
    .evt_valid    (1'b0),
    .evt_ready    (),
    .evt_data     (32'd0),
    .dec_valid    (),
    .dec_ready    (1'b0),
    .dec_data     (),
    .fab_in_data  (576'd0),
    .fab_out_data (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (16'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain map and patterns
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no length or inversion given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] >= MAX_BITS / 2) begin
        $fatal(1, "scan shift: chain %0d has a length of %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // The bit that enters before rising edge k must leave the chain after
  // rising edge k + length - 1, inverted once for every inverting stage.
  // Every chain takes as many pattern bits as the longest one holds.
  initial begin
    int index;
    logic expected;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_count = 0; edge_count < 2 * longest; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - length[chain] + 1;
        if (index >= 0 && index < longest) begin
          expected = pattern[chain][index] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= SHOWN) begin
              $display("scan shift: chain %0d bit %0d left as %b after %0d edges, %b expected",
                       chain, index, scan_out[chain], edge_count + 1, expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][edge_count + 1];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d  length %5d  invert %0d  %5d bits checked  %5d wrong",
               chain, length[chain], invert[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != longest) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
