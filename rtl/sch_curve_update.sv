// ============================================================================
// sch_curve_update.sv
// Deadline, eligible-time and virtual-time arithmetic
// ============================================================================

module sch_curve_update
  import sch_pkg::*;
(
  input  logic        clk,

  // Operands, in the cycle of the row read
  input  logic        decision,
  input  logic        state_valid,
  input  logic [13:0] length_first,
  input  logic [13:0] length_second,
  input  logic        use_second,
  input  logic [13:0] head_length,
  input  logic [13:0] next_length,
  input  logic        real_time,
  input  logic [23:0] slope1,
  input  logic [23:0] slope2,
  input  logic [23:0] first_length,
  input  logic [23:0] factor,
  input  logic [23:0] bytes_left,
  input  logic [23:0] leaf_slope,
  input  logic [23:0] agg_slope,
  input  logic [31:0] now_time,
  input  logic [31:0] eligible,
  input  logic [31:0] deadline,
  input  logic [31:0] leaf_vt,
  input  logic [31:0] agg_vt,

  // Results, in the second cycle after the operands
  output logic [31:0] activated_eligible,
  output logic [23:0] activated_bytes,
  output logic [31:0] activated_deadline,
  output logic [31:0] follow_deadline,
  output logic [23:0] decided_bytes,
  output logic [31:0] decided_leaf_vt,
  output logic [31:0] decided_agg_vt
);

  localparam int SLOTS      = 4;
  localparam int TREE_ROWS  = 25;
  localparam int TREE_WIDTH = 49;
  localparam int SLOT_WIDTH = 42;

  typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows_t;

  typedef struct packed {
    logic [TREE_WIDTH-1:0] carry;
    logic [TREE_WIDTH-1:0] sum;
  } redundant_t;

  // One multiply of the bank: (length * slope + base * 1024)
  typedef struct packed {
    logic [13:0] length;
    logic [23:0] slope;
    logic [31:0] base;
  } slot_t;

  typedef struct packed {
    logic [13:0] first;
    logic [13:0] rest;
  } split_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // First-segment split of L bytes with b first-segment bytes left
  function automatic split_t split(input logic [13:0] length, input logic [23:0] left);
    split_t result;
    if (left[23:14] != '0 || left[13:0] >= length) begin
      result.first = length;
      result.rest  = '0;
    end else begin
      result.first = left[13:0];
      result.rest  = length - left[13:0];
    end
    return result;
  endfunction

  // Wallace reduction of up to TREE_ROWS rows to a sum and a carry row
  function automatic redundant_t reduce(input rows_t rows, input int count);
    rows_t current;
    rows_t reduced;
    int    remaining;
    int    produced;
    current   = rows;
    remaining = count;
    for (int level = 0; level < 8; level++) begin
      if (remaining > 2) begin
        reduced  = '0;
        produced = 0;
        for (int group = 0; group <= TREE_ROWS / 3; group++) begin
          if (3 * group + 2 < remaining) begin
            reduced[produced]     = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
            reduced[produced + 1] = ((current[3*group] & current[3*group+1])
                                   | (current[3*group] & current[3*group+2])
                                   | (current[3*group+1] & current[3*group+2])) << 1;
            produced += 2;
          end else begin
            for (int row = 3 * group; row < 3 * group + 2; row++) begin
              if (row < remaining) begin
                reduced[produced] = current[row];
                produced += 1;
              end
            end
          end
        end
        current   = reduced;
        remaining = produced;
      end
    end
    return '{carry: current[1], sum: current[0]};
  endfunction

  function automatic redundant_t slot_tree(input slot_t slot);
    rows_t rows;
    rows = '0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      rows[bit_index] = slot.length[bit_index] ? TREE_WIDTH'(slot.slope) << bit_index : '0;
    end
    rows[14] = TREE_WIDTH'(slot.base) << 10;
    return reduce(rows, 15);
  endfunction

  // Carry out of the ten low bits of a slot
  function automatic logic low_carry(input redundant_t value);
    return 1'((11'(value.sum[9:0]) + 11'(value.carry[9:0])) >> 10);
  endfunction

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  split_t     new_first;
  split_t     new_second;
  split_t     old_first;
  split_t     old_second;
  split_t     new_split;
  split_t     old_split;
  split_t     next_split;
  logic [13:0] charged;
  logic [24:0] remaining_bytes;
  logic [23:0] bytes_after;
  logic [31:0] elapsed;
  logic        eligible_later;
  logic [31:0] start_eligible;
  slot_t [SLOTS-1:0] operand;

  assign new_first  = split(length_first, first_length);
  assign new_second = split(length_second, first_length);
  assign old_first  = split(length_first, bytes_left);
  assign old_second = split(length_second, bytes_left);
  assign new_split  = use_second ? new_second : new_first;
  assign old_split  = use_second ? old_second : old_first;

  // Real-time service uses up first-segment bytes, link sharing leaves them
  assign charged         = real_time ? head_length : '0;
  assign remaining_bytes = {1'b0, bytes_left} - 25'(charged);
  assign bytes_after     = remaining_bytes[24] ? '0 : remaining_bytes[23:0];
  assign next_split      = split(next_length, bytes_after);

  assign elapsed        = now_time - eligible;
  assign eligible_later = state_valid && time_before(now_time, eligible);
  assign start_eligible = eligible_later ? eligible : now_time;

  always_comb begin
    if (decision) begin
      operand[0] = '{length: head_length, slope: leaf_slope, base: leaf_vt};
      operand[1] = '{length: head_length, slope: agg_slope, base: agg_vt};
      operand[2] = '{length: next_split.first, slope: slope1, base: real_time ? deadline : eligible};
      operand[3] = '{length: next_split.rest, slope: slope2, base: '0};
    end else begin
      operand[0] = '{length: new_split.first, slope: slope1, base: now_time};
      operand[1] = '{length: new_split.rest, slope: slope2, base: '0};
      operand[2] = '{length: old_split.first, slope: slope1, base: eligible};
      operand[3] = '{length: old_split.rest, slope: slope2, base: '0};
    end
  end

  slot_t [SLOTS-1:0] operand_q;
  logic              state_valid_q;
  logic              eligible_later_q;
  logic [31:0]       start_eligible_q;
  logic [23:0]       elapsed_q;
  logic [23:0]       factor_q;
  logic [23:0]       first_length_q;
  logic [23:0]       bytes_left_q;

  always_ff @(posedge clk) begin
    operand_q        <= operand;
    state_valid_q    <= state_valid;
    eligible_later_q <= eligible_later;
    start_eligible_q <= start_eligible;
    elapsed_q        <= elapsed[31:24] != '0 ? '1 : elapsed[23:0];
    factor_q         <= factor;
    first_length_q   <= first_length;
    bytes_left_q     <= decision ? bytes_after : bytes_left;
  end

  // ==========================================================================
  // Partial-product stage
  // ==========================================================================

  redundant_t [SLOTS-1:0] product;
  redundant_t             refill;
  rows_t                  refill_rows;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      product[slot] = slot_tree(operand_q[slot]);
    end
  end

  // b0 + (dt * f) >> 16 comes out of one tree with b0 placed at bit 16
  always_comb begin
    refill_rows = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      refill_rows[bit_index] = elapsed_q[bit_index] ? TREE_WIDTH'(factor_q) << bit_index : '0;
    end
    refill_rows[24] = TREE_WIDTH'(bytes_left_q) << 16;
    refill = reduce(refill_rows, 25);
  end

  redundant_t [SLOTS-1:0] product_q;
  redundant_t             refill_q;
  logic                   state_valid_p;
  logic                   eligible_later_p;
  logic [31:0]            start_eligible_p;
  logic [23:0]            first_length_p;
  logic [23:0]            bytes_left_p;

  always_ff @(posedge clk) begin
    product_q        <= product;
    refill_q         <= refill;
    state_valid_p    <= state_valid_q;
    eligible_later_p <= eligible_later_q;
    start_eligible_p <= start_eligible_q;
    first_length_p   <= first_length_q;
    bytes_left_p     <= bytes_left_q;
  end

  // ==========================================================================
  // Final-add stage
  // ==========================================================================

  // Each product is truncated on its own, so the carry out of its ten low
  // bits is formed apart and enters the upper sum as a carry-in. The sums are
  // written as single expressions so that synthesis builds one tree for each.
  logic [SLOTS-1:0]       carry_in;
  logic [SLOTS-1:0][31:0] upper_sum;
  logic [SLOTS-1:0][31:0] upper_carry;
  logic [31:0]            new_curve;
  logic [31:0]            old_curve;
  logic                   old_curve_later;
  logic                   refill_carry;
  logic [32:0]            refilled;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      carry_in[slot]    = low_carry(product_q[slot]);
      upper_sum[slot]   = product_q[slot].sum[SLOT_WIDTH-1:10];
      upper_carry[slot] = product_q[slot].carry[SLOT_WIDTH-1:10];
    end
  end

  assign new_curve = upper_sum[0] + upper_carry[0] + upper_sum[1] + upper_carry[1]
                   + 32'(carry_in[0]) + 32'(carry_in[1]);
  assign old_curve = upper_sum[2] + upper_carry[2] + upper_sum[3] + upper_carry[3]
                   + 32'(carry_in[2]) + 32'(carry_in[3]);

  // Sign of the modulo difference of the two curves
  assign old_curve_later = 1'((upper_sum[0] + upper_carry[0] + upper_sum[1] + upper_carry[1]
                               + 32'(carry_in[0]) + 32'(carry_in[1])
                               - upper_sum[2] - upper_carry[2] - upper_sum[3] - upper_carry[3]
                               - 32'(carry_in[2]) - 32'(carry_in[3])) >> 31);

  assign refill_carry = 1'((17'(refill_q.sum[15:0]) + 17'(refill_q.carry[15:0])) >> 16);
  assign refilled     = refill_q.sum[48:16] + refill_q.carry[48:16] + 33'(refill_carry);

  assign decided_leaf_vt = upper_sum[0] + upper_carry[0] + 32'(carry_in[0]);
  assign decided_agg_vt  = upper_sum[1] + upper_carry[1] + 32'(carry_in[1]);
  assign decided_bytes   = bytes_left_p;
  assign follow_deadline = old_curve;

  // Activation
  always_comb begin
    activated_eligible = start_eligible_p;
    if (!state_valid_p) begin
      activated_bytes    = first_length_p;
      activated_deadline = new_curve;
    end else begin
      activated_deadline = old_curve_later ? old_curve : new_curve;
      if (eligible_later_p) begin
        activated_bytes = bytes_left_p;
      end else if (refilled < 33'(first_length_p)) begin
        activated_bytes = refilled[23:0];
      end else begin
        activated_bytes = first_length_p;
      end
    end
  end

endmodule
