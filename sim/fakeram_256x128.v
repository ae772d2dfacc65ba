// ============================================================================
// fakeram_256x128.v
// Four-state simulation model of the 256 x 128 macro
// ============================================================================

// Contents start unknown. The plusarg +ram_random fills every row from
// $urandom instead, for runs from a random memory start.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];

  integer row;
  integer word;

  // --------------------------------------------------------------------------
  // Random start
  // --------------------------------------------------------------------------

  initial begin
    if ($test$plusargs("ram_random")) begin
      for (row = 0; row < 256; row = row + 1) begin
        for (word = 0; word < 4; word = word + 1) begin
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
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
