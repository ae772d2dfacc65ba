# ==============================================================================
# settings.tcl
# Registers and names of the refresh order ECO
# ==============================================================================

# Registers whose next state changes, by RTL name, each with its reason.
# A bus name stands for every bit.
set ::eco(registers) {
    u_rt_select.refresh_agg     "rotating refresh search from the aggregate after the pointer"
    u_rt_select.refresh_pointer "new pointer, reset to 47, loads refresh_agg on refresh_taken"
    u_apb.rdata_reg[0]          "ID read value 0x5343_4802 clears bit 0"
    u_apb.rdata_reg[1]          "ID read value 0x5343_4802 sets bit 1"
}

# Every cell and net that the ECO adds starts with this prefix, repair
# buffers included, so that the change can be listed
set ::eco(prefix)               eco1_

# New registers join the clock leaf of the nearest register of this unit
set ::eco(clock_unit)           u_rt_select.

# A new cell starts at the mean place of the cells that it connects to over
# nets of up to this many pins, found in this many rounds
set ::eco(wide_net)             40
set ::eco(place_rounds)         30

# Capacity kept back in global routing, as in the released route stage.
# The held wires are counted as blockages on top of it.
set ::eco(layer_adjustment) {
    M2 0.20
    M3 0.25
    M4 0.15
    M5 0.25
    M6 0.00
    M7 0.25
}

# Rounds of routing beside the held wires, each moving the cells beside the
# violations that the last one left
set ::eco(route_rounds)         4
set ::eco(route_iterations)     10

# Setup margin of the ECO's repairs, in ps. Cells that move for pin access
# afterwards, and the route beside held wires, cost the new search up to
# 30 ps after a repair at the released margins.
set ::eco(setup_margin)         40

# Rounds of repair on extracted wires, and the setup slack in ps at which
# they stop, above the 5 ps that the ECO may lose against 1.0's last stage
set ::eco(repair_rounds)        3
set ::eco(round_setup)          10

# Slew in ps at the slow corner to which a clock leaf that gains registers
# is held, the limit to which the released tree was built
set ::eco(clock_slew)          55
