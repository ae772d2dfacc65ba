// ============================================================================
// fakeram7_64x256.v
// Four-state simulation model of the 64 x 256 macro
// ============================================================================

// Contents start unknown. The plusarg +ram_random fills every row from
// $urandom instead, for runs from a random memory start.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:63];

  integer row;
  integer word;

  // --------------------------------------------------------------------------
  // Random start
  // --------------------------------------------------------------------------

  initial begin
    if ($test$plusargs("ram_random")) begin
      for (row = 0; row < 64; row = row + 1) begin
        for (word = 0; word < 8; word = word + 1) begin
          mem[row][word*32 +: 32] = $urandom;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  // An unknown enable, write enable or address spoils what it may have
  // touched: the read data, and on a possible write every row.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0) begin
        for (row = 0; row < 64; row = row + 1) begin
          mem[row] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
