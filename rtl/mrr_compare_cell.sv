// ============================================================================
// mrr_compare_cell.sv
// Two-bit MSB-first magnitude compare cell
// ============================================================================

module mrr_compare_cell (
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic       greater,
  output logic       differ
);

  logic greater_high;
  logic differ_high;
  logic greater_low;
  logic differ_low;

  // Upper bit
  assign greater_high = a[1] & ~b[1];
  assign differ_high  = a[1] ^ b[1];

  // Lower bit
  assign greater_low  = a[0] & ~b[0];
  assign differ_low   = a[0] ^ b[0];

  // The lower bit decides only where the upper bits are equal
  assign greater = greater_high | (~differ_high & greater_low);
  assign differ  = differ_high | differ_low;

endmodule
