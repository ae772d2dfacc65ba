# ==============================================================================
# mutant_ram_pins.sed
# Macro pins held at 0 while unused
# ==============================================================================

# Both sides of a block proof get this copy of the memory wrappers. The
# macro reads no address or data while disabled and no data on a read, so
# the proof compares the pins only where the macro takes them.
s/^    \.we_in   (we),$/    .we_in   (ce \&\& we),/
s/^    \.addr_in (addr),$/    .addr_in (ce ? addr : '0),/
s/^    \.wd_in   (wdata),$/    .wd_in   (ce \&\& we ? wdata : '0),/
