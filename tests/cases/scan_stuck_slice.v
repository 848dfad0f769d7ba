// ============================================================================
// scan_stuck_slice.v
// Eight-flop scan chain with one scan input tied low
// ============================================================================

module mrr_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input  clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  input  scan_in;
  output scan_out;

  wire [7:0] q;
  wire       low;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in), .QN(q[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[0]),    .QN(q[1]));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[1]),    .QN(q[2]));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[2]),    .QN(q[3]));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(low),     .QN(q[4]));
  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[4]),    .QN(q[5]));
  SDFHx1_ASAP7_75t_R f6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[5]),    .QN(q[6]));
  SDFHx1_ASAP7_75t_R f7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[6]),    .QN(q[7]));

  assign scan_out = q[7];
endmodule
