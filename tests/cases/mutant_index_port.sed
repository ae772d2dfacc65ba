# ==============================================================================
# mutant_index_port.sed
# A spare input port for the command index proof
# ==============================================================================

# Both sides of the proof get the port, which only the copy with a free
# index reads
s/^  output logic \[15:0\]  scan_out$/  output logic [15:0]  scan_out,\n  input  logic [7:0]   free_index/
