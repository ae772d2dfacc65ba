module chonburi_sch (scan_in, scan_out);
  input [15:0] scan_in;
  output [15:0] scan_out;
  NAND2x1_ASAP7_75t_R _000100_ (
    .A(scan_in[0])
  );
endmodule
