// ============================================================================
// mrr_sram_node.sv
// Node key SRAM, 64 x 256, single port
// ============================================================================

module mrr_sram_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  logic [5:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // An update write must always land in a reserved bubble. The check
  // takes the raw reset, since the enables and the synchronised reset hold
  // any value until the reset has reached them, and a simulation that
  // starts them at random sees a first edge at time 0.
  a_no_collision : assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
