// Scan output compaction of the four head partitions.
module scan_compact (
  input  logic [3:0][7:0] head_scan_out,
  output logic [19:0]     scan_out
);

  // Identical partitions shift identical data, so head 3 is kept apart to
  // expose a fault common to all copies.
  assign scan_out[7:0]   = head_scan_out[0] ^ head_scan_out[1] ^ head_scan_out[2];
  assign scan_out[15:8]  = head_scan_out[3];

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

endmodule
