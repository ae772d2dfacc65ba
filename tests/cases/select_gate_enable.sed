# ==============================================================================
# select_gate_enable.sed
# The search units' clock gates as register enables, for a one-clock model
# ==============================================================================

# The kit's clock gate passes an edge of clk when its enable or test enable
# is high at that edge, so the registers behind it load on those edges
# alone. The proof's model has one clock, so the copy writes the gate as an
# enable of registers on clk; the gate's instance is left unread.
s/^    always_ff @(posedge gated_clk) begin$/    always_ff @(posedge clk) if (enable || scan_en) begin/
