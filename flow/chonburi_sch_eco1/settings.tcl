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
